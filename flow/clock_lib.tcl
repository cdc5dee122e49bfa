# ============================================================================
# clock_lib.tcl: clock tree figures shared by the clock report and the clock
# ECO stage
# ============================================================================
# Figures are rising-edge arrivals at the late analysis, derates included,
# in a session that has one corner loaded (read_clock_corner), so that every
# arrival and slew is that corner's own.

# Views of one corner: each slow library has its corner's twin in the same
# folder
proc read_clock_corner {corner} {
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
            error "clock_lib: no single $corner library for [file tail $lib]"
        }
        read_liberty [lindex $found 0]
    }
}

# Parasitics of the loaded layout at a corner: a routed layout is extracted
# and read at the corner's RC (corner_spef in flow/common.tcl), a placed one
# estimated. The extraction reaches the timer only through a SPEF: without
# the write and read, every arrival would be timed with no wire at all.
# Returns the line that the reports print.
proc clock_parasitics {corner prefix} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $prefix.nominal.spef
        read_spef [corner_spef $prefix.nominal.spef $corner $prefix.spef]
        return "extracted, at the corner's RC"
    }
    estimate_parasitics -placement
    return "estimated from placement"
}

# Register clock pins of a clock: flip-flops only, without macros and
# without cells that drive a clock (the clock gates)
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

# Macro clock pins with their channel and lead floor
# A macro port's channel is the set of clk registers that write its data
# inputs or take its data outputs; its lead is the channel's mean arrival
# less the pin's arrival. The floor is set by the read into the channel
# (LMX specification, section 16.3): CLOCK_MIN_LEAD on a single-port macro,
# CLOCK_MIN_LEAD_TWO_PORT on a two-port macro's read port; a port that only
# writes is held to CLOCK_MIN_LEAD_WRITE, where its inputs keep their hold.
# Returns a list of {clock_pin channel_pins floor}, channel_pins empty for a
# port without a channel.
proc macro_clock_ports {min_lead min_lead_2p min_lead_wr} {
    set clk_registers [dict create]
    foreach pin [register_clock_pins clk] {
        dict set clk_registers [get_full_name [$pin instance]] $pin
    }
    set macros [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [get_cells [$inst getName]] : [continue]}
    }]
    set ports {}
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
        if {[llength $outputs] == 0} {
            set floor $min_lead_wr
        } elseif {[string match *_2P_* [get_property $cell ref_name]]} {
            set floor $min_lead_2p
        } else {
            set floor $min_lead
        }
        lappend ports [list $clock_pin [dict values $channel] $floor]
    }
    return $ports
}

# Input pins of the clock network with their slew, worst first
proc clock_input_slews {} {
    set slews {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend slews [list $pin [get_property $pin slew_max]]
        }
    }
    return [lsort -real -decreasing -index 1 $slews]
}
