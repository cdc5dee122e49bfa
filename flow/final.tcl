# ============================================================================
# final.tcl: final DEF, netlist, parasitics and timing of the routed block
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $::env(INPUT_ODB)
set_propagated_clock [all_clocks]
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
# extraction, they pick it from the routed wires, as the repair and the
# sign-off do (flow/hold_margin.tcl). Read before it, they put the outputs'
# hold 0.12 ns below the repair's reading on the build of the clock ECO
# stage's first release.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_corners $stage_dir/timing

# PHY paths at the functional budgets and at those of the ECO revision
proc phy_slacks {} {
    set corner [lindex [lmap corner [sta::corners] {$corner name}] 0]
    set slacks {}
    foreach port [concat [get_ports phy_ready] [get_ports crd_inc*]] {
        set path [lindex [find_timing_paths -path_delay max -corner $corner -from $port] 0]
        dict set slacks "from [get_full_name $port]" [expr {[$path slack] * 1e9}]
    }
    foreach port [concat [get_ports link_valid] [get_ports link_data*]] {
        set path [lindex [find_timing_paths -path_delay max -corner $corner -to $port] 0]
        dict set slacks "to [get_full_name $port]" [expr {[$path slack] * 1e9}]
    }
    return $slacks
}
set functional [phy_slacks]
read_sdc $::env(FLOW_DIR)/phy_margin.sdc
set revision [phy_slacks]
set report [open $stage_dir/timing/phy.rpt w]
puts $report [format "%-24s %12s %12s" "PHY path (slow)" functional "at 3.6 ns"]
dict for {path slack} $functional {
    puts $report [format "%-24s %9.3f ns %9.3f ns" $path $slack [dict get $revision $path]]
}
puts $report [format "%-24s %9.3f ns %9.3f ns" "worst" [tcl::mathfunc::min {*}[dict values $functional]] \
    [tcl::mathfunc::min {*}[dict values $revision]]]
close $report
