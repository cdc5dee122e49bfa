# ============================================================================
# scan_stitch.tcl: eight scan chains stitched by location
# ============================================================================
# Chains 0 to 6 take the clk flip-flops, cut into seven columns of equal
# count; chain 7 takes the aclk flip-flops alone. Each chain runs down the
# west half of its column and back up the east half, so that both ends lie
# near the scan ports on the north edge.

set block [ord::get_db_block]
set chains 8

# Port behind a clock or reset pin, through clock gates, buffers and inverters
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Flip-flops by clock
set clk_flops {}
set aclk_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq "clk"} {
        lappend clk_flops $inst
    } elseif {$port eq "aclk"} {
        lappend aclk_flops $inst
    } else {
        error "scan stitch: [$inst getName] is clocked from neither clk nor aclk"
    }
}

# Synchronizer stages, which no chain may end on
# A stage is a flip-flop whose reset comes from a port through buffers only
# or whose data input is tied; chains end on neither kind.
proc is_sync_stage {inst} {
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL" && [clock_port $reset] ne ""} {
        return 1
    }
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Order of one column: down the west half, up the east half
proc column_order {flops} {
    set by_x [lsort -real -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up   [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $down $up] {
        lappend order [lindex $entry 0]
    }
    if {[is_sync_stage [lindex $order end]]} {
        set last [expr {[llength $order] - 1}]
        for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
            if {![is_sync_stage [lindex $order $i]]} {
                set keep [lindex $order $i]
                set order [lreplace $order $i $i]
                lappend order $keep
                break
            }
        }
    }
    return $order
}

# Columns of the clk flip-flops
set by_x [lsort -real -index 1 [lmap inst $clk_flops {list $inst {*}[location $inst]}]]
set count [llength $by_x]
set columns [expr {$chains - 1}]
for {set k 0} {$k < $columns} {incr k} {
    set first [expr {$k * $count / $columns}]
    set last  [expr {($k + 1) * $count / $columns - 1}]
    set chain($k) [column_order [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]
}
set chain(7) [column_order $aclk_flops]

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
for {set k 0} {$k < $chains} {incr k} {
    set scan_in  [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $previous
    }
    set index 0
    foreach inst $chain($k) {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${k}_q${index}"]
            $q connect $previous
        }
        incr index
    }

    # The RTL ties the scan outputs low; the tie goes with the old net
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }
    puts [format "scan chain %d: %5d flip-flops, last %s" $k [llength $chain($k)] [[lindex $chain($k) end] getName]]
}
