# ============================================================================
# final.tcl: final DEF, netlist, parasitics and timing of the revision
# ============================================================================

source $::env(ECO_DIR)/common.tcl
load_eco_stage $::env(INPUT_ODB)
set stage_dir $::env(STAGE_DIR)

save_stage $stage_dir
write_verilog -remove_cells {sg13g2_fill_*} $stage_dir/$::env(DESIGN).v

# Parasitics for each corner, and timing on them
# The kit's rules hold the nominal process: the typical file is that
# extraction, and the slow and fast files carry it at the maximum and
# minimum RC corners, as the sign-off times them (corner_spef).
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $stage_dir/$::env(DESIGN).typ.spef
write_spef $nominal
foreach corner [lmap corner [sta::corners] {$corner name}] {
    corner_spef $nominal $corner $stage_dir/$::env(DESIGN).$corner.spef
    read_spef -corner $corner $stage_dir/$::env(DESIGN).$corner.spef
}
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: read again on the
# extraction, they pick it from the routed wires, as flow/final.tcl and the
# sign-off do
read_sdc $::env(SDC_FUNC)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_corners $stage_dir/timing
