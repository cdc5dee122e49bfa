# ============================================================================
# clock_report.tcl: clock insertion, skew, macro lead and slew
# ============================================================================
# Figures are rising-edge arrivals at the late analysis, derates included.
# Registers are the flip-flops of each clock. Clock gates and macros are left
# out of insertion and skew, and the macros are judged by their lead instead.

source $::env(FLOW_DIR)/common.tcl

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

# Views of the corner
# Each slow library has its corner's twin in the same folder.
set library_tags {
    slow slow_1p08V_125C
    fast fast_1p32V_m*C
    typ  typ_1p20V_25C
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    set pattern [string map [list slow_1p08V_125C [dict get $library_tags $corner]] $lib]
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        error "clock_report: no single $corner library for [file tail $lib]"
    }
    read_liberty [lindex $found 0]
}

# Layout and constraints behind the tree
set ::clock_tree_built 1
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC_FUNC)
set_layers
set_propagated_clock [all_clocks]

# Parasitics
# A routed layout is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The extraction reaches the timer only through a SPEF: without the write and
# read below, every arrival would be timed with no wire at all. The corner
# reads it at its RC corner (corner_spef in flow/common.tcl).
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(REPORT).nominal.spef
    read_spef [corner_spef $::env(REPORT).nominal.spef $::env(CORNER) $::env(REPORT).spef]
    set parasitics "extracted, at the corner's RC"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Register clock pins of a clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend pins $pin
        }
    }
    return $pins
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc spread {pins} {
    set times [lmap pin $pins {arrival $pin}]
    set sum [tcl::mathop::+ {*}$times]
    return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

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

# Macro lead over the channel
# A macro port's channel is the set of clk registers that write its data
# inputs or take its data outputs.
set clk_registers [dict create]
foreach pin [register_clock_pins clk] {
    dict set clk_registers [get_full_name [$pin instance]] $pin
}
puts $report [format "%-48s %8s %8s %8s %8s %8s  %s" "macro clock pin" arrival channel first last lead verdict]
set macros [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [get_cells [$inst getName]] : [continue]}
}]
foreach clock_pin [get_pins -of_objects $macros -filter "lib_pin_name =~ ?_CLK"] {
    set cell [$clock_pin instance]
    set port [string index [get_property $clock_pin lib_pin_name] 0]
    set inputs  [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ ${port}_DIN*"]
    set outputs [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ ${port}_DOUT*"]
    set channel [dict create]
    set linked {}
    if {[llength $inputs]} {
        lappend linked {*}[get_fanin -to $inputs -startpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend linked {*}[get_fanout -from $outputs -endpoints_only -only_cells]
    }
    foreach register $linked {
        set name [get_full_name $register]
        if {[dict exists $clk_registers $name]} {
            dict set channel $name [dict get $clk_registers $name]
        }
    }
    set name [get_full_name $clock_pin]
    if {[dict size $channel] == 0} {
        puts $report [format "%-48s %8.3f %8s %8s %8s %8s  %s" $name [arrival $clock_pin] - - - - "no channel"]
        continue
    }
    lassign [spread [dict values $channel]] first mean last
    set lead [expr {$mean - [arrival $clock_pin]}]
    # The lead's floor is set by the read into the channel (LMX specification,
    # section 16.3): CLOCK_MIN_LEAD on a single-port macro, CLOCK_MIN_LEAD_TWO_PORT
    # on a two-port macro's read port; a port that only writes is held to
    # CLOCK_MIN_LEAD_WRITE, where its inputs keep their hold.
    if {[llength $outputs] == 0} {
        set floor $min_lead_wr
    } elseif {[string match *_2P_* [get_property $cell ref_name]]} {
        set floor $min_lead_2p
    } else {
        set floor $min_lead
    }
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
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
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
