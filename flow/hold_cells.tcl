# ============================================================================
# hold_cells.tcl: hold paths of the hold delay cells at one corner and mode
# ============================================================================
# One session times one corner of one mode on a routed layout and its
# extracted parasitics (SPEF). The constraints are read after the
# parasitics, so the port budgets refer to the register nearest this
# corner's mean clock arrival on the extracted wires. For each hold delay
# cell (named hold* by the repair) the session writes the worst hold path
# through its input: its slack, the delay of the hold delay cells on it
# (input to output), its clock skew (capture less launch), the end's hold
# requirement, and the classes of its start and end. The path's slack less
# that delay is its slack without them. flow/hold_cells.py reads the tables
# of all corners and modes.
#
# SPEF is the layout's nominal extraction (the kit's rules hold the nominal
# process); each corner reads it at its RC corner, as the sign-off does: the
# slow corner at maximum RC and the fast one at minimum RC (corner_spef in
# flow/common.tcl, factors RC_SCALES), beside the table.
#
# Environment: INPUT_ODB, SPEF, LIBS (the corner's Liberty files), MODE_SDC,
# SCENE (mode_corner, for the table), REPORT (the table that it writes),
# RC_SCALES.

source $::env(FLOW_DIR)/common.tcl

read_corner_views $::env(LIBS)
set ::clock_tree_built 1
read_db $::env(INPUT_ODB)
set corner [lindex [split $::env(SCENE) _] end]
set spef [corner_spef $::env(SPEF) $corner [file rootname $::env(REPORT)].spef]
read_spef $spef
file delete $spef
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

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

# Delay of the path's hold delay cells, input to output, and their count
proc hold_delay {path} {
    set delay 0.0
    set count 0
    set input_arrival ""
    foreach point [$path points] {
        set pin [$point pin]
        if {![string match hold* [get_name [get_cells -of_objects $pin]]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set input_arrival [$point arrival]
        } elseif {$input_arrival ne ""} {
            set delay [expr {$delay + [$point arrival] - $input_arrival}]
            set input_arrival ""
            incr count
        }
    }
    return [list $delay $count]
}

set hold_cells [get_cells -quiet -filter "name =~ hold*" *]
set report [open $::env(REPORT) w]
puts $report [format "# scene %s cells %d worst_hold_ns %.4f worst_setup_ns %.4f" $::env(SCENE) \
    [llength $hold_cells] [worst_slack -min] [worst_slack -max]]
puts $report [join {cell slack_ns hold_delay_ns hold_cells skew_ns hold_ns start_class end_class start end} "\t"]
foreach cell $hold_cells {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set path [lindex [find_timing_paths -path_delay min -through $input] 0]
    if {$path eq ""} {
        puts $report [join [list [get_name $cell] untimed 0 0 0 0 - - - -] "\t"]
        continue
    }
    lassign [hold_delay $path] delay count
    puts $report [join [list [get_name $cell] \
        [format %.4f [expr {[$path slack] * 1e9}]] [format %.4f [expr {$delay * 1e9}]] $count \
        [format %.4f [expr {[$path clk_skew] * 1e9}]] [format %.4f [expr {[$path margin] * 1e9}]] \
        [point_class [[$path startpoint] pin]] [point_class [[$path endpoint] pin]] \
        [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]] "\t"]
}
puts $report "# end"
close $report
puts "hold_cells: $::env(SCENE): [llength $hold_cells] hold delay cells"
