# ============================================================================
# hold_margin.tcl: further hold aims at the macros' pins and at the input
# ports' registers, for repair
# ============================================================================
# The repairs aim HOLD_MARGIN past the constraints' hold uncertainty at
# every end, with two further aims:
# - MACRO_HOLD_MARGIN at the macros' data and address pins: at the fast
#   corner the sign-off's parasitics read those ends further below the
#   flow's extraction than any other (flow/config.mk gives the figures and
#   the run);
# - PORT_HOLD_MARGIN at the registers that data input ports feed: the
#   hand-off views time those paths from one reference register a clock,
#   and read them below the sign-off (flow/config.mk).
# Each further aim is a hold uncertainty on the clock pins of the ends that
# carry it, which stands for the clock's own there while it is set. It is
# for repair sessions alone and is taken off before any report.

proc macro_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "lib_pin_name =~ ?_CLK"]
}

# Hold uncertainty of the clock at the ends given, from the worst hold check
# there: required time less the clock's arrival, the hold time and the
# reconvergence credit
proc clock_hold_uncertainty {ends what} {
    set end [lindex [find_timing_paths -path_delay min -to $ends] 0]
    if {$end eq ""} {
        error "hold_margin: no timed hold check at $what"
    }
    return [expr {([$end required] - [$end target_clk_arrival] - [$end margin] - [$end check_crpr]) * 1e9}]
}

proc macro_hold_uncertainty {} {
    set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
    set ends [get_pins -of_objects $macros -filter "lib_pin_name =~ A_DIN*"]
    return [clock_hold_uncertainty $ends "the macros' data pins"]
}

# Data pins of the registers that the data input ports feed, in the mode of
# the constraints read: the ports other than the clocks' sources, through
# what the case analysis leaves, to the D pins of flip-flops
proc port_register_ends {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set ports {}
    foreach port [get_ports -filter "direction == input" *] {
        if {[get_full_name $port] ni $sources} {
            lappend ports $port
        }
    }
    set ends {}
    foreach pin [get_fanout -from $ports -endpoints_only -trace_arcs timing] {
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend ends $pin
        }
    }
    return $ends
}

# Sets the further aims; returns the clock pins that carry them
proc aim_further_hold {} {
    foreach {name low} {MACRO_HOLD_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN HOLD_MARGIN} {
        if {$::env($name) < $::env($low)} {
            error "hold_margin: $name is below $low"
        }
    }
    set pins {}

    # Registers of the input ports first, so that a macro's own aim stands
    set ends [port_register_ends]
    if {[llength $ends] == 0} {
        error "hold_margin: no register data pin behind the input ports"
    }
    set extra [expr {$::env(PORT_HOLD_MARGIN) - $::env(HOLD_MARGIN)}]
    set uncertainty [clock_hold_uncertainty $ends "the input ports' registers"]
    set clock_pins [get_pins -of_objects [get_cells -of_objects $ends] -filter "lib_pin_name == CLK"]
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $clock_pins
    puts [format "hold_margin: %.3f ns of hold uncertainty at %d input ports' register clock pins (the clock's %.3f ns and %.3f ns more)" \
        [expr {$uncertainty + $extra}] [llength $clock_pins] $uncertainty $extra]
    lappend pins {*}$clock_pins

    set extra [expr {$::env(MACRO_HOLD_MARGIN) - $::env(HOLD_MARGIN)}]
    set uncertainty [macro_hold_uncertainty]
    set clock_pins [macro_clock_pins]
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $clock_pins
    puts [format "hold_margin: %.3f ns of hold uncertainty at %d macro clock pins (the clock's %.3f ns and %.3f ns more)" \
        [expr {$uncertainty + $extra}] [llength $clock_pins] $uncertainty $extra]
    lappend pins {*}$clock_pins
    return $pins
}

proc release_further_hold {pins} {
    unset_clock_uncertainty -hold $pins
}

# Repair on the extracted routed layout with the flow's aims: setup
# ROUTED_SETUP_MARGIN, hold HOLD_MARGIN, MACRO_HOLD_MARGIN at the macros'
# pins and PORT_HOLD_MARGIN at the input ports' registers, padding only the
# ends that miss their aim
#
# The port budgets count from a reference register near the mean clock
# arrival, which the constraints pick when they are read (at_mean_arrival).
# Read before any extraction, they picked a register that the fast corner
# at minimum RC clocks 0.107 ns behind its mean, where this session's pick
# read 0.014 ns (first build of release 1.4's RTL, eth_tdata[35]), and the
# repair passed a hold miss of 0.003 ns. The constraints are therefore read
# again on this layout's extraction before the repair, so that the
# reference is picked from the routed wires, as the sign-off picks it.
proc constraints_on_extraction {} {
    set spef [file join $::env(STAGE_DIR) reference.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
    read_sdc $::env(SDC_FUNC)
    read_sdc $::env(FLOW_DIR)/phy_margin.sdc
    set_propagated_clock [all_clocks]
}

proc repair_on_extraction {} {
    constraints_on_extraction
    set pins [aim_further_hold]
    repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
        -hold_args -hold_missed_only \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
    release_further_hold $pins
}
