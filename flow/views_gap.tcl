# ============================================================================
# views_gap.tcl: one timing session of the comparison of the hand-off views'
# timing with the sign-off's
# ============================================================================
# Times the hand-off netlist in sta with one set of constraints and one set of
# parasitics, and writes the worst slacks to a table of facts. flow/views_gap.py
# runs it once for each input that it changes (make views-gap).
#
#   GAP_SCENES reader   the hand-off reader's own session (flow/read_views.tcl,
#                       part timing): the libraries of all three corners, a
#                       scene a corner, each scene's SPEF read under the
#                       scene's name
#   GAP_SCENES own      the same session; the reader read the slow SPEF once
#                       for the slow and typical scenes until commit ade0fd4,
#                       and the comparison keeps the part that this made,
#                       now 0
#   GAP_SCENES single   one corner: only that corner's libraries, one SPEF
#
# Settings: GAP_NETLIST, GAP_SDC, GAP_SDC_CAP (the capacitance unit the SDC is
# written in: pF or fF), GAP_FACTS (the table written), GAP_REFERENCES (a Tcl
# list of clock and register clock pin whose clock arrival is reported), and
#   single: GAP_CORNER, GAP_LIBS, GAP_SPEF
#   reader, own: SLOW_LIBS, TYP_LIBS, FAST_LIBS, GAP_SPEF_SLOW, GAP_SPEF_TYP,
#                GAP_SPEF_FAST
# A read that warns or stops, or a SPEF that leaves out a driver with loads,
# ends the session with exit status 1 before any slack is written.

set facts [open $::env(GAP_FACTS) w]

proc emit {args} {
    puts $::facts [join $args \t]
}

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

# Output of a command, printed and returned; a stop ends the session
proc capture {body {echo 1}} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    if {$echo} {
        puts -nonewline $text
    }
    if {$code == 1} {
        error $result
    }
    return $text
}

proc read_clean {what body} {
    set text [capture [list uplevel 1 $body]]
    foreach line [split $text "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            error "reading $what: [string trim $line]"
        }
    }
}

proc file_setting {name} {
    set path $::env($name)
    if {![file isfile $path]} {
        error "no $path ($name)"
    }
    return $path
}

# Drivers that the scene's SPEF leaves out, allowed only on nets that reach no
# other pin or port
proc check_annotation {scene} {
    sta::set_cmd_scene [sta::find_scene $scene]
    set text [capture { report_parasitic_annotation -report_unannotated } 0]
    set counts 0
    set listing ""
    set unloaded 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count partly]} {
            incr counts
            set listing [expr {$partly eq "" ? "whole" : "partial"}]
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            # A driver is a cell's pin or an input port; a port's net has its name
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[llength [get_ports -quiet $name]] == 1} {
                set net [get_nets -quiet $name]
            } else {
                error "report_parasitic_annotation names $name, which is no pin or port"
            }
            set others 0
            if {[llength $net] == 1} {
                set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
            }
            if {$listing ne "whole" || $others > 0} {
                error "scene $scene: the SPEF leaves out the driver $name with $others loads"
            }
            incr unloaded
        } elseif {[string trim $line] ne ""} {
            error "report_parasitic_annotation: unparsed line: $line"
        }
    }
    if {$counts != 2} {
        error "report_parasitic_annotation gave no counts"
    }
    emit unannotated $scene $unloaded
}

# Worst slack of the paths found, with the endpoint and startpoint of the worst
proc worst {scene side args} {
    set ends [find_timing_paths -path_delay $side -scenes [sta::find_scene $scene] -group_path_count 1 \
                  -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return [list none - -]
    }
    set end [lindex $ends 0]
    list [ns [$end slack]] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]
}

# Clock arrival of a register's clock pin, rising edge, midway between its
# early and late times, as the port budgets' reference counts it
proc arrival {scene clock pin} {
    set text [capture [list report_arrival -scene $scene -digits 6 $pin] 0]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    format %.6f [expr {($early + $late) / 2}]
}

proc report_scene {scene} {
    check_annotation $scene
    foreach side {max min} {
        emit worst $scene $side {*}[worst $scene $side]
        emit inputs $scene $side {*}[worst $scene $side -from [all_inputs -no_clocks]]
        emit outputs $scene $side {*}[worst $scene $side -to [all_outputs]]
    }
    foreach {clock name} $::env(GAP_REFERENCES) {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "no register clock pin $name"
        }
        emit reference $scene $clock $name [arrival $scene $clock $pin]
    }
}

if {[catch {
    set netlist [file_setting GAP_NETLIST]
    set sdc [file_setting GAP_SDC]
    if {$::env(GAP_SCENES) in {reader own}} {
        set scenes {slow typ fast}
        set libs(slow) $::env(SLOW_LIBS)
        set libs(typ)  $::env(TYP_LIBS)
        set libs(fast) $::env(FAST_LIBS)
        set spef_of(slow) slow
        set spef_of(typ)  typ
        set spef_of(fast) fast
        foreach scene $scenes {
            foreach lib $libs($scene) {
                read_clean $lib { read_liberty $lib }
            }
        }
        read_clean $netlist {
            read_verilog $netlist
            link_design $::env(DESIGN)
        }
        set names {slow slow fast fast typ typ}
        foreach {name file} $names {
            set spef [file_setting GAP_SPEF_[string toupper $file]]
            read_clean $spef { read_spef -name $name $spef }
            emit spef $name $spef
        }
        foreach scene $scenes {
            define_scene $scene -liberty $libs($scene) -spef $spef_of($scene)
        }
    } elseif {$::env(GAP_SCENES) eq "single"} {
        set scenes default
        foreach lib $::env(GAP_LIBS) {
            read_clean $lib { read_liberty $lib }
        }
        read_clean $netlist {
            read_verilog $netlist
            link_design $::env(DESIGN)
        }
        set spef [file_setting GAP_SPEF]
        read_clean $spef { read_spef $spef }
        emit spef default $spef
    } else {
        error "GAP_SCENES $::env(GAP_SCENES), not reader, own or single"
    }
    if {$::env(GAP_SDC_CAP) eq "fF"} {
        set_cmd_units -time ns -capacitance fF -resistance kohm
    } elseif {$::env(GAP_SDC_CAP) ne "pF"} {
        error "GAP_SDC_CAP $::env(GAP_SDC_CAP), neither pF nor fF"
    }
    read_clean $sdc { read_sdc $sdc }
    emit sdc $sdc $::env(GAP_SDC_CAP)

    # The timer's settings that decide which checks count, as the session had them
    emit settings [sta::operating_condition_analysis_type] crpr $::sta_crpr_enabled \
        recovery_removal $::sta_recovery_removal_checks_enabled gated_clock $::sta_gated_clock_checks_enabled
    foreach scene $scenes {
        report_scene $scene
    }
} message]} {
    puts "views-gap: cannot run: $message"
    close $facts
    exit 1
}
emit end
close $facts
puts "views-gap: session done"
