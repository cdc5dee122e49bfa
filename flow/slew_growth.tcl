# ============================================================================
# slew_growth.tcl: growth of the slews from placement estimates to extraction
# ============================================================================
# Slow corner alone, on a final database. For every signal net, the largest
# slew at its loads is taken twice: on placement estimates of its wires, and
# on the parasitics of the SPEF given, which may be the flow's own extraction
# or the sign-off's. The report gives the ratio of the two over the nets whose
# estimate is at least min_slew, and the transition limit on placement
# estimates that keeps the worst of them within the kit's limit after
# extraction. MAX_TRANSITION (flow/config.mk) is set from it.

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage $::env(INPUT_ODB)
set_propagated_clock [all_clocks]
set min_slew  0.3

# The kit's limit on the cells' inputs, from the standard cells' Liberty
set liberty [open [lindex $::env(SLOW_LIBS) 0]]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [read $liberty] -> kit_limit]} {
    puts "slew_growth: FAIL: no default_max_transition in [lindex $::env(SLOW_LIBS) 0]"
    exit 1
}
close $liberty

# Load pins of every signal net
set nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $pins] > 0} {
        lappend nets [list [$net getName] $pins]
    }
}

proc worst_slews {nets} {
    set slews {}
    foreach entry $nets {
        lassign $entry name pins
        lappend slews [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    }
    return $slews
}

estimate_parasitics -placement
set estimates [worst_slews $nets]
read_spef $::env(SPEF)
set extracted [worst_slews $nets]

set ratios {}
foreach name [lmap entry $nets {lindex $entry 0}] estimate $estimates slew $extracted {
    if {$estimate >= $min_slew} {
        lappend ratios [list [expr {$slew / $estimate}] $name $estimate $slew]
    }
}
if {[llength $ratios] == 0} {
    puts "slew_growth: FAIL: no net with an estimated slew of $min_slew ns or more"
    exit 1
}
set ratios [lsort -real -index 0 $ratios]
proc share {ratios fraction} {
    return [lindex $ratios [expr {int($fraction * ([llength $ratios] - 1))}] 0]
}
set worst [lindex $ratios end]
set report [open $::env(REPORT) w]
puts $report "slews at the slow corner: [llength $ratios] nets estimated at $min_slew ns or more on placement"
puts $report [format "extracted over estimated: median %.3f, 90%% %.3f, 99%% %.3f, largest %.3f (%s, %.3f ns to %.3f ns)" \
    [share $ratios 0.5] [share $ratios 0.9] [share $ratios 0.99] {*}$worst]
puts $report [format "largest slew after extraction: %.3f ns; the kit's limit %.3f ns over the largest ratio: %.3f ns" \
    [tcl::mathfunc::max {*}$extracted] $kit_limit [expr {$kit_limit / [lindex $worst 0]}]]
close $report
