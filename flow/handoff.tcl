# ============================================================================
# handoff.tcl: timing model, abstract and constraints of the final block
# ============================================================================
# One session writes one view: the timing model of one corner (only that
# corner's libraries loaded, so its clock-to-output stays its own), or the
# constraints of one mode, with the abstract beside the functional mode
# (the slow and fast corners loaded, for the port budgets' reference).

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set design $::env(DESIGN)
set out    $::env(HANDOFF_DIR)
read_views
read_db $::env(INPUT_ODB)
set_layers

# The parasitics are read ahead of the constraints: the port budgets name
# the register nearest the mean clock arrival, and without wires that
# register was picked on cell delays alone (make views-gap, release run r10).
# A mode's session reads the slow and the fast corner, each with its SPEF,
# so that the register is the one nearest the mean at both: picked at the
# slow corner alone, it moved the input budgets of clk 0.012 ns earlier at
# the fast corner in release run r13, and the ECO revision's views of a build
# with spare cells read hold -0.004 ns there.
if {[info exists ::env(FAST_SPEF)]} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
} else {
    read_spef $::env(SPEF)
}

if {[info exists ::env(CORNER)]} {
    # Port drivers stay out of the model, which would count them into every arc
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$::env(CORNER) $out/$design.$::env(CORNER).lib
} else {
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $out/$design.$::env(MODE).sdc
    # With two corners loaded the port drivers are written with the slow
    # library's name, which a session of another corner can't read; the
    # constraints name the cell alone, as the block's own do
    set sdc_file $out/$design.$::env(MODE).sdc
    set file [open $sdc_file r]
    set text [read $file]
    close $file
    set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    set file [open $sdc_file w]
    puts -nonewline $file $text
    close $file
    puts "handoff: $count port drivers written without a library"
    if {$::env(MODE) eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
    }
}
