# ============================================================================
# repair_nets.tcl: timing figures of the repair buffers of a final database
# ============================================================================
# Slow corner alone, on the final database with its extracted parasitics
# (SPEF). Writes one line per cell that repair made (named rebuffer*,
# load_slew*, fanout*, max_cap*, remap* and the like by the repair) with
# the worst setup slack through its output, the slew at its input and its
# output, and the load on its output. flow/repair_classes.py reads the file
# and sorts the cells by the net that each serves.

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage $::env(INPUT_ODB)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set pattern {^(rebuffer|load_slew|fanout|max_cap|max_length|split|wire|clone|remap)\d+$|^scan_enable_tree_\d+_\d+$}
set figures [open $::env(FIGURES) w]
puts $figures [join {cell master slack_ns input_slew_ns output_slew_ns load_pf} "\t"]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name]} {
        continue
    }
    set output ""
    set input_slew 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
        if {[$iterm isOutputSignal]} {
            set output $pin
        } else {
            set input_slew [expr {max($input_slew, [get_property $pin slew_max])}]
        }
    }
    if {$output eq ""} {
        puts "repair_nets: FAIL: no output pin on $name"
        exit 1
    }
    # Slack and slew come in ns. An output on no timed path (the scan
    # enable, under case analysis in the functional mode) has no slack.
    set slack [get_property $output slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e3} {
        set slack_text "none"
    } else {
        set slack_text [format %.3f $slack]
    }
    set net [get_nets -of_objects $output]
    set load [expr {[$net capacitance [sta::cmd_corner] max] * 1e12}]
    puts $figures [join [list $name [[$inst getMaster] getName] $slack_text \
        [format %.3f $input_slew] [format %.3f [get_property $output slew_max]] \
        [format %.4f $load]] "\t"]
    incr count
}
close $figures
if {$count == 0} {
    puts "repair_nets: FAIL: no repair cell in $::env(INPUT_ODB)"
    exit 1
}
puts "repair_nets: $count repair cells"
