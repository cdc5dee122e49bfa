# ============================================================================
# clock_report.tcl: clock insertion, skew, macro lead and slew
# ============================================================================
# Figures are rising-edge arrivals at the late analysis, derates included.
# Registers are the flip-flops of each clock. Clock gates and macros are left
# out of insertion and skew, and the macros are judged by their lead instead.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_lib.tcl

# Limits
# The specification's values stand unless the environment sets another. The
# macro lead is a difference of cell delays and shrinks with them at the
# fast corner, as the macros' hold window does, so it is held to its window
# at the slow corner, where that window was set. Clock slew is held to its
# limit at the typical corner, where the sign-off reads it.
proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set corner        $::env(CORNER)
set max_insertion [limit CLOCK_MAX_INSERTION 3.0]
set max_skew      [limit CLOCK_MAX_SKEW      0.6]
set min_lead      [limit CLOCK_MIN_LEAD      0.3]
set min_lead_2p   [limit CLOCK_MIN_LEAD_TWO_PORT $min_lead]
set min_lead_wr   [limit CLOCK_MIN_LEAD_WRITE    $min_lead]
set max_lead      [limit CLOCK_MAX_LEAD      0.5]
set max_slew      [limit CLOCK_MAX_SLEW      0.150]
set lead_corner   [limit CLOCK_LEAD_CORNER   slow]
set slew_corner   [limit CLOCK_SLEW_CORNER   typ]

# Views, layout and parasitics of the corner behind the built tree
read_clock_corner $corner
set ::clock_tree_built 1
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC_FUNC)
set_layers
set_propagated_clock [all_clocks]
set parasitics [clock_parasitics $corner $::env(REPORT)]

# Report and verdict
set report [open $::env(REPORT) w]
set failures {}
proc judge {name value bound sense} {
    if {($sense eq "max" && $value > $bound) || ($sense eq "min" && $value < $bound)} {
        lappend ::failures [format "%s %.3f ns, %s %.3f ns" $name $value $sense $bound]
        return "FAIL"
    }
    return "ok"
}
puts $report "corner      $corner"
puts $report "parasitics  $parasitics"
puts $report "layout      $::env(INPUT_ODB)"
puts $report ""

# Insertion delay and skew of each tree
puts $report [format "%-10s %8s %8s %8s %8s %8s  %s" clock registers min mean max skew verdict]
set all_pins {}
foreach clock {clk aclk} {
    set pins [register_clock_pins $clock]
    lappend all_pins {*}$pins
    lassign [spread $pins] low mean high
    set skew [expr {$high - $low}]
    set verdict [list [judge "$clock insertion" $high $max_insertion max] [judge "$clock skew" $skew $max_skew max]]
    puts $report [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $pins] $low $mean $high $skew \
        [expr {"FAIL" in $verdict ? "FAIL" : "ok"}]]
}
lassign [spread $all_pins] low mean high
set skew [expr {$high - $low}]
puts $report [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f  %s" "both" [llength $all_pins] $low $mean $high $skew \
    [judge "skew between the trees" $skew $max_skew max]]
puts $report ""

# Clock gates, for reference
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ *gcp*" *] -filter "lib_pin_name == CLK"]
lassign [spread $gate_pins] low mean high
puts $report [format "%-10s %8d %8.3f %8.3f %8.3f   (clock gate inputs)" gates [llength $gate_pins] $low $mean $high]
puts $report ""

# Macro lead over the channel (macro_clock_ports in flow/clock_lib.tcl)
puts $report [format "%-48s %8s %8s %8s %8s %8s  %s" "macro clock pin" arrival channel first last lead verdict]
foreach port [macro_clock_ports $min_lead $min_lead_2p $min_lead_wr] {
    lassign $port clock_pin channel floor
    set name [get_full_name $clock_pin]
    if {[llength $channel] == 0} {
        puts $report [format "%-48s %8.3f %8s %8s %8s %8s  %s" $name [arrival $clock_pin] - - - - "no channel"]
        continue
    }
    lassign [spread $channel] first mean last
    set lead [expr {$mean - [arrival $clock_pin]}]
    if {$corner eq $lead_corner} {
        set verdict [list [judge "$name lead" $lead $floor min] [judge "$name lead" $lead $max_lead max]]
        set verdict [expr {"FAIL" in $verdict ? "FAIL" : "ok"}]
    } else {
        set verdict "limit at $lead_corner"
    }
    puts $report [format "%-48s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $name [arrival $clock_pin] $mean $first $last $lead \
        $verdict]
}
puts $report ""

# Clock slew at every pin of the trees
lassign [lindex [clock_input_slews] 0] worst_pin worst_slew
set worst_pin [get_full_name $worst_pin]
if {$corner eq $slew_corner} {
    set verdict [judge "clock slew at $worst_pin" $worst_slew $max_slew max]
} else {
    set verdict "limit at $slew_corner"
}
puts $report [format "worst clock slew %.3f ns at %s  %s" $worst_slew $worst_pin $verdict]
puts $report ""

# Verdict
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "CLOCKS FAIL" : "CLOCKS PASS"}]
close $report
if {[llength $failures]} {
    exit 1
}
