# ============================================================================
# recover.tcl: hold delay cells out of the routed layout, and repair after
# ============================================================================
# Removes the hold delay cells that flow/recover.py chose (REMOVE, one name
# a line), routes the nets that changed, lays fill in the sites they leave,
# and mends on the extracted wires any hold miss that the removal caused,
# with the same aims as the repair of route.tcl. Writes the database and
# its extraction.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_margin.tcl

# The port budgets follow the built tree, and repair reads the PHY budgets
# of the ECO revision, as in route.tcl
load_repair_stage $::env(INPUT_ODB)
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

set list_file [open $::env(REMOVE)]
set names [split [string trim [read $list_file]] "\n"]
close $list_file
set cells {}
foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
        error "recover: no instance $name"
    }
    lappend cells [get_cells $name]
}
puts "recover: removing [llength $cells] hold delay cells"

if {[llength $cells] > 0} {
    # Removal, then the routes of the nets that it changed
    # Each removed buffer's input and output nets become one; the incremental
    # global route updates the routes of those nets alone, and the detailed
    # route goes on from what is left of their wires.
    global_route -start_incremental
    remove_buffers $cells
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -bottom_routing_layer Metal2 \
        -top_routing_layer    Metal5 \
        -output_drc           $stage_dir/drc.rpt \
        -verbose              1

    # Hold misses on the extracted wires
    # The choice keeps the repair's margins (HOLD_MARGIN, MACRO_HOLD_MARGIN
    # at the macros' pins) at every corner in both modes on the extraction
    # before the removal, but the merged nets carry other wires than before;
    # the repair extracts them and pads any end that now falls short of its
    # margin, as route.tcl's repair does.
    repair_on_extraction
}
check_antennas -report_file $stage_dir/antenna.rpt
save_stage $stage_dir

# Extraction of the recovered layout, for its timing at every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN).spef
