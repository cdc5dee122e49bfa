# ============================================================================
# global_route_trial.tcl: a floorplan judged at global route
# ============================================================================
# The clock tree stage's layout is routed globally, repaired on its global
# routes and routed globally again, as route.tcl does before its detailed
# route (flow/global_route.tcl), and stops there: the make target
# global-route-trial reads each global route's overflow from the log, and
# the timing on the global routes goes to timing/. Nothing is saved, so a
# trial never feeds a later stage.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_margin.tcl

load_repair_stage $::env(INPUT_ODB)
set stage_dir $::env(STAGE_DIR)
source $::env(FLOW_DIR)/global_route.tcl

estimate_parasitics -global_routing
report_corners $stage_dir/timing
