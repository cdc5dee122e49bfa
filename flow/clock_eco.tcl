# ============================================================================
# clock_eco.tcl: the last clock slew and macro lead misses, mended on the
# routed layout
# ============================================================================
# The tree is built and routed before its last figures are known: the clock
# report (flow/clock_report.tcl) reads them on the extracted wires, where a
# wire that runs round the end of a macro row can exceed the slew limit and
# a macro's tap chain can land outside the macro clock window. This stage
# mends those pins, one session a step (STEP):
#
#   slew   typical corner, where the report holds clock slew: each clock
#          input pin over CLOCK_ECO_SLEW_MAX is mended at its driver (see
#          the step below for the order of the edits).
#   lead   slow corner, where the report holds the macro lead: each macro
#          clock port outside its window less CLOCK_ECO_LEAD_MARGIN gets one
#          or two buffers of its tap chain resized.
#   apply  the edits of EDITS on the layout: the new and resized cells are
#          legalized with every other cell locked, the nets whose pins
#          changed are routed again, and fill is laid in the gaps.
#   repair hold and setup on the extracted wires after the last round, with
#          the aims of the routing stage's repair (flow/hold_margin.tcl).
#
# The choosing steps read the timer on the extraction of INPUT_ODB and write
# their edits to EDITS, one a line:
#   resize INSTANCE CELL
#   drive NET X Y                 a buffer after the driver of NET, at X Y
#                                 in microns
#   split DRIVER CELL X Y PIN...  a CELL at X Y, fed like DRIVER, that takes
#                                 the given loads of DRIVER (a copy of it)
#   feed PIN NET X Y              a buffer at X Y on NET that drives PIN
# New buffers are CLOCK_ECO_BUFFER, and a split's copy has its driver's size.
# The Makefile runs the steps in rounds, each on the layout
# of the round before.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_lib.tcl

set step $::env(STEP)
set ::clock_tree_built 1

# Layout and parasitics of one corner, for a choosing session
proc load_corner {corner} {
    read_clock_corner $corner
    read_db $::env(INPUT_ODB)
    read_sdc $::env(SDC_FUNC)
    set_layers
    set_propagated_clock [all_clocks]
    clock_parasitics $corner $::env(EDITS)
}

# Centre of a pin's cell, in microns
proc cell_centre {pin} {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            return $other
        }
    }
    return ""
}

# A cell's size changed in the timer, past any dont_touch mark that the tree
# builder set; the mark is kept
proc resize_cell {cell size} {
    set inst [sta::sta_to_db_inst $cell]
    set mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $size
    $inst setDoNotTouch $mark
}

# Worst slew over a clock buffer's input and the pins that it drives
proc driver_slew {cell} {
    set worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
        if {$pin ne $output} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# First number that names no instance or net yet after a prefix: an earlier
# round of the stage may have used the lower ones
proc free_index {prefix} {
    set block [ord::get_db_block]
    set index 1
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
    }
    return $index
}

# Lexical order of two costs, each a list of figures, the first the most
# significant; figures within 1 ps count as equal
proc cost_before {cost other} {
    foreach figure $cost against $other {
        if {$figure < $against - 0.001} {
            return 1
        }
        if {$figure > $against + 0.001} {
            return 0
        }
    }
    return 0
}

# Signal nets on an instance's pins, supplies apart
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# A macro clock pin's tap chain: the buffers from the macro pin up whose
# nets drive nothing but the next buffer of the chain or the macro's clock
# pins (a two-port macro's chain ends on both its ports)
proc tap_chain {clock_pin} {
    set macro [$clock_pin instance]
    set chain {}
    set pin $clock_pin
    while {1} {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            break
        }
        set cell [$driver instance]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
            break
        }
        set others 0
        foreach load [get_pins -of_objects [get_nets -of_objects $driver]] {
            if {$load ne $driver && $load ne $pin && [$load instance] ne $macro} {
                incr others
            }
        }
        if {$others} {
            break
        }
        lappend chain $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $chain
}

# Macro outlines in microns
proc macro_boxes {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {double($value) / $units}
            }]
        }
    }
    return $boxes
}

# Two points see each other when no macro lies in the rectangle between
# them: a wire between them then needs no detour round a macro row
proc in_sight {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$left < max($x0, $x1) && $right > min($x0, $x1) && $bottom < max($y0, $y1) && $top > min($y0, $y1)} {
            return 0
        }
    }
    return 1
}

# The clock gate, or the clock port, at the head of a pin's branch of the
# tree: the first driver up the tree that is not a buffer
proc branch_head {pin} {
    while {1} {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            return port
        }
        set cell [$driver instance]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

if {$step eq "slew"} {
    # Clock input pins over CLOCK_ECO_SLEW_MAX, worst first, each driver
    # mended once, as the timer reads the pins on the extracted wires:
    #   - a clock gate, whose cell has one size, gets a buffer beside it
    #     that drives its net;
    #   - a tree buffer takes the smallest larger size that brings its input
    #     and its loads within CLOCK_ECO_SLEW, where one does;
    #   - else the pin is fed from a net of its own branch of the tree (the
    #     same clock gate, or none) in sight of it, with a new buffer beside
    #     it: the net whose driver is the latest of those clocked ahead of
    #     the present driver and at most CLOCK_ECO_FEED_WINDOW ahead of the
    #     pin, with room for one more load, within CLOCK_ECO_REACH;
    #   - else, where some of the driver's loads are out of the pin's sight,
    #     a copy of the driver beside it takes the pin and the loads that
    #     the pin sees, so that each drives the wire round one side of a
    #     macro row;
    #   - else the driver takes the size that brings its pins lowest, if
    #     that is within CLOCK_ECO_SLEW_MAX; no edit is made otherwise, and
    #     the stage's clock report fails.
    # A pin fed or split off leaves its driver's other pins to the next
    # round. Resizing can raise the slew ahead of the resized buffer, so the
    # pins are read again after each pass of resizes.
    load_corner typ
    set aim    $::env(CLOCK_ECO_SLEW)
    set most   $::env(CLOCK_ECO_SLEW_MAX)
    set reach  $::env(CLOCK_ECO_REACH)
    set window $::env(CLOCK_ECO_FEED_WINDOW)
    set sizes  $::env(CLOCK_ECO_SIZES)
    set ::macro_boxes [macro_boxes]
    # Tree buffers with their output arrival, load count, place and branch
    set tree {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*" *] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {![sta::is_clock $output]} {
            continue
        }
        set net [get_nets -of_objects $output]
        lappend tree [list $cell [get_full_name $net] [arrival $output] \
            [expr {[llength [get_pins -of_objects $net]] - 1}] [cell_centre $output] \
            [branch_head [get_pins -of_objects $cell -filter "direction == input"]]]
    }
    # The macros' tap chains, which the tree stage marks dont_touch, feed
    # nothing else
    set taps {}
    foreach buffer $tree {
        if {[[sta::sta_to_db_inst [lindex $buffer 0]] isDoNotTouch]} {
            lappend taps [lindex $buffer 1]
        }
    }
    set edits [open $::env(EDITS) w]
    set done {}
    for {set round 1} {$round <= 4} {incr round} {
        set resized 0
        foreach entry [clock_input_slews] {
            lassign $entry pin slew
            if {$slew <= $most} {
                break
            }
            set driver [driver_of $pin]
            if {$driver eq ""} {
                error "clock_eco: no driver for [get_full_name $pin]"
            }
            set name [get_full_name $driver]
            set pin_name [get_full_name $pin]
            if {$name in $done || $pin_name in $done} {
                continue
            }
            set cell [$driver instance]
            set present [get_property $cell ref_name]
            set from [cell_centre $driver]
            set to [cell_centre $pin]
            set sight [in_sight $from $to]
            set note [format "clock_eco: %s slew %.3f ns at typ, driver %s (%s) %.0f um away%s" $pin_name $slew \
                $name $present [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}] \
                [expr {$sight ? "" : " round a macro"}]]
            if {$present ni $sizes} {
                puts $edits [format "drive %s %.2f %.2f" [get_full_name [get_nets -of_objects $driver]] {*}$from]
                puts "$note: a buffer beside the gate"
                lappend done $name
                continue
            }
            set chosen ""
            set best ""
            foreach size [lrange $sizes [expr {[lsearch -exact $sizes $present] + 1}] end] {
                resize_cell $cell $size
                set worst [driver_slew $cell]
                resize_cell $cell $present
                if {$best eq "" || $worst < [lindex $best 1]} {
                    set best [list $size $worst]
                }
                if {$worst <= $aim} {
                    set chosen $size
                    break
                }
            }
            if {$chosen eq "" && $best ne "" && [lindex $best 1] <= $most} {
                set chosen [lindex $best 0]
            }
            if {$chosen ne "" && [lindex $best 1] <= $aim} {
                resize_cell $cell $chosen
                puts $edits "resize [get_full_name $cell] $chosen"
                puts "$note: driver to $chosen, worst slew [format %.3f [driver_slew $cell]] ns"
                lappend done $name
                incr resized
                continue
            }
            set head [branch_head $pin]
            set start [arrival $driver]
            set feed ""
            foreach buffer $tree {
                lassign $buffer other net time loads place branch
                set distance [expr {abs([lindex $to 0] - [lindex $place 0]) + abs([lindex $to 1] - [lindex $place 1])}]
                if {$branch ne $head || $time >= $start || $time < [arrival $pin] - $window || $loads >= 8
                    || $distance > $reach || $net in $taps || ![in_sight $place $to]} {
                    continue
                }
                if {$feed eq "" || $time > [lindex $feed 1]} {
                    set feed [list $net $time $distance]
                }
            }
            if {$feed ne ""} {
                lassign $feed net time distance
                puts $edits [format "feed %s %s %.2f %.2f" $pin_name $net {*}$to]
                puts [format "%s: fed from %s, driven at %.3f ns against %.3f ns, %.0f um away" $note $net $time \
                    $start $distance]
                # The pin's wire leaves the driver's net, whose other pins
                # are read again by the stage's clock report
                lappend done $name
                continue
            }
            set loads [lsearch -all -inline -not -exact [get_pins -of_objects [get_nets -of_objects $driver]] $driver]
            set group [lmap load $loads {expr {[in_sight [cell_centre $load] $to] ? $load : [continue]}}]
            if {[llength $group] < [llength $loads]} {
                set names [lmap load $group {get_full_name $load}]
                puts $edits [format "split %s %s %.2f %.2f %s" [get_full_name $cell] $present {*}$from \
                    [join $names " "]]
                puts [format "%s: a copy of the driver beside it takes %d of its %d loads" $note \
                    [llength $group] [llength $loads]]
                lappend done $name
                continue
            }
            if {$chosen ne ""} {
                resize_cell $cell $chosen
                puts $edits "resize [get_full_name $cell] $chosen"
                puts [format "%s: driver to %s, worst slew %.3f ns" $note $chosen [driver_slew $cell]]
                incr resized
            } else {
                puts "$note: no edit mends it"
            }
            lappend done $name
        }
        if {$resized == 0} {
            break
        }
    }
    close $edits
} elseif {$step eq "lead"} {
    # Macro leads held inside their window less CLOCK_ECO_LEAD_MARGIN at
    # each end. A port outside it gets one or two of its tap chain's
    # buffers resized: every size of every chain buffer, and every pair of
    # such changes, is read by the timer, and the choice kept is the one
    # that leaves the least lead outside the windows of all macro ports
    # (the two ports of a two-port macro share their chain), then the lead
    # nearest CLOCK_ECO_LEAD, then the fewest changes. A choice that
    # raises the slew at a pin of the chain or of the net that feeds it
    # over CLOCK_MAX_SLEW and over its present value is passed over. The
    # ports are read again after each pass, with the changes kept.
    load_corner slow
    set aim      $::env(CLOCK_ECO_LEAD)
    set max_lead $::env(CLOCK_MAX_LEAD)
    set margin   $::env(CLOCK_ECO_LEAD_MARGIN)
    set sizes    $::env(CLOCK_ECO_SIZES)
    set ports {}
    foreach port [macro_clock_ports $::env(CLOCK_MIN_LEAD) $::env(CLOCK_MIN_LEAD_TWO_PORT) $::env(CLOCK_MIN_LEAD_WRITE)] {
        lassign $port clock_pin channel floor
        if {[llength $channel]} {
            lappend ports [list $clock_pin [lindex [spread $channel] 1] [expr {$floor + $margin}] \
                [expr {$max_lead - $margin}]]
        }
    }
    proc outside {ports} {
        set sum 0.0
        foreach port $ports {
            lassign $port clock_pin mean low high
            set lead [expr {$mean - [arrival $clock_pin]}]
            set sum [expr {$sum + max(0.0, $low - $lead) + max(0.0, $lead - $high)}]
        }
        return $sum
    }
    # Pins whose slew a change on these cells can raise: the cells' inputs,
    # the pins that they drive, and the other loads of the nets feeding them
    proc slew_pins {cells} {
        set pins {}
        foreach cell $cells {
            foreach pin [get_pins -of_objects $cell] {
                lappend pins {*}[get_pins -of_objects [get_nets -of_objects $pin]]
            }
        }
        return [lsort -unique [lmap pin $pins {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]]
    }
    set edits [open $::env(EDITS) w]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set changed 0
        foreach port $ports {
            lassign $port clock_pin mean low high
            set lead [expr {$mean - [arrival $clock_pin]}]
            if {$lead >= $low && $lead <= $high} {
                continue
            }
            set chain [tap_chain $clock_pin]
            set singles {}
            foreach cell $chain {
                foreach size $sizes {
                    if {$size ne [get_property $cell ref_name]} {
                        lappend singles [list $cell $size]
                    }
                }
            }
            set choices [lmap single $singles {list $single}]
            for {set i 0} {$i < [llength $singles]} {incr i} {
                for {set j [expr {$i + 1}]} {$j < [llength $singles]} {incr j} {
                    if {[lindex $singles $i 0] ne [lindex $singles $j 0]} {
                        lappend choices [list [lindex $singles $i] [lindex $singles $j]]
                    }
                }
            }
            set watched [slew_pins $chain]
            set before [dict create]
            foreach pin $watched {
                dict set before $pin [get_property $pin slew_max]
            }
            set present_outside [outside $ports]
            set best {}
            foreach choice $choices {
                set undo {}
                foreach change $choice {
                    lassign $change cell size
                    lappend undo [list $cell [get_property $cell ref_name]]
                    resize_cell $cell $size
                }
                set left [outside $ports]
                set new_lead [expr {$mean - [arrival $clock_pin]}]
                set raised 0
                foreach pin $watched {
                    set slew [get_property $pin slew_max]
                    if {$slew > $::env(CLOCK_MAX_SLEW) && $slew > [dict get $before $pin] + 0.001} {
                        set raised 1
                    }
                }
                foreach change [lreverse $undo] {
                    resize_cell {*}$change
                }
                if {$raised} {
                    continue
                }
                set cost [list $left [expr {abs($new_lead - $aim)}] [llength $choice]]
                if {$best eq "" || [cost_before $cost [lindex $best 0]]} {
                    set best [list $cost $choice $new_lead]
                }
            }
            if {$best eq "" || [lindex $best 0 0] >= $present_outside} {
                puts [format "clock_eco: %s lead %.3f ns (%.2f to %.2f): no resize of its tap chain brings it nearer" \
                    [get_full_name $clock_pin] $lead $low $high]
                continue
            }
            lassign $best cost choice new_lead
            set names {}
            foreach change $choice {
                lassign $change cell size
                resize_cell $cell $size
                puts $edits "resize [get_full_name $cell] $size"
                lappend names "[get_full_name $cell] to $size"
            }
            puts [format "clock_eco: %s lead %.3f ns (%.2f to %.2f): %s, lead %.3f ns as timed" \
                [get_full_name $clock_pin] $lead $low $high [join $names ", "] $new_lead]
            incr changed
        }
        if {$changed == 0} {
            break
        }
    }
    close $edits
} elseif {$step eq "apply"} {
    load_stage $::env(INPUT_ODB)
    set stage_dir $::env(STAGE_DIR)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set lines {}
    foreach file $::env(EDITS) {
        set handle [open $file]
        lappend lines {*}[split [string trim [read $handle]] "\n"]
        close $handle
    }
    set lines [lsearch -all -inline -not -exact $lines ""]
    puts "clock_eco: [llength $lines] edits"

    # Every placed cell but the fill is locked, so that only the new and
    # resized ones move
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set changed_nets {}
    set moving {}
    foreach line $lines {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            drive {
                lassign $fields - net_name x y
                set old_net [sta::sta_to_db_net [get_nets $net_name]]
                set inst [insert_buffer -buffer_cell $::env(CLOCK_ECO_BUFFER) -net [get_nets $net_name] \
                    -location [list $x $y] -buffer_name clock_eco_gate -net_name clock_eco_gate]
                set inst [sta::sta_to_db_inst $inst]
                foreach net [signal_nets $inst] {
                    $net setSigType CLOCK
                    lappend changed_nets $net
                }
                lappend changed_nets $old_net
                lappend moving $inst
            }
            split {
                lassign $fields - name size x y
                set source [$block findInst $name]
                if {$source eq "NULL"} {
                    error "clock_eco: no instance $name"
                }
                set input_net [[$source findITerm A] getNet]
                set output_net [[$source findITerm X] getNet]
                set index [free_index clock_eco_split]
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $size] clock_eco_split_$index]
                $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
                set net [odb::dbNet_create $block clock_eco_split_${index}_net]
                $net setSigType CLOCK
                [$inst findITerm A] connect $input_net
                [$inst findITerm X] connect $net
                foreach pin_name [lrange $fields 5 end] {
                    set pin [get_pins $pin_name]
                    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
                    $iterm disconnect
                    $iterm connect $net
                }
                lappend changed_nets $input_net $output_net $net
                lappend moving $inst
            }
            feed {
                lassign $fields - pin_name net_name x y
                set pin [get_pins $pin_name]
                set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
                set old_net [$iterm getNet]
                set feed_net [$block findNet $net_name]
                if {$feed_net eq "NULL"} {
                    error "clock_eco: no net $net_name"
                }
                set index [free_index clock_eco_feed]
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ECO_BUFFER)] clock_eco_feed_$index]
                $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
                set net [odb::dbNet_create $block clock_eco_feed_${index}_net]
                $net setSigType CLOCK
                $iterm disconnect
                $iterm connect $net
                [$inst findITerm A] connect $feed_net
                [$inst findITerm X] connect $net
                lappend changed_nets $old_net $feed_net $net
                lappend moving $inst
            }
            resize {
                lassign $fields - name size
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "clock_eco: no instance $name"
                }
                resize_cell [get_cells $name] $size
                lappend changed_nets {*}[signal_nets $inst]
                lappend moving $inst
            }
            default {
                error "clock_eco: can't read edit '$line'"
            }
        }
    }
    foreach inst $moving {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $moving {
        lassign [$inst getLocation] x y
        puts [format "clock_eco: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    foreach net [lsort -unique $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -bottom_routing_layer Metal2 \
        -top_routing_layer    Metal5 \
        -output_drc           $stage_dir/drc.rpt \
        -verbose              1
    check_antennas -report_file $stage_dir/antenna.rpt
    save_stage $stage_dir
} elseif {$step eq "repair"} {
    # Hold and setup on the extracted wires after the clock edits, with the
    # aims of route.tcl's repair: an edit moves the clock at the registers
    # behind it, and the ports' budgets count from the mean clock arrival
    source $::env(FLOW_DIR)/hold_margin.tcl
    load_repair_stage $::env(INPUT_ODB)
    set stage_dir $::env(STAGE_DIR)
    repair_on_extraction
    check_antennas -report_file $stage_dir/antenna.rpt
    save_stage $stage_dir
} else {
    error "clock_eco: no step $step"
}
