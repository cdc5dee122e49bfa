# ============================================================================
# lmx_fix1.layout.toml: the layout of lmx_fix1, signed off in both grades
# ============================================================================
# Included by lmx_fix1.toml (140 MHz) and lmx_s160_fix1.toml (160 MHz).
# lmx_fix1 is lmx's routed layout with spare cells rewired to refuse a
# credit reload of an enabled stream (LMX interface specification, section
# 3.5); its masks are the same silicon in either grade. The equivalence
# check compares the final netlist with the fixed RTL's synthesis.

[files]
synth = "build/lmx_fix1/1_synth/lmx.v"
def   = "build/lmx_fix1/2_final/lmx.def"
gds   = "build/lmx_fix1/2_final/lmx.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# A metal-only change: the same cells in the same places (fill too), the
# clock tree, pins, pin order and outline as lmx, and the masks above Metal4
# unchanged. Only Metal1 to Metal4 and Via1 to Via3 may change.
[frozen]
start  = "build/lmx/6_final/lmx.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
reason = "the reload check is made by rewiring spare cells on Metal1 to Metal4, so that only the lower masks change"
