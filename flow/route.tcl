# ============================================================================
# route.tcl: global route, antenna repair, fill and detailed route
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_margin.tcl

# Port budgets follow the built tree; repair to the PHY budgets of the ECO
# revision
load_repair_stage $::env(INPUT_ODB)
set stage_dir $::env(STAGE_DIR)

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

# Fill without decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed route
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    Metal5 \
    -output_drc           $stage_dir/drc.rpt \
    -verbose              1
check_antennas -report_file $stage_dir/antenna.rpt

# Repair on the extracted wires
# This repair extracts the routed layout, mends hold, setup and slew on it,
# routes the cells that it adds or resizes, lays their fill again and
# extracts again, and keeps a round only if it gains. It puts in the hold
# delay cells of the block, but for the few that setup repair adds before it
# for ends that it finds failing hold. Hold aims HOLD_MARGIN past the
# uncertainty, MACRO_HOLD_MARGIN at the macros' pins (flow/config.mk), and
# only ends that miss their aim are padded: without -hold_missed_only the
# repair also pads ends that meet it narrowly, as in run r10, where this
# repair found 13 ends failing and put in 312 delay cells.
repair_on_extraction
check_antennas -report_file $stage_dir/antenna.rpt
save_stage $stage_dir

# Routed timing on extracted parasitics
# The kit's rules hold one process corner, so one extraction serves both.
# The report takes the functional budgets, as the sign-off does.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN).spef
read_spef $stage_dir/$::env(DESIGN).spef
report_corners $stage_dir/timing
