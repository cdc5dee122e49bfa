# ============================================================================
# lmx.layout.toml: the base's layout, signed off in both grades
# ============================================================================
# Included by lmx.toml (140 MHz) and lmx_s160.toml (160 MHz): one final
# DEF and GDS, closed by the flow at 160 MHz, signed off at both.

[files]
synth = "build/lmx/1_synth/lmx.v"
def   = "build/lmx/6_final/lmx.def"
gds   = "build/lmx/6_final/lmx.gds"
