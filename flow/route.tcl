# ============================================================================
# route.tcl: global route, antenna repair, fill and detailed route
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_margin.tcl

# Port budgets follow the built tree; repair to the PHY budgets of the ECO
# revision
load_repair_stage $::env(INPUT_ODB)
set stage_dir $::env(STAGE_DIR)

# Global route, antenna and timing repair on the global routes, and the
# global route that the detailed route follows (flow/global_route.tcl)
source $::env(FLOW_DIR)/global_route.tcl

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
