# ============================================================================
# timing.tcl: slow-corner timing of a placed or routed stage
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# Behind the clock tree the port budgets follow the built tree
if {$::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
load_stage $::env(INPUT_ODB)
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set report_dir $::env(REPORT_DIR)

# Whole design
set summary [open $report_dir/summary.rpt w]
puts $summary [format "%-28s %9.3f ns" "worst setup slack" [worst_slack -max]]
puts $summary [format "%-28s %9.3f ns" "total negative setup slack" [total_negative_slack -max]]
puts $summary [format "%-28s %9.3f ns" "worst hold slack" [worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 50 -format end -digits 3          > $report_dir/setup_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3                  > $report_dir/setup_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3    > $report_dir/electrical.rpt

# Path groups of the plan
# Start and end points by unit: prefetch buffers, scheduler, queues, head and
# the SRAM macros, which are found by their masters. The grant reaches the
# queues' registers, which drive every macro input pin.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
proc macro_pins {filter} {
    return [get_pins -of_objects $::macros -filter $filter]
}
# Units below the top module's hierarchy (none in lmx, u_core. in lmx_q1k)
set prefix [unit_prefix]
proc register_pins {pattern pin} {
    return [get_pins -quiet $pattern/$pin]
}
set prefetch_clocks [register_pins *u_prefetch* CLK]
set sched_clocks    [register_pins ${prefix}u_sched* CLK]
set queue_clocks    [register_pins *u_queue* CLK]
set path_groups [list \
    grant_loop    [concat $prefetch_clocks $sched_clocks] [register_pins ${prefix}u_sched* D] \
    refill_enable $sched_clocks [register_pins *u_queue* D] \
    macro_inputs  $queue_clocks [concat [macro_pins "lib_pin_name =~ *_REN"] [macro_pins "lib_pin_name =~ *_WEN"] \
                                        [macro_pins "lib_pin_name =~ *_ADDR*"] [macro_pins "lib_pin_name =~ *_DIN*"]] \
    sram_read     [concat [macro_pins "lib_pin_name == A_CLK"] [macro_pins "lib_pin_name == B_CLK"]] \
                  [register_pins *u_prefetch* D] \
    head_path     $prefetch_clocks [register_pins ${prefix}u_head* D]]

set groups [open $report_dir/groups.rpt w]
foreach {group from_pins to_pins} $path_groups {
    set paths [find_timing_paths -path_delay max -from $from_pins -to $to_pins]
    if {[llength $paths] == 0} {
        puts $groups [format "%-14s no timed path" $group]
        continue
    }
    report_checks -path_delay max -from $from_pins -to $to_pins -fields {slew cap fanout} -digits 3 > $report_dir/$group.rpt
    report_checks -path_delay max -from $from_pins -to $to_pins -group_path_count 20 -format end -digits 3 >> $report_dir/$group.rpt
    set path [lindex $paths 0]
    puts $groups [format "%-14s %8.3f ns  %s -> %s" $group [expr {[$path slack] * 1e9}] \
        [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
}
close $groups
