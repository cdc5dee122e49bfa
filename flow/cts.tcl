# ============================================================================
# cts.tcl: clock trees, macro clock taps and timing repair
# ============================================================================
# The register trees are built without the macros. Each macro then gets a
# buffer of its own, fed from higher up the tree that serves its channel, so
# the macros see the clock earlier than the channel's flip-flops: the SRAM
# read gains that time and the hold at the macro inputs loses it. The aclk
# tree is then delayed at its root to the insertion delay of the clk tree.

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(INPUT_ODB)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)

# Clock gates beside their registers
# The placer puts a gate where its enable logic pulls it, and the gated net
# then runs to the registers across whatever lies between. In run r09 the
# gate of a vid1 prefetch entry sat 250 um east of its registers, across the
# scheduler, and the tree's root on that net saw 0.18 ns of slew at the
# typical corner. Each gate moves to the centre of the registers that it
# clocks; the enable is a timed data path and can take the distance.
proc centre_gates {min_loads} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set xs {}
        set ys {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] >= $min_loads} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                              [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
    }
}
centre_gates 1

# Enable buffers
# The enable logic stays where the placer put it, beside the logic that
# shares its terms. Where that is far from the moved gate, a buffer beside
# the enable's driver takes the long wire: on the gated RTL of release 1.3
# the enable of a queue's write gate ran 420 um from an sg13g2_inv_1 with
# two other loads, and its 1.04 ns edge left the path through that inverter
# 0.171 ns of setup slack after routing (build before this change).
set enable_reach 100.0
set enable_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GATE] getNet]
    set driver "NULL"
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {(abs($x - $dx) + abs($y - $dy)) / 1000.0 <= $enable_reach} {
        continue
    }
    insert_buffer \
        -buffer_cell sg13g2_buf_4 \
        -load_pins   [get_pins [$inst getName]/GATE] \
        -location    [list [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]] \
        -buffer_name gate_enable \
        -net_name    gate_enable
    incr enable_buffers
}
puts "cts: $enable_buffers clock gate enables buffered beside their drivers"
detailed_placement

# Macro clock pins off the register trees
# Only A_CLK and B_CLK: the BIST clock pins stay on their tie cells.
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend macros $inst $iterm
            $iterm disconnect
        }
    }
}

# Spare flip-flops off the register trees
# They join a leaf of their clock's ungated tree after it is built (below):
# built with the tree, 33 of 58 had clock buffers of their own, which drew
# 0.218 mW in the workload (make clock-power on a build of commit 2e06358).
# Each keeps the clock port that it was given (flow/spares.py). A spare
# flip-flop with no ungated register of its clock within spare_reach stays on the clock
# net and gets its branch from the tree builder: with the gates of release
# 1.3 few registers are ungated, and a spare flip-flop hung on a leaf
# 200 um away saw a 0.370 ns clock edge at the typical corner (build of the
# gated RTL before this change).
set spare_reach 100.0
set ungated_points [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    if {[llength [[$clock_pin getNet] getBTerms]] > 0} {
        dict lappend ungated_points [[$clock_pin getNet] getName] [$inst getLocation]
    }
}
set spare_flops [dict create]
set spares_on_tree 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set root [$clock_pin getNet]
    if {[llength [$root getBTerms]] == 0} {
        error "cts: [$inst getName] is not on a clock port's net"
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set points {}
    if {[dict exists $ungated_points [$root getName]]} {
        set points [dict get $ungated_points [$root getName]]
    }
    foreach point $points {
        lassign $point px py
        set d [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
        if {$nearest eq "" || $d < $nearest} {
            set nearest $d
        }
    }
    if {$nearest eq "" || $nearest > $spare_reach} {
        incr spares_on_tree
        continue
    }
    dict set spare_flops $inst [$root getName]
    $clock_pin disconnect
}
puts "cts: $spares_on_tree spare flip-flops left to the tree builder, no ungated register within $spare_reach um"

# Register trees
# Eight sinks a cluster keep the kit's fan-out limit of 8 on every clock net.
# A skew limit of 0 builds a balanced tree with no skew spent on data paths,
# and has the timing repair below keep it. The smallest buffer is left out:
# a sg13g2_buf_2 that drove a 250 um branch gave its leaf a 0.16 ns edge at
# the typical corner (run r09). Long clock nets then get buffers of their
# own.
# The leaf buffers are sg13g2_buf_4, and the tree aims at 70 ps at the
# slow corner, where the builder times it; the sign-off holds register clock
# edges to 150 ps at the typical corner, and the clock report every pin of
# the trees. In release 1.0 the 70 ps aim with the builder's own choice of
# leaf driver made 311 of the 327 ungated clk leaf drivers sg13g2_buf_8,
# whose internal power is twice that of a sg13g2_buf_4 and which alone met
# 70 ps at a leaf's load of about 35 fF; the leaf buffers drew 5.6 mW and the
# trunk above them 4.1 mW of the 12.0 mW of clock power in the workload. An
# aim of 100 ps made most leaves sg13g2_buf_4 but also weakened the trunk:
# with the technology LEF's cut resistances two trunk nets gave their loads
# 0.169 and 0.159 ns at the typical corner (first release run of 1.1, commit
# fcd1a43). Naming the leaf buffer keeps the leaves small and the trunk at
# the sharper aim. The registers' own clock-pin power barely moves with the
# edge: every internal power table of the clock pin of the kit's scan
# flip-flops stays within 5% over input slews from 19 to 330 ps at the
# typical corner.
clock_tree_synthesis \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer       sg13g2_buf_4 \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 150 \
    -max_slew                     0.07 \
    -max_skew                     0

# Clock gates between their branches
# A gate whose registers lie in two places gets a branch buffer at each,
# and a gate at the registers' centre then sits beside the larger group and
# drives the other branch alone: an sg13g2_slgcp_1 with a branch 244 um away
# gave that buffer a 0.179 ns edge at the typical corner (build of the gated
# RTL before this change). Each gate moves to the centre of the cells that
# it now drives.
centre_gates 2
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Rising-edge clock arrival at a pin
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin}]] / [llength $pins]}]
}

proc timing_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - ([driver_of $net] ne "NULL")}]
}

proc is_clock_gate {inst} {
    return [string match *gcp* [[$inst getMaster] getName]]
}

# Flip-flop clock pins of a clock, without clock gates and macros
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Register trees delayed at the clock root (lmx_q1k)
# Where CLOCK_ROOT_MEAN is set, buffers go onto the clk port's net at the
# port until the clk registers' mean arrival on placement wires is within
# half a buffer of it. The macro taps below may then branch from the port's
# net above that delay: lmx_q1k's 512-word macros need a lead of 1.30 to
# 1.60 ns over their channels, and on release 1.4's tree the taps arrived
# at 1.23 to 1.43 ns, so such a lead would put the channels' registers over
# the 3.0 ns insertion cap (LMX architecture plan, section 14). lmx leaves
# it empty.
set root_delay_cells {}
if {[info exists ::env(CLOCK_ROOT_MEAN)] && $::env(CLOCK_ROOT_MEAN) ne ""} {
    estimate_parasitics -placement
    set clk_port [$block findBTerm clk]
    set port_box [$clk_port getBBox]
    set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}] \
                            [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]]
    set clk_mean [mean_arrival [register_pins clk]]
    set stage_delay 0.1
    while {$::env(CLOCK_ROOT_MEAN) - $clk_mean > $stage_delay / 2} {
        if {[llength [get_cells -quiet clk_root_delay*]] >= 12} {
            error "cts: 12 root buffers leave the clk registers at $clk_mean ns, short of $::env(CLOCK_ROOT_MEAN) ns"
        }
        insert_buffer \
            -net         [get_nets [[$clk_port getNet] getName]] \
            -buffer_cell sg13g2_buf_8 \
            -location    $port_location \
            -buffer_name clk_root_delay \
            -net_name    clk_root_delay
        estimate_parasitics -placement
        set previous $clk_mean
        set clk_mean [mean_arrival [register_pins clk]]
        set stage_delay [expr {$clk_mean - $previous}]
    }
    set root_delay_cells [get_cells -quiet clk_root_delay*]
    puts [format "cts: %d clk root buffers, clk registers at a mean of %.3f ns" [llength $root_delay_cells] $clk_mean]
    detailed_placement
}

# Channel of a macro
# The clk flip-flops that write the macro's data inputs or take its data
# outputs.
set clk_registers [dict create]
foreach pin [register_pins clk] {
    dict set clk_registers [get_full_name [$pin instance]] $pin
}
proc channel_pins {inst} {
    set cell [get_cells [$inst getName]]
    set linked [concat \
        [get_fanin  -to   [get_pins -of_objects $cell -filter "lib_pin_name =~ *_DIN*"]  -startpoints_only -only_cells] \
        [get_fanout -from [get_pins -of_objects $cell -filter "lib_pin_name =~ *_DOUT*"] -endpoints_only   -only_cells]]
    set pins [dict create]
    foreach register $linked {
        set name [get_full_name $register]
        if {[dict exists $::clk_registers $name]} {
            dict set pins $name [dict get $::clk_registers $name]
        }
    }
    return [dict values $pins]
}

# Ungated clock nets above a clock pin, leaf first
# Nets behind a clock gate are dropped, since the macros are never gated.
proc ungated_nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            lappend nets $net
            break
        }
        set driver_inst [$driver getInst]
        if {[is_clock_gate $driver_inst]} {
            set nets {}
            set net [[$driver_inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_buf_} [[$driver_inst getMaster] getName]]} {
            lappend nets $net
            set net [[$driver_inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $nets
}

# Place of a net's driver
proc driver_point {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro taps
# Each macro, or each group of macros with the same channel (macro groups
# below), hangs on a chain of buffers from beside the driver of an ungated
# tree net above the channel's flip-flops to beside the macros' clock pins,
# on the channel side, with a buffer every tap_reach at most. The tree net
# gains one input pin and no wire, and every stage keeps a sharp edge. The
# feeds tried are those whose arrival, plus the chain's estimated delay,
# comes nearest MACRO_LEAD ahead of the channel's mean arrival. Nets that
# already drive eight pins are passed over, and so are nets driven farther
# than tap_range from the macro where nearer ones serve. The range reaches
# the tree's upper levels from every macro: the vid3 pair, in the core's
# south-east corner, lies 500 um and more from any net early enough, and
# with a range of 700 um its leads stayed at 0.13 to 0.17 ns (run r09).
# MACRO_TAP_RANGE is 2,000 um in lmx; in lmx_q1k it reaches the clock port
# from every macro, so that the port's net above the root delay is always
# among the feeds.
# Buffers are placed at most 350 um apart; chains of sg13g2_buf_16 at that
# spacing are fast enough to reach the vid2 and vid3 pairs from there, and
# each chain is then sized down stage by stage (tap search below).
# MACRO_TAP_REACH is 350 um in lmx. In lmx_q1k, whose south pairs lie
# 2,400 um of chain from the clock port, chains at 300 to 330 um a stage
# took 0.13 to 0.14 ns a stage with edges of 0.04 to 0.06 ns at the slow
# corner on placement wires, and gave those pairs leads of 0.83 to 0.94 ns
# (build of the plan of section 14); fewer, longer stages trade the spare
# edge for delay.
set macro_lead     $::env(MACRO_LEAD)
set lead_tolerance 0.03
set tap_reach      [expr {round($::env(MACRO_TAP_REACH) * 1000)}]
set tap_range      [expr {round($::env(MACRO_TAP_RANGE) * 1000)}]
set tap_stage      0.17
set tap_master     [[ord::get_db] findMaster sg13g2_buf_16]

# Tap paths
# A chain runs on a straight line from its feed to the macros' clock pins.
# Where MACRO_TAP_SPINE is 1 (lmx_q1k), a chain whose straight line would
# cross a macro runs along the spine instead: across to the spine's centre
# line, along it to the level of the macros' pins, and along their channel
# to the pins. The spine and the channels hold no macro, so its buffers stay
# where the chain puts them; on a straight line over the macros of the west
# column, lmx_q1k's legalized chains to the vid2 pair gave 0.16 ns a stage
# against 0.12 ns on free rows (build of the plan of section 14 before
# this change). The spine's centre line lies midway between the west
# column's macros and the east column's single-port macros.
set tap_spine [expr {[info exists ::env(MACRO_TAP_SPINE)] && $::env(MACRO_TAP_SPINE) eq "1"}]
if {$tap_spine} {
    set die_box [$block getDieArea]
    set die_centre [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
    set west_edge {}
    set east_edge {}
    foreach inst [dict keys $macros] {
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < $die_centre} {
            lappend west_edge [$box xMax]
        } elseif {[string match *_1P_* [[$inst getMaster] getName]]} {
            lappend east_edge [$box xMin]
        }
    }
    set spine_x [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2}]
    puts [format "cts: macro taps along the spine at x = %.1f um" [expr {$spine_x / 1000.0}]]
}

proc crosses_macro {x0 y0 x1 y1} {
    set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 10000))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        foreach inst [dict keys $::macros] {
            set box [$inst getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

proc tap_path {feed x y} {
    lassign [driver_point $feed] feed_x feed_y
    if {!$::tap_spine || ![crosses_macro $feed_x $feed_y $x $y]} {
        return [list [list $feed_x $feed_y] [list $x $y]]
    }
    return [list [list $feed_x $feed_y] [list $::spine_x $feed_y] [list $::spine_x $y] [list $x $y]]
}

proc path_length {path} {
    set length 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# Point at a share of a path's length
proc path_point {path share} {
    set left [expr {$share * [path_length $path]}]
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set part [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$left <= $part && $part > 0} {
            return [list [expr {$ax + ($bx - $ax) * $left / double($part)}] [expr {$ay + ($by - $ay) * $left / double($part)}]]
        }
        set left [expr {$left - $part}]
    }
    return [lindex $path end]
}

proc chain_length {feed x y} {
    if {!$::tap_spine} {
        lassign [driver_point $feed] feed_x feed_y
        return [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
    }
    return [path_length [tap_path $feed $x $y]]
}

# Macro clock trunk (lmx_q1k)
# With MACRO_TAP_SPINE, the taps branch from a trunk of their own: a chain
# of sg13g2_buf_16 from the clk port, across the north strip to the spine's
# centre line and down it to the level of the lowest macro clock pin, a
# buffer every trunk_reach. The port's net then drives the register tree's
# root and the trunk's first buffer only, and every macro's tap feeds from
# the trunk net nearest its channel (place_tap), so that a macro sees the
# clock early without a chain of its own from the root: the macros' pins lie
# up to 2,400 um from the port, and chains from the register tree's upper
# nets brought the south pairs' leads to 0.84 to 0.90 ns at most (build of
# the plan of section 14 before this change).
set trunk_reach $tap_reach
set trunk_nets {}
if {$tap_spine} {
    set clk_port [$block findBTerm clk]
    set port_box [$clk_port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {[$port_box yMin] - 5000}]
    set lowest {}
    dict for {inst iterms} $macros {
        foreach iterm $iterms {
            set box [$iterm getBBox]
            lappend lowest [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set trunk_path [list [list $port_x $port_y] [list $spine_x $port_y] [list $spine_x [tcl::mathfunc::min {*}$lowest]]]
    set trunk_stages [expr {1 + int(ceil([path_length $trunk_path] / double($trunk_reach)))}]
    set net [$clk_port getNet]
    for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
        set buffer [odb::dbInst_create $block $tap_master macro_clock_trunk_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block macro_clock_trunk_${stage}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        lassign [path_point $trunk_path [expr {($stage - 1) / double($trunk_stages - 1)}]] x y
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend trunk_nets $net
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: macro clock trunk of %d buffers over %.0f um" $trunk_stages \
        [expr {[path_length $trunk_path] / 1000.0}]]
}

proc chain_stages {feed x y} {
    return [expr {1 + int(ceil([chain_length $feed $x $y] / double($::tap_reach)))}]
}

proc build_chain {name feed extra iterms x y} {
    lassign [driver_point $feed] feed_x feed_y
    set path [tap_path $feed $x $y]
    set stages [expr {[chain_stages $feed $x $y] + $extra}]
    set buffers {}
    set net $feed
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $::block $::tap_master macro_clock_tap_${name}_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block macro_clock_tap_${name}_${stage}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        set share [expr {($stage - 1) / double($stages - 1)}]
        if {$::tap_spine} {
            lassign [path_point $path $share] point_x point_y
            $buffer setLocation [expr {round($point_x)}] [expr {round($point_y)}]
        } else {
            $buffer setLocation [expr {round($feed_x + $share * ($x - $feed_x))}] \
                                [expr {round($feed_y + $share * ($y - $feed_y))}]
        }
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    return $buffers
}

proc destroy_chain {buffers iterms} {
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Leads of the macro clock pins on a chain over their channel's mean arrival
proc pin_leads {iterms mean} {
    return [lmap iterm $iterms {expr {$mean - [clock_arrival [timing_pin $iterm]]}}]
}

proc lead_error {leads} {
    return [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $::macro_lead)}}]]
}

proc macro_leads {entry} {
    lassign $entry buffers iterms channel
    return [pin_leads $iterms [mean_arrival $channel]]
}

# Tap search
# A chain may hold up to tap_extra buffers more than its length needs, which
# fills the gap between two levels of the tree. The feeds and lengths whose
# estimated arrival comes nearest are tried in turn. Each chain is first
# sized by load, from the macro back to the feed: every stage gets the
# smallest buffer that keeps the edge at the pins it drives under
# tap_max_slew. In release 1.0 every stage but the first was a sg13g2_buf_16,
# also where it drove only a short wire as a delay stage, and the 53 tap
# buffers drew 1.5 mW, 13% of the clock power, in the workload. A chain that
# then comes too late is sped up by its slowest stage, one size at a time,
# until its lead reaches the band. Of the chains that keep the slew along
# them under tap_max_slew and bring the lead within tap_band of MACRO_LEAD,
# the one with the least power at the clock's own activity (placement
# estimate, slow corner) is kept; where none does, the one with the lead
# nearest MACRO_LEAD.
set tap_max_slew  0.12
set tap_band      0.02
set tap_tries     60
set tap_extra     3
set tap_masters [lmap name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    [ord::get_db] findMaster $name
}]

proc max_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# Pins that stage index of a chain drives
proc stage_loads {buffers iterms index} {
    if {$index == [llength $buffers] - 1} {
        return [lmap iterm $iterms {timing_pin $iterm}]
    }
    return [list [timing_pin [[lindex $buffers [expr {$index + 1}]] findITerm A]]]
}

proc size_chain {buffers iterms} {
    for {set index [expr {[llength $buffers] - 1}]} {$index >= 0} {incr index -1} {
        set buffer [lindex $buffers $index]
        set loads [stage_loads $buffers $iterms $index]
        foreach master $::tap_masters {
            $buffer swapMaster $master
            estimate_parasitics -placement
            if {[max_slew $loads] <= $::tap_max_slew} {
                break
            }
        }
    }
}

# Lead of a chain against a channel's mean arrival taken once: a larger
# first stage loads the feed by a few fF more, which moves the channel by
# far less than the band.
proc tune_chain {buffers iterms mean} {
    set leads [pin_leads $iterms $mean]
    while {[tcl::mathfunc::min {*}$leads] < $::macro_lead - $::tap_band} {
        set slowest -1
        set worst -1.0
        for {set index 0} {$index < [llength $buffers]} {incr index} {
            if {[[lindex $buffers $index] getMaster] eq [lindex $::tap_masters end]} {
                continue
            }
            set slew [max_slew [stage_loads $buffers $iterms $index]]
            if {$slew > $worst} {
                set worst $slew
                set slowest $index
            }
        }
        if {$slowest < 0} {
            break
        }
        set buffer [lindex $buffers $slowest]
        $buffer swapMaster [lindex $::tap_masters [expr {[lsearch $::tap_masters [$buffer getMaster]] + 1}]]
        estimate_parasitics -placement
        set leads [pin_leads $iterms $mean]
    }
    return $leads
}

proc chain_power {buffers} {
    set total 0.0
    foreach buffer $buffers {
        set total [expr {$total + [lindex [sta::instance_power [get_cells [$buffer getName]] [sta::cmd_scene]] 3]}]
    }
    return $total
}

proc place_tap {members} {
    set iterms {}
    set xs {}
    set ys {}
    foreach inst $members {
        set box [[lindex [dict get $::macros $inst] 0] getBBox]
        set macro_box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        if {([$box yMin] + [$box yMax]) / 2 < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
            lappend ys [expr {[$macro_box yMin] - 5000}]
        } else {
            lappend ys [expr {[$macro_box yMax] + 5000}]
        }
        lappend iterms {*}[dict get $::macros $inst]
    }
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inst [lindex $members 0]
    set channel [channel_pins $inst]
    if {[llength $channel] == 0} {
        error "cts: no channel flip-flops at [$inst getName]"
    }
    set arrivals [dict create]
    if {$::tap_spine} {
        foreach net $::trunk_nets {
            if {[load_count $net] < 8} {
                dict set arrivals $net [clock_arrival [timing_pin [driver_of $net]]]
            }
        }
        set channel_feeds {}
    } else {
        set channel_feeds $channel
    }
    foreach pin $channel_feeds {
        foreach net [ungated_nets_above [sta::sta_to_db_pin $pin]] {
            if {[load_count $net] < 8 && ![dict exists $arrivals $net]} {
                set driver [driver_of $net]
                set arrival [expr {$driver eq "NULL" ? 0.0 : [clock_arrival [timing_pin $driver]]}]
                dict set arrivals $net $arrival
            }
        }
    }
    if {[dict size $arrivals] == 0} {
        error "cts: no ungated clock net above the channel of [$inst getName]"
    }
    set near [dict filter $arrivals script {net arrival} {
        expr {[chain_length $net $pin_x $pin_y] <= $::tap_range}
    }]
    if {[dict size $near] > 2} {
        set arrivals $near
    }
    set aim [expr {[mean_arrival $channel] - $::macro_lead}]
    set ranked {}
    dict for {net arrival} $arrivals {
        set stages [chain_stages $net $pin_x $pin_y]
        for {set extra 0} {$extra <= $::tap_extra} {incr extra} {
            lappend ranked [list $net $extra [expr {abs($arrival + ($stages + $extra) * $::tap_stage - $aim)}]]
        }
    }
    set ranked [lsort -real -index 2 $ranked]
    set name [string map {\\ "" [ _ ] _ . _} [common_prefix [lmap member $members {$member getName}]]]
    set best {}
    set best_score 1e30
    foreach candidate [lrange $ranked 0 [expr {$::tap_tries - 1}]] {
        lassign $candidate feed extra
        set buffers [build_chain $name $feed $extra $iterms $pin_x $pin_y]
        size_chain $buffers $iterms
        set mean [mean_arrival $channel]
        set error [lead_error [tune_chain $buffers $iterms $mean]]
        set chain_pins [concat [lmap buffer $buffers {timing_pin [$buffer findITerm A]}] \
                               [lmap iterm $iterms {timing_pin $iterm}]]
        set slew [max_slew $chain_pins]
        if {$slew > $::tap_max_slew} {
            set score [expr {2.0 + $slew}]
        } elseif {$error <= $::tap_band} {
            set score [chain_power $buffers]
        } else {
            set score [expr {1.0 + $error}]
        }
        if {$score < $best_score} {
            set best_score $score
            set best [list $feed $extra [lmap buffer $buffers {$buffer getMaster}]]
        }
        destroy_chain $buffers $iterms
    }
    lassign $best feed extra masters
    set buffers [build_chain $name $feed $extra $iterms $pin_x $pin_y]
    foreach buffer $buffers master $masters {
        $buffer swapMaster $master
    }
    return [list $buffers $iterms $channel]
}

# Hierarchical name that a group's members share, up to a whole level
proc common_prefix {names} {
    set parts [split [lindex $names 0] .]
    foreach name [lrange $names 1 end] {
        set other [split $name .]
        set length 0
        while {$length < [llength $parts] && [lindex $parts $length] eq [lindex $other $length]} {
            incr length
        }
        set parts [lrange $parts 0 [expr {$length - 1}]]
    }
    return [join $parts .]
}

# Macro groups
# Macros whose channels are the same flip-flops share one chain, which ends
# halfway between their clock pins, and each macro's lead is held to the
# band. The two banks of a single-port queue face each other across their
# channel, 150 um apart, and in release 1.0 each bank had a chain of its
# own: the vid3 pair's two chains ran from the root of the tree side by
# side, with seven sg13g2_buf_16 each. The halves of the two-port queue
# have channels of their own.
set groups [dict create]
dict for {inst iterms} $macros {
    dict lappend groups [lsort [lmap pin [channel_pins $inst] {get_full_name $pin}]] $inst
}

set taps [dict create]
foreach members [dict values $groups] {
    dict set taps $members [place_tap $members]
}

# Taps placed early shift the arrivals that later ones were aimed at, so
# a tap whose lead is more than lead_tolerance off MACRO_LEAD is searched
# again. The extracted chains land up to 0.07 ns either side of their
# estimate, so the tolerance keeps the routed leads inside 0.3 to 0.5 ns.
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    dict for {members entry} $taps {
        if {[lead_error [macro_leads $entry]] > $lead_tolerance} {
            lassign $entry buffers iterms
            destroy_chain $buffers $iterms
            dict set taps $members [place_tap $members]
            estimate_parasitics -placement
        }
    }
}

# Trunk buffers below the last tap serve no macro
while {[llength $trunk_nets] > 0 && [load_count [lindex $trunk_nets end]] == 0} {
    set net [lindex $trunk_nets end]
    set buffer [[driver_of $net] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set trunk_nets [lrange $trunk_nets 0 end-1]
}
if {$tap_spine} {
    puts "cts: [llength $trunk_nets] macro clock trunk buffers feed the taps"
}

# aclk to the insertion delay of clk
# Buffers at the aclk root until its registers' mean arrival is within half
# a buffer of that of the clk registers.
estimate_parasitics -placement
set clk_mean [mean_arrival [register_pins clk]]
set aclk_port [$block findBTerm aclk]
set port_box [$aclk_port getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}] \
                        [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]]
set aclk_mean [mean_arrival [register_pins aclk]]
set stage_delay 0.1
while {$clk_mean - $aclk_mean > $stage_delay / 2} {
    insert_buffer \
        -net         [get_nets [[$aclk_port getNet] getName]] \
        -buffer_cell sg13g2_buf_4 \
        -location    $port_location \
        -buffer_name aclk_delay \
        -net_name    aclk_delay
    estimate_parasitics -placement
    set previous $aclk_mean
    set aclk_mean [mean_arrival [register_pins aclk]]
    set stage_delay [expr {$aclk_mean - $previous}]
}
set delay_cells [get_cells -quiet aclk_delay*]
detailed_placement

# Spare flip-flops onto the nearest leaf of their clock's ungated tree that
# has room under the kit's fan-out limit of 8
# A leaf is the net of an ungated register's clock pin. The distance to a
# leaf is that to its nearest pin, which stands for the wire that the spare
# adds. In release 1.2 it was measured from the leaf's driver; with the
# gates of release 1.3 fewer leaves are ungated, and the nearest leaf
# driver lay up to 330 um from a spare flip-flop, whose clock edge was then
# 0.365 ns at the typical corner (build of the gated RTL before this
# change). Nets higher up the tree are no candidates: on them a spare's
# clock came up to 1.4 ns early, and their added wire made the whole tree
# 0.4 ns later (the next build).
set candidates [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set leaf [$clock_pin getNet]
    set nets [ungated_nets_above $clock_pin]
    if {[lindex $nets 0] ne $leaf || [llength $nets] < 2 || [driver_of $leaf] eq "NULL"} {
        continue
    }
    dict set candidates [$leaf getName] [list $leaf [[lindex $nets end] getName]]
}
dict for {inst root} $spare_flops {
    lassign [$inst getLocation] x y
    set best ""
    dict for {name entry} $candidates {
        lassign $entry net net_root
        if {$net_root ne $root || [load_count $net] >= 8} {
            continue
        }
        set distance ""
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] px py
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
            }
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $root with room for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
}
puts "cts: [dict size $spare_flops] spare flip-flops on leaves of their clocks' ungated trees"

# Clock window at the macros
estimate_parasitics -placement
set window [open $report_dir/macro_clock.rpt w]
puts $window [format "%-48s %8s %8s %8s" "macro" macro channel lead]
dict for {members entry} $taps {
    lassign $entry buffers iterms channel
    set mean [mean_arrival $channel]
    foreach inst $members {
        set pin [timing_pin [lindex [dict get $macros $inst] 0]]
        puts $window [format "%-48s %8.3f %8.3f %8.3f" [$inst getName] [clock_arrival $pin] $mean \
            [expr {$mean - [clock_arrival $pin]}]]
    }
}
puts $window [format "%-48s %8s %8.3f" "clk registers" "" [mean_arrival [register_pins clk]]]
if {[llength $root_delay_cells] > 0} {
    puts $window [format "%-48s %8s %8.3f" "clk root buffers: [llength $root_delay_cells]" "" \
        [mean_arrival [register_pins clk]]]
}
puts $window [format "%-48s %8s %8.3f" "aclk registers, [llength $delay_cells] root buffers" "" \
    [mean_arrival [register_pins aclk]]]
close $window

# Constraints against the built tree, then setup repair
# The macro taps and drivers and the aclk root buffers are kept out of the
# repair's reach. Hold is repaired on the extracted routed layout
# (route.tcl). In run r10 the hold repairs on wire estimates, here (946
# delay cells) and at global route (1,255), put in at least 1,367 of the
# 1,679 cells whose paths meet hold without them at every corner of the
# extracted layout (LMX design specification, section 13.1).
set_dont_touch [concat $delay_cells $root_delay_cells [get_cells macro_clock_*]]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(FLOW_DIR)/phy_margin.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage $report_dir
