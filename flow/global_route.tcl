# ============================================================================
# global_route.tcl: global route, repair on the global routes, global route
# ============================================================================
# Sourced by route.tcl on the loaded clock tree stage, and by
# global_route_trial.tcl, which stops there to judge a floorplan by its
# overflow and timing before any detailed route. Writes
# congestion_first.rpt and congestion.rpt to $stage_dir.

# Global route
# The adjustments keep tracks in reserve for pin access and detailed routing:
# most on Metal2, which the cells' pins crowd, and little on Metal4 and
# Metal5, which cross the macros and the spine. With tracks on the cells'
# grid, the kit routes clean at 0.3 or less; larger values left the spine
# beside the top band and the gap above the vid1 pair over capacity.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
global_route -congestion_report_file $stage_dir/congestion_first.rpt -verbose

# Antennas, slew and load, and setup on the global routes
# Nets that detour round the macros get their buffers here, under the same
# transition limit as at placement, with 15% of slew in hand: the repair on
# the extracted wires below reads nominal capacitance, 12% under the slow
# corner's, and a sg13g2_buf_1 left 400 um from a two-port macro's data pin
# gave it 0.602 ns against the pin's 0.595 ns at the slow corner (sign-off of
# a build of the gated RTL). Setup aims 0.3 ns past the global
# routes' estimate, which read the refill paths into the two-port macros up
# to 0.5 ns better than the extracted wires. Hold is left to the repair on
# the extracted wires below: the estimates here read the clock at the input
# registers later, and the hold at the macros' data pins better, than the
# extracted layout does, so no one margin serves both (LMX design
# specification, section 13.1).
repair_antennas -ratio_margin 30
estimate_parasitics -global_routing
set_max_transition $::env(MAX_TRANSITION) [current_design]
repair_design -slew_margin 15
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# Global route of the repaired netlist
# The repair adds about 750 buffers. An incremental update would route
# only the nets that changed; a whole new global route lets every net give
# way again around them, and takes about a second. Its report is the one
# that the detailed route follows.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
