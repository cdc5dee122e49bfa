# ============================================================================
# guides.tcl: placement regions for units and their logic
# ============================================================================
# Only registers keep their unit's name in the netlist, so each region takes
# a unit's registers by name and the gates that serve those registers alone,
# found by tracing back from them. The placer keeps other cells out of a
# region, so a unit whose logic stayed outside would crowd the region's
# edges. Patterns write the generate indexes in parentheses, and name the
# units below the hierarchy that holds them (unit_prefix, common.tcl).

set block [ord::get_db_block]
set halo  6.0
set unit_prefix [unit_prefix]

# Logic of a unit: the gates whose every path forward ends at the unit's
# registers, traced back from their data inputs to other registers, macros,
# ports and ties
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|tie|slgcp)} [$master getName]]}]
}

proc unit_logic {registers} {
    set feeds [dict create]
    set members [dict create]
    foreach register $registers {
        dict set members $register 1
    }
    set queue $registers
    while {[llength $queue] > 0} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[sequential $inst] && [[$iterm getMTerm] getName] ni {D}} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                if {[dict exists $feeds $source] || [sequential $source]} {
                    continue
                }
                dict set feeds $source 1
                lappend queue $source
            }
        }
    }

    # Keep the gates whose loads all lie inside the unit
    set changed 1
    while {$changed} {
        set changed 0
        dict for {inst flag} $feeds {
            if {[dict exists $members $inst]} {
                continue
            }
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$iterm getNet] getBTerms]] > 0} {
                    set inside 0
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isOutputSignal] && ![dict exists $members [$load getInst]]} {
                        set inside 0
                        break
                    }
                }
            }
            if {$inside} {
                dict set members $inst 1
                set changed 1
            }
        }
    }
    return [dict keys $members]
}

proc add_guide {name box patterns} {
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set plain [string map {\\ "" [ ( ] )} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $::unit_prefix$pattern $plain]} {
                lappend registers $inst
                break
            }
        }
    }
    if {[llength $registers] == 0} {
        error "guides: no register matches $patterns"
    }
    set members [unit_logic $registers]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "guide %-16s %5d registers and %5d gates in %8.1f %8.1f %8.1f %8.1f" $name [llength $registers] \
        [expr {[llength $members] - [llength $registers]}] $x0 $y0 $x1 $y1]
}

lassign $plan_core core_x0 core_y0 core_x1 core_y1
lassign $plan_spine spine_x0 spine_x1

# Scheduler in the spine at the middle band, where it widens beside the
# two-port pair. The region keeps to the spine's east side, against the
# pair; the spine's west 100 um stay free of it, so the wires out of the
# vid1 channel and the band gaps can turn north and south there instead of
# crossing the scheduler's cells at the channel's mouth.
set scheduler_width 239.4
lassign $plan_channel(tp) tp_x0 tp_y0 tp_x1 tp_y1
add_guide scheduler [list [expr {$plan_tp_x - $halo - $scheduler_width}] [expr {$tp_y0 - 120}] \
                         [expr {$plan_tp_x - $halo}] [expr {$tp_y1 + 120}]] {u_sched.*}

# Head and output buffer in the east strip, facing the link pins
set third [expr {($core_y1 - $core_y0) / 3}]
add_guide head [list [expr {$plan_east_x + $halo}] [expr {$core_y0 + $third}] \
                    [expr {$core_x1 - 15}] [expr {$core_y0 + 2 * $third}]] {u_head.*}

# Video and audio input registers in the west strip at their band
set west_x1 [expr {[lindex $plan_slot(vid0,upper) 0] - $halo}]
foreach band {0 1 2} registers {
    {g_wide(0).u_skid.*}
    {g_wide(1).u_skid.* g_narrow(5).u_skid.* g_narrow(6).u_skid.*}
    {g_wide(2).u_skid.* g_wide(3).u_skid.*}
} {
    lassign $plan_band($band) band_y0 band_y1
    add_guide inputs_band$band [list [expr {$core_x0 + 15}] $band_y0 $west_x1 $band_y1] $registers
}

