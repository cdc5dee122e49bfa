# ============================================================================
# repair.tcl: setup and hold on the revised budgets, then fill
# ============================================================================

source $::env(ECO_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_margin.tcl
load_eco_stage $::env(INPUT_ODB)
set_dont_use $::env(DONT_USE)
set stage_dir $::env(STAGE_DIR)

# Frozen clock tree and logic
hold_clock_tree
set_opt_config -keep_logic 1
set_max_transition $::env(MAX_TRANSITION) [current_design]

# Aim past the revised budgets
# The sign-off times the slow corner on 12 % more wire capacitance than the
# flow's extraction, so its clock arrivals come later and the revised port
# paths read about 0.2 ns worse there. Their repair aims PORT_AIM further.
set port_aim [expr {$::eco_budget + $::env(PORT_AIM)}]
set_input_delay  {*}$::eco_clk_outside -max $port_aim $::eco_credit_in
set_input_delay  {*}$::eco_clk_outside -max $port_aim $::eco_phy_in
set_output_delay {*}$::eco_clk_outside -max $port_aim $::eco_link_out

# Timing on extracted parasitics
extract_parasitics -for_timing
puts [format "before repair: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# Repair, route and extract again
# Only the paths of the revised budgets and of the moved pins are expected
# to miss; the rounds repair them and route the changed nets. Hold pads only
# the ends that miss the base's aims (flow/hold_margin.tcl): without
# -hold_missed_only the repair would also pad the base's ends that meet
# them narrowly.
set further_hold_pins [aim_further_hold]
repair_routed_timing \
    -setup_margin $::env(SETUP_MARGIN) \
    -hold_margin  $::env(HOLD_MARGIN) \
    -hold_args    -hold_missed_only
release_further_hold $further_hold_pins
puts [format "after repair: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# Fill without decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $stage_dir/antenna.rpt
save_stage $stage_dir
