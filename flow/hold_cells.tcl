# ============================================================================
# hold_cells.tcl: the hold paths that the hold delay cells serve
# ============================================================================
# Fast corner alone, on the final database with its extracted parasitics
# (SPEF), or the last corner loaded, on placement estimates.
# Each hold delay cell (named hold* by the repair) is counted once, by the
# start and end of the worst hold path through its input, with that path's
# clock skew (capture minus launch) and the end's hold requirement.

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage $::env(INPUT_ODB)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set corner [lindex [lmap corner [sta::corners] {$corner name}] end]

proc point_class {pin} {
    if {[get_property $pin is_port]} {
        return "[get_property $pin direction] port"
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match RM_IHPSG13* $master]} {
        regsub {\[\d+\]$|_?\d+$} $name {} name
        return "macro $name"
    }
    if {[string match sg13g2_sdf* $master]} {
        return "flip-flop $name"
    }
    return "$master $name"
}

# Delay of the path's hold delay cells, input to output
proc hold_delay {path} {
    set delay 0.0
    set input_arrival ""
    foreach point [$path points] {
        set pin [$point pin]
        set cell [get_cells -of_objects $pin]
        if {![string match hold* [get_name $cell]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set input_arrival [$point arrival]
        } elseif {$input_arrival ne ""} {
            set delay [expr {$delay + [$point arrival] - $input_arrival}]
        }
    }
    return $delay
}

set groups [dict create]
set hold_cells [get_cells -filter "name =~ hold*" *]
foreach cell $hold_cells {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set path [lindex [find_timing_paths -corner $corner -path_delay min -through $input] 0]
    if {$path eq ""} {
        set key [list "no timed path" ""]
        dict lappend groups $key {0 0 0 0}
        continue
    }
    set key [list [point_class [[$path startpoint] pin]] [point_class [[$path endpoint] pin]]]
    dict lappend groups $key [list [$path clk_skew] [$path margin] [$path slack] \
        [expr {[$path slack] - [hold_delay $path]}]]
}

set report [open $::env(REPORT) w]
puts $report [format "%-26s %-26s %6s %9s %9s %9s %9s %6s" start end cells "skew ns" "hold ns" "slack ns" \
    "without" "spare"]
set total 0
set total_spare 0
foreach key [lsort -command {apply {{a b} {expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}}}} \
                 [dict keys $groups]] {
    set entries [dict get $groups $key]
    set count [llength $entries]
    incr total $count
    set skew 0.0
    set margin 0.0
    set slack 1.0
    set bare 1.0
    set spare 0
    foreach entry $entries {
        lassign $entry path_skew path_margin path_slack path_bare
        set skew [expr {$skew + $path_skew}]
        set margin [expr {$margin + $path_margin}]
        set slack [expr {min($slack, $path_slack)}]
        set bare [expr {min($bare, $path_bare)}]
        if {$path_bare >= 0.0} {
            incr spare
        }
    }
    incr total_spare $spare
    puts $report [format "%-26s %-26s %6d %9.3f %9.3f %9.3f %9.3f %6d" {*}$key $count \
        [expr {$skew / $count * 1e9}] [expr {$margin / $count * 1e9}] [expr {$slack * 1e9}] \
        [expr {$bare * 1e9}] $spare]
}
puts $report [format "%-53s %6d %39d" "hold delay cells" $total $total_spare]
puts $report "skew and hold: the group's means; slack: the group's worst; without: the worst slack less the"
puts $report "delay of the path's hold cells; spare: cells whose path meets hold at this corner without them"
close $report
if {$total != [llength $hold_cells] || $total == 0} {
    puts "hold_cells: FAIL: $total of [llength $hold_cells] hold cells counted"
    exit 1
}
