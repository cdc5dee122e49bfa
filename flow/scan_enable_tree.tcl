# ============================================================================
# scan_enable_tree.tcl: balanced buffer tree on the scan-enable net
# ============================================================================
# The scan-enable port reaches the SCE pin of every flip-flop and clock gate,
# 5,429 pins over the whole core. The kit's fan-out limit of 8 needs at least
# 679 buffers next to these pins and 98 above them (777 in 4 levels). Left to
# repair, the net became a tree of up to 20 levels with 1,012 buffers and
# inverters in release 1.0 (LMX design specification, section 13.2), though
# it is constant in the functional mode and timed only in the 25 MHz shift
# mode. The tree below, when it was not kept from repair, came out of the
# placement stage's setup repair with 14 levels.
#
# The tree is built here from the placed loads upwards. The loads are cut
# into groups of eight by halving the longer side of their bounding box, each
# cut at a multiple of eight loads, and a buffer drives each group from the
# group's centre. The buffers are grouped the same way until eight or fewer
# remain on the port. Each buffer is then sized up until every pin that it
# drives sees at most tree_slew at the slow corner on placement estimates,
# with the case analysis of the functional mode lifted. tree_slew is 0.6
# times the flow's transition limit: on the netlist of release 1.0, the
# sign-off's extraction at the slow corner gave slews at most 1.64 times
# their placement estimates, so the routed tree stays within the limit
# without repair. The tree's nets and buffers are then kept from repair.
#
# The reset nets are left to repair: on them it adds buffers on the long
# upper levels to keep coupling noise off the reset pins (RSZ-9970), and a
# tree built here and kept from repair lost that protection (section 13.2).

set block      [ord::get_db_block]
set tree_loads 8
set tree_slew  [expr {0.6 * $::env(MAX_TRANSITION)}]
set tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "scan_enable_tree: [$inst getName] has no output"
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads behind a net, through the buffers and inverters that timing-driven
# placement may have put on it, which are collected to be taken out. A load
# behind an odd number of inverters stops the stage.
proc collect_loads {net inverted loads_name cells_name} {
    upvar 1 $loads_name loads $cells_name cells
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
            lappend cells $inst
            collect_loads [[output_iterm $inst] getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}] loads cells
            continue
        }
        if {$inverted} {
            error "scan_enable_tree: [$inst getName]/[[$iterm getMTerm] getName] lies behind an odd number of inverters"
        }
        lappend loads $iterm
    }
}

# Groups of at most tree_loads entries {iterm x y}, cut at multiples of
# tree_loads along the longer side of their bounding box
proc tree_groups {entries} {
    set count [llength $entries]
    if {$count <= $::tree_loads} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
    set groups [expr {($count + $::tree_loads - 1) / $::tree_loads}]
    set cut [expr {$::tree_loads * (($groups + 1) / 2)}]
    return [concat [tree_groups [lrange $sorted 0 [expr {$cut - 1}]]] [tree_groups [lrange $sorted $cut end]]]
}

# The old buffers out, every load on the port's net
set root [[$block findBTerm scan_en] getNet]
set loads {}
set old_cells {}
collect_loads $root 0 loads old_cells
foreach iterm $loads {
    $iterm disconnect
}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $root && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# Levels from the loads up
set master [[ord::get_db] findMaster [lindex $tree_sizes 0]]
set entries [lmap iterm $loads {list $iterm {*}[iterm_location $iterm]}]
set tree_buffers {}
set level 0
while {[llength $entries] > $tree_loads} {
    incr level
    set next {}
    set index 0
    foreach group [tree_groups $entries] {
        set buffer [odb::dbInst_create $block $master scan_enable_tree_${level}_$index]
        set net [odb::dbNet_create $block scan_enable_tree_${level}_${index}_net]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry iterm x y
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree_buffers $buffer
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    set entries $next
}
foreach entry $entries {
    [lindex $entry 0] connect $root
}

# Sizes, on placement estimates at the slow corner, in the shift mode's
# terms: the functional mode holds scan_en at 0, which leaves the tree
# untimed
unset_case_analysis [get_ports scan_en]
for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach buffer $tree_buffers {
        set slew 0.0
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        set size [lsearch $tree_sizes [[$buffer getMaster] getName]]
        if {$slew > $tree_slew && $size < [llength $tree_sizes] - 1} {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $tree_sizes [expr {$size + 1}]]]
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}
if {$changed > 0} {
    error "scan_enable_tree: $changed buffers still drive slews over $tree_slew ns at the largest size"
}
set_case_analysis 0 [get_ports scan_en]

# Kept from repair
set sizes [dict create]
$root setDoNotTouch 1
foreach buffer $tree_buffers {
    dict incr sizes [[$buffer getMaster] getName]
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    $buffer setDoNotTouch 1
}
puts "scan enable tree: [llength $loads] loads, [llength $old_cells] buffers and inverters taken out,\
      [llength $tree_buffers] buffers in $level levels after $pass sizing passes: $sizes"
