# ============================================================================
# hold_margin.tcl: a further hold aim at the macros' data pins, for repair
# ============================================================================
# The repairs aim HOLD_MARGIN past the constraints' hold uncertainty at
# every end. At the macros' data and address pins they aim MACRO_HOLD_MARGIN
# instead: at the fast corner the sign-off's parasitics read those ends
# further below the flow's extraction than any other (flow/config.mk gives
# the figures and the run). The extra aim is a hold uncertainty on the
# macros' A_CLK and B_CLK pins, which stands for the clock's own there while
# it is set. It is for repair sessions alone and is taken off before any
# report.

proc macro_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "lib_pin_name =~ ?_CLK"]
}

# Hold uncertainty of the clock at a macro's data pins, from the worst hold
# check there: required time less the clock's arrival, the hold time and
# the reconvergence credit
proc macro_hold_uncertainty {} {
    set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
    set ends [get_pins -of_objects $macros -filter "lib_pin_name =~ A_DIN*"]
    set end [lindex [find_timing_paths -path_delay min -to $ends] 0]
    if {$end eq ""} {
        error "hold_margin: no timed hold check at the macros' data pins"
    }
    return [expr {([$end required] - [$end target_clk_arrival] - [$end margin] - [$end check_crpr]) * 1e9}]
}

# Sets the further aim; returns the pins that carry it
proc aim_macro_hold {} {
    set extra [expr {$::env(MACRO_HOLD_MARGIN) - $::env(HOLD_MARGIN)}]
    if {$extra < 0.0} {
        error "hold_margin: MACRO_HOLD_MARGIN is below HOLD_MARGIN"
    }
    set uncertainty [macro_hold_uncertainty]
    set pins [macro_clock_pins]
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $pins
    puts [format "hold_margin: %.3f ns of hold uncertainty at %d macro clock pins (the clock's %.3f ns and %.3f ns more)" \
        [expr {$uncertainty + $extra}] [llength $pins] $uncertainty $extra]
    return $pins
}

proc release_macro_hold {pins} {
    unset_clock_uncertainty -hold $pins
}

# Repair on the extracted routed layout with the flow's aims: setup
# ROUTED_SETUP_MARGIN, hold HOLD_MARGIN and MACRO_HOLD_MARGIN at the macros'
# pins, padding only the ends that miss their aim
proc repair_on_extraction {} {
    set pins [aim_macro_hold]
    repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
        -hold_args -hold_missed_only \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
    release_macro_hold $pins
}
