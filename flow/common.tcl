# ============================================================================
# common.tcl: views, corners, wire values and layers shared by the stages
# ============================================================================

# Slow corner for setup, fast corner for hold
# A stage without the fast views (FAST_LIBS unset) times the slow corner alone.
proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
        define_corners slow fast
        foreach lib $::env(SLOW_LIBS) {
            read_liberty -corner slow $lib
        }
        foreach lib $::env(FAST_LIBS) {
            read_liberty -corner fast $lib
        }
    } else {
        foreach lib $::env(SLOW_LIBS) {
            read_liberty $lib
        }
    }
}

# Cut resistance of each via layer, in ohms, from the technology LEF
proc lef_cut_resistances {lef} {
    set resistances {}
    set layer ""
    set cut 0
    set file [open $lef r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $file
    if {[dict size $resistances] == 0} {
        error "set_layers: no cut layer with a resistance in $lef"
    }
    return $resistances
}

# Wire values and routing layers
# The platform's setRC.tcl gives the cut layers Via1 to TopVia2 a resistance
# of 0.002 to 0.00022 ohm, the technology LEF's figures written in
# kilohms, where the LEF gives 20 ohm a cut on Via1 to Via4, 4 on TopVia1
# and 2.2 on TopVia2. The sign-off's extraction takes the LEF's figures, so
# the flow's estimates and extraction take them as well.
proc set_layers {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
        [$tech findLayer $layer] setResistance $ohms
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Parasitics of an RC corner
# The kit's extraction rules hold the nominal process. The sign-off times the
# slow corner at maximum RC and the fast one at minimum RC, with the
# capacitance of the nominal extraction scaled by the spread of the kit's
# other rule sets (1.12 and 0.88; 'signoff help timing', and the C_UNIT of
# the sign-off's SPEF files). RC_SCALES holds each corner's factor; the copy
# carries it in its capacitance unit.
proc corner_spef {nominal corner out} {
    set scale [dict get $::env(RC_SCALES) $corner]
    set in [open $nominal r]
    set to [open $out w]
    fconfigure $in -translation binary
    fconfigure $to -translation binary
    set found 0
    while {[gets $in line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            puts $to "*C_UNIT $scale PF"
            set found 1
            break
        }
        if {[string match {\*D_NET*} $line]} {
            break
        }
        puts $to $line
    }
    if {!$found} {
        close $in
        close $to
        error "corner_spef: no *C_UNIT 1 PF line in the header of $nominal"
    }
    fcopy $in $to
    close $in
    close $to
    return $out
}

proc load_stage {odb} {
    read_views
    read_db $odb
    read_sdc $::env(SDC_FUNC)
    set_layers
}

# A stage behind the clock trees that repairs: the port budgets follow the
# built tree, and repair reads the PHY budgets of the ECO revision over the
# functional constraints
proc load_repair_stage {odb} {
    set ::clock_tree_built 1
    load_stage $odb
    read_sdc $::env(FLOW_DIR)/phy_margin.sdc
    set_dont_use $::env(DONT_USE)
    set_propagated_clock [all_clocks]
}

# Views of one corner for a timing session: the LEFs and the corner's
# Liberty files (a Tcl list)
proc read_corner_views {libs} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

proc save_stage {dir} {
    write_db  $dir/$::env(DESIGN).odb
    write_def $dir/$::env(DESIGN).def
}

# Setup at the slow corner and hold at the fast corner, one file each
proc report_corners {dir} {
    file mkdir $dir
    set corners [lmap corner [sta::corners] {$corner name}]
    set setup_corner [lindex $corners 0]
    set hold_corner  [lindex $corners end]
    set summary [open $dir/summary.rpt w]
    puts $summary [format "%-34s %9.3f ns" "worst setup slack ($setup_corner)" [worst_slack -corner $setup_corner -max]]
    puts $summary [format "%-34s %9.3f ns" "total negative setup slack ($setup_corner)" \
        [total_negative_slack -corner $setup_corner -max]]
    puts $summary [format "%-34s %9.3f ns" "worst hold slack ($hold_corner)" [worst_slack -corner $hold_corner -min]]
    puts $summary [format "%-34s %9.3f ns" "total negative hold slack ($hold_corner)" \
        [total_negative_slack -corner $hold_corner -min]]
    close $summary
    report_checks -corner $setup_corner -path_delay max -fields {slew cap fanout} -digits 3 > $dir/setup_worst.rpt
    report_checks -corner $setup_corner -path_delay max -group_path_count 50 -format end -digits 3 > $dir/setup_ends.rpt
    report_checks -corner $hold_corner -path_delay min -fields {slew cap fanout} -digits 3 > $dir/hold_worst.rpt
    report_checks -corner $hold_corner -path_delay min -group_path_count 50 -format end -digits 3 > $dir/hold_ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $dir/electrical.rpt
}

# Hierarchy above the units in instance names: none in lmx, "u_core." in
# lmx_q1k, whose top module holds lmx. Found from the scheduler's registers.
proc unit_prefix {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        set at [string first u_sched. $name]
        if {$at >= 0} {
            return [string range $name 0 [expr {$at - 1}]]
        }
    }
    error "no instance of the scheduler (u_sched) in the design"
}
