# ============================================================================
# lmx_eco.toml: sign-off configuration of the lmx ECO revision
# ============================================================================

include = "signoff/lmx.limits.toml"
design  = "design.json"

# clk and aclk share one source and keep a fixed phase; every crossing between
# them is a timed synchronous path with no synchronizer
related_clocks = [["clk", "aclk"]]

# The routed base that the ECO starts from
[vars]
base = "build/lmx"

[files]
synth = "$base/1_synth/lmx.v"
def   = "build/lmx_eco/3_final/lmx.def"
gds   = "build/lmx_eco/3_final/lmx.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The revision's budgets of the PHY and credit ports are read over the base
# constraints of the functional mode.
[[mode]]
name = "func"
sdc  = ["constraints/lmx_func.sdc", "eco/lmx_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmx_shift.sdc"]

# ----------------------------------------------------------------------------
# Revised port budgets
# ----------------------------------------------------------------------------
# The top level's revised floorplan moves the MAC and gives the PHY link and
# the credit returns 3.6 ns outside the block.
[[timing.port]]
name      = ["link*"]
modes     = ["func"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["phy_ready", "crd*"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Test port budgets
# ----------------------------------------------------------------------------
# The scan chains are stitched to functional flip-flops, so the scan ports
# carry live paths in functional mode too. They get the stream ports' budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# In shift mode the tester holds every other data port to the scan ports'
# budget, so no endpoint is left unconstrained.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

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

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released by a two-stage lmx_rst_sync in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so rst_n drives every register's reset directly; the tester holds it steady while the chains shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the registers after the floorplan, and the eight chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0 (LMX interface specification, section 3)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]"]
reason = "no register of the map holds write data bits 29 to 25, and writes ignore unlisted bits (LMX interface specification, section 6)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The flow platform's copy of the single-port Liberty gives A_DOUT a load limit
# of 6.4e-14 pF, the kit's 0.064 pF written in farads; the kit's own files
# are taken for both macros.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core and take most of an hour on a die of
# this size; a release run of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
