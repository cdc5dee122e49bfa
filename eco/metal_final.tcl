# ============================================================================
# metal_final.tcl: database, netlist, parasitics and timing after a metal ECO
# ============================================================================
# Reads the final DEF of the metal-only ECO stage (the start DEF with the
# patch's wiring spliced in) and writes what flow/final.tcl writes for a
# routed stage: the database, the netlist without fill cells, the nominal
# extraction and each RC corner's copy of it (corner_spef of
# flow/common.tcl), and the timing at the corners on them.
# Environment: ECO_DIR (the stage folder, which holds DESIGN.def),
# ECO_ROUTE_SDC (the constraints, read in order), and the flow's views and
# extraction settings (flow/config.mk).

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set stage_dir $::env(ECO_DIR)
set design $::env(DESIGN)

read_views
read_def $stage_dir/$design.def
foreach sdc $::env(ECO_ROUTE_SDC) {
    read_sdc $sdc
}
set_layers
set_propagated_clock [all_clocks]

write_db $stage_dir/$design.odb
write_verilog -remove_cells {sg13g2_fill_*} $stage_dir/$design.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $stage_dir/$design.typ.spef
write_spef $nominal
foreach corner [lmap corner [sta::corners] {$corner name}] {
    corner_spef $nominal $corner $stage_dir/$design.$corner.spef
    read_spef -corner $corner $stage_dir/$design.$corner.spef
}
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: read again on the
# extraction, they pick it from the routed wires, as flow/final.tcl and the
# sign-off do. Read on the database alone, the fixed base level's report put
# the audio tready outputs' hold at -0.022 ns where the sign-off read
# +0.019 ns.
foreach sdc $::env(ECO_ROUTE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_corners $stage_dir/timing
