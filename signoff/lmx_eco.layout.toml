# ============================================================================
# lmx_eco.layout.toml: the ECO revision's layout, signed off in both grades
# ============================================================================
# Included by lmx_eco.toml (140 MHz) and lmx_s160_eco.toml (160 MHz): one
# final DEF and GDS, made on the base's routed layout, signed off at both.

# The routed base that the ECO starts from
[vars]
base = "build/lmx"

[files]
synth = "$base/1_synth/lmx.v"
def   = "build/lmx_eco/3_final/lmx.def"
gds   = "build/lmx_eco/3_final/lmx.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# Only the Ethernet pins move; the clock tree, outline, logic and every other
# pin stay as the base built them. TopVia1 and TopMetal1 carry only the power
# grid, so they are frozen whole. Metal1 and Metal5 also carry signal wires
# that the ECO reroutes (the moved Ethernet nets), so the grid's rails and
# straps there, and the twelve macros, are compared by the project's own
# check (make eco-frozen, eco/check_frozen.py) in make signoff.
[frozen]
start  = "$base/6_final/lmx.def"
keep   = ["clock_tree", "outline", "pins", "pin_order", "logic"]
layers = ["TopVia1", "TopMetal1"]
except = ["eth_*"]
reason = "the revised top-level floorplan moves the Ethernet bus to the upper third of the east edge"

# Changed instances: added, resized, moved and removed
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_resized + cells_moved + cells_removed"
max    = 1500
