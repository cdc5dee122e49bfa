# ============================================================================
# place.tcl: global placement, scan chains, repair, detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(INPUT_ODB)

# Repair to the PHY budgets of the ECO revision
read_sdc $::env(FLOW_DIR)/phy_margin.sdc
set_dont_use $::env(DONT_USE)

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1

# Scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Shared tie cells at the macro pins
source $::env(FLOW_DIR)/tie_share.tcl

# Balanced buffer tree on the scan-enable net, kept from repair
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# Port buffers and electrical repair
# The sign-off's electrical check holds every pin to its Liberty limit, 2.5 ns
# at the cells' inputs and 0.595 ns at the macros' inputs; the constraints
# set none of their own. MAX_TRANSITION is the flow's limit on placement
# estimates, with the margin that routing takes: on the netlist of release
# 1.0 the sign-off's extraction at the slow corner gave slews up to 1.64
# times their placement estimates, and 2.5 ns / 1.64 is 1.5 ns. At 0.75 ns,
# half of that, repair buffered nets that met both the kit's limit and setup
# (LMX design specification, section 13.2).
set_max_transition $::env(MAX_TRANSITION) [current_design]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since the grid
# The tie cells made by the tie sharing were left off the supply nets, and
# no later global connection picked them up.
global_connect
save_stage $::env(STAGE_DIR)

# Placed timing at both corners, on the functional budgets
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_corners $::env(STAGE_DIR)/corners
