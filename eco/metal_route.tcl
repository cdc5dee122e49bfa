# ============================================================================
# metal_route.tcl: routing session of the metal-only ECO
# ============================================================================
# A scratch session from the DEF that eco/metal_patch.py prepare wrote (the
# start DEF with the patch's connections). It routes only the nets of the
# plan that need new wiring, and holds everything else:
#   - every other signal and clock net is made special, with its wiring
#     turned into special wires of the same shapes, so that the router
#     neither reroutes nor moves it (wire type FIXED and dont_touch do not
#     hold wires in this router);
#   - a net that gains pins keeps its wiring as special wires of its own,
#     while only its anchor pin and its new pins stay connected in this
#     session, so that the new branch joins the anchor and is checked
#     against the held wiring as the same net;
#   - the supply nets are special already.
# The routed nets get global and detailed routing on ECO_ROUTE_LAYERS.
# Global routing leaves out every net that has special wires of its own,
# and the detailed router then routes such a net without guides, straight
# across whatever lies between its pins (a single-port SRAM, on Metal4, in
# the first route of the reload check's patch). So a net that gains a
# branch carries only its anchor vias while global routing runs, and its
# held wiring is made special after it; the session fails if a routed net
# has no guides. The guides keep off the macros, whose footprints the
# global router counts as blocked on these layers; eco/metal_patch.py
# verify fails on any new wire over a macro.
# The router may also rip up the anchor vias and reach the anchor pin by a
# via of its own, which cuts the held wiring off the pin in the patched DEF
# (the minimum area violation on Metal2 of the first route was the held
# pad left without its via, and the net was open). An anchor via that the
# router dropped is put back after the route and judged with the new
# wiring, unless the router's own via stands on its place; verify then
# finds the net's pins joined by its metal, or fails.
# The session fails on any violation left by the router (but for those that
# it reported at an anchor via put back, where the checks of the areas,
# run after it, judge the place again), on a violation of the new wiring
# in the areas around the routed nets' pins, and on a routed net left with
# a pin it did not reach.
# It then drops the held special wires and writes the DEF, from which
# metal_patch.py splice takes the new wiring of the routed nets.
# Environment: ECO_DIR (plan.tcl, unrouted.def; the outputs go there too),
# TECH_LEF, CELL_LEF, MACRO_LEFS, ECO_ROUTE_LAYERS (e.g. Metal2-Metal4);
# ECO_ROUTE_FAULT for the stage's own test alone (see below).

proc eco_fail {message} {
    puts "metal-route: FAIL: $message"
    exit 1
}

set dir $::env(ECO_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $dir/unrouted.def
source $dir/plan.tcl
set block [ord::get_db_block]
lassign [split $::env(ECO_ROUTE_LAYERS) -] bottom_layer top_layer

# The shapes of a net's regular wiring, from the database's own shape
# iterator, as {via VIA X Y} and {box LAYER X0 Y0 X1 Y1} in database units.
# The wiring is removed, but for the vias of the list keep ({VIA X Y} ...),
# which stay regular wiring.
proc take_wiring {net {keep {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength $keep] > 0} {
            eco_fail "net [$net getName]: no wiring, but [llength $keep] anchor vias"
        }
        return [list]
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set shapes [list]
    set regular [list]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[lsearch -exact $keep [list [$via getName] $x $y]] >= 0} {
                lappend regular [list $via $x $y]
                continue
            }
            lappend shapes [list via $via $x $y]
        } else {
            set box [$shape getBox]
            lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    odb::dbWire_destroy $wire
    if {[llength $regular] != [llength $keep]} {
        eco_fail "net [$net getName]: found [llength $regular] of the [llength $keep] anchor vias"
    }
    if {[llength $regular] > 0} {
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach item $regular {
            lassign $item via x y
            $encoder newPath [$via getBottomLayer] ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via
        }
        $encoder end
    }
    return $shapes
}

# Special wires of a net with the shapes that take_wiring gave; returns
# their number
proc hold_shapes {net shapes} {
    if {[llength $shapes] == 0} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        if {[lindex $item 0] eq "via"} {
            lassign $item - via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item - layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
    }
    return [llength $shapes]
}

# ----------------------------------------------------------------------------
# Hold every net that is not routed
# ----------------------------------------------------------------------------
set held_nets 0
set held_shapes 0
set held [list]
set routed [list]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $::eco_plan $name] && [llength [dict get $::eco_plan $name route_pins]] > 0} {
        lappend routed $net
        continue
    }
    incr held_shapes [hold_shapes $net [take_wiring $net]]
    $net setSpecial
    lappend held $net
    incr held_nets
}
puts "metal-route: held $held_nets nets with $held_shapes shapes as special wiring"
foreach name [dict keys $::eco_plan] {
    if {[llength [dict get $::eco_plan $name route_pins]] == 0} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        eco_fail "net $name of the plan is not in unrouted.def"
    }
    if {[lsearch -exact $routed $net] < 0} {
        eco_fail "net $name of the plan is special in unrouted.def, and this session routes signal nets alone"
    }
}

# Routed nets: held wiring of their own, and only the pins to join
set routed_names [list]
set detached 0
set detached_boxes [list]
set pending [dict create]

# The box of an instance pin or a port, in database units
proc term_box {term} {
    set box [$term getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net $routed {
    set name [$net getName]
    lappend routed_names $name
    set entry [dict get $::eco_plan $name]
    set keep [dict create]
    foreach pin [dict get $entry route_pins] {
        dict set keep "[lindex $pin 0]/[lindex $pin 1]" 1
    }
    foreach pin [dict get $entry route_pins] {
        lassign $pin inst_name pin_name
        if {$inst_name eq "PIN"} {
            set term [$block findBTerm $pin_name]
        } else {
            set inst [$block findInst $inst_name]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        }
        if {$term eq "NULL"} {
            eco_fail "net $name: no pin $inst_name/$pin_name in the design"
        }
        if {[$term getNet] ne $net} {
            eco_fail "net $name: pin $inst_name/$pin_name is not on the net in unrouted.def"
        }
    }
    if {[dict get $entry held]} {
        # held after global routing, which leaves out nets with special wires
        dict set pending $name [take_wiring $net [dict get $entry anchor_vias]]
        set shapes [llength [dict get $pending $name]]
        foreach iterm [$net getITerms] {
            set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $keep $key]} {
                lappend detached_boxes [term_box $iterm]
                $iterm disconnect
                incr detached
            }
        }
        foreach bterm [$net getBTerms] {
            if {![dict exists $keep "PIN/[$bterm getName]"]} {
                lappend detached_boxes [term_box $bterm]
                $bterm disconnect
                incr detached
            }
        }
        puts "metal-route: $name: [dict get $entry kind], $shapes shapes held, branch joins [llength [dict get $entry route_pins]] pins"
    } else {
        if {[$net getWire] ne "NULL"} {
            eco_fail "net $name is to be routed whole but has wiring in unrouted.def"
        }
        puts "metal-route: $name: [dict get $entry kind], routed whole over [llength [dict get $entry route_pins]] pins"
    }
}
if {[llength $routed] == 0} {
    eco_fail "the plan has no net to route"
}
puts "metal-route: [llength $routed] nets to route; $detached pins of nets that gain a branch left out of this session"

# ----------------------------------------------------------------------------
# Global route, while the nets that gain a branch carry their anchor vias
# alone; then their wiring is held as special wires
# ----------------------------------------------------------------------------
# ECO_ROUTE_FAULT=hold_before_global_route holds that wiring before global
# routing, as the stage did at first; make eco-route-checks-broken uses it to
# see the guide check fail
set fault [expr {[info exists ::env(ECO_ROUTE_FAULT)] ? $::env(ECO_ROUTE_FAULT) : ""}]
if {$fault ni {"" hold_before_global_route}} {
    eco_fail "unknown ECO_ROUTE_FAULT $fault"
}
if {$fault eq "hold_before_global_route"} {
    puts "metal-route: ECO_ROUTE_FAULT: the held wiring of nets that gain a branch is made special before global routing"
    dict for {name shapes} $pending {
        hold_shapes [$block findNet $name] $shapes
    }
    set pending [dict create]
}
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS) -clock $::env(ECO_ROUTE_LAYERS)
set_net_routing -layers $::env(ECO_ROUTE_LAYERS) [get_nets $routed_names]
global_route -guide_file $dir/route.guide -verbose
set unguided [list]
foreach net $routed {
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    eco_fail "global routing gave no guides to [llength $unguided] routed nets: [lrange $unguided 0 9]"
}
puts "metal-route: global routing gave guides to all [llength $routed] routed nets"
dict for {name shapes} $pending {
    hold_shapes [$block findNet $name] $shapes
}

# ----------------------------------------------------------------------------
# Route, and check
# ----------------------------------------------------------------------------
# Violations listed in a report of the router or of drt::check_drc, each as
# its type and box; a report that is missing or holds other lines can't be
# read, and fails.
proc report_violations {path} {
    if {![file exists $path]} {
        eco_fail "no report $path"
    }
    set file [open $path r]
    set found [list]
    set kind ""
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            continue
        } elseif {[regexp {^\s+bbox = (.*)$} $line -> box]} {
            if {$kind eq ""} {
                close $file
                eco_fail "a box without a violation type in $path"
            }
            lappend found "$kind: $box"
            set kind ""
        } elseif {![regexp {^\s+(srcs|comment)} $line] && [string trim $line] ne ""} {
            close $file
            eco_fail "line not understood in $path: $line"
        }
    }
    close $file
    return $found
}

# A box around a list of boxes, with a margin, in database units
proc around {boxes margin} {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        set x0 [expr {min($x0, [lindex $box 0])}]
        set y0 [expr {min($y0, [lindex $box 1])}]
        set x1 [expr {max($x1, [lindex $box 2])}]
        set y1 [expr {max($y1, [lindex $box 3])}]
    }
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Areas checked: each routed net's pins, 10 um around, and each pin that
# this session leaves out of a net that gains a branch, 1 um around (the
# held wiring of its net still touches it here, which the checks list)
file mkdir $dir/drc
set areas [dict create]
foreach net $routed {
    set boxes [concat [lmap term [$net getITerms] {term_box $term}] [lmap term [$net getBTerms] {term_box $term}]]
    dict set areas [$net getName] [around $boxes 10000]
}
set index 0
foreach box $detached_boxes {
    dict set areas "left_out_[incr index]" [around [list $box] 1000]
}

# Every pair of shapes in each area, as the sign-off checks, before routing
set before [dict create]
dict for {area box} $areas {
    drt::check_drc -output_file $dir/drc/before_$area.rpt -box $box
    foreach item [report_violations $dir/drc/before_$area.rpt] {
        dict set before $item $area
    }
}
puts "metal-route: [dict size $before] violations in the checked areas before routing"

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/route_drc.rpt -no_timing -verbose 1

# Opens, dead ends and rings in the routed nets' wiring as the router left
# it (the held wiring is special here, so an anchor via put back below
# would read as a dead end; eco/metal_patch.py verify judges its joint)
set opens [check_wiring]
puts "metal-route: check_wiring: $opens faults in the routed nets"

# ----------------------------------------------------------------------------
# Anchor vias that the router dropped
# ----------------------------------------------------------------------------
# The router may rip up the anchor vias, which are regular wiring here, and
# reach the anchor pin by a via of its own; the held wiring would then lose
# its joint to the pin. A dropped anchor via is put back in the net's
# wiring, and judged below with the new wiring, unless a cut of the net's
# new wiring lies within the cut layer's spacing of its cut: that via then
# takes the anchor via's place, and its pads overlap the held wiring's
# (eco/metal_patch.py verify finds the net's pins joined by its metal, or
# fails).
proc box_touches {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
          [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

# The shapes of a via placed at (x, y): {LAYER {X0 Y0 X1 Y1} TYPE} each
proc via_shapes {via x y} {
    set shapes [list]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        lappend shapes [list [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] \
                            [$layer getType]]
    }
    return $shapes
}

set restored [list]
set replaced 0
foreach net $routed {
    set name [$net getName]
    set entry [dict get $::eco_plan $name]
    if {![dict get $entry held] || [llength [dict get $entry anchor_vias]] == 0} {
        continue
    }
    set present [dict create]
    set cuts [list]
    if {[$net getWire] ne "NULL"} {
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                dict set present [list [$via getName] $x $y] 1
                foreach via_shape [via_shapes $via $x $y] {
                    if {[lindex $via_shape 2] eq "CUT"} {
                        lappend cuts $via_shape
                    }
                }
            }
        }
    }
    set missing [list]
    foreach item [dict get $entry anchor_vias] {
        if {[dict exists $present $item]} {
            continue
        }
        lassign $item via_name x y
        set via [[[ord::get_db] getTech] findVia $via_name]
        if {$via eq "NULL"} {
            eco_fail "net $name: anchor via $via_name is no via of the technology"
        }
        set taken_by ""
        foreach anchor_shape [via_shapes $via $x $y] {
            lassign $anchor_shape layer box type
            if {$type ne "CUT"} {
                continue
            }
            set space [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
            set grown [list [expr {[lindex $box 0] - $space}] [expr {[lindex $box 1] - $space}] \
                           [expr {[lindex $box 2] + $space}] [expr {[lindex $box 3] + $space}]]
            foreach cut $cuts {
                if {[lindex $cut 0] eq $layer && [box_touches $grown [lindex $cut 1]]} {
                    set taken_by [lindex $cut 1]
                }
            }
        }
        if {$taken_by ne ""} {
            puts "metal-route: $name: the router dropped the anchor via $via_name at ($x $y) for a via of its own\
                  with a cut at ($taken_by); that via takes its place"
            incr replaced
            continue
        }
        lappend missing [list $via $x $y]
    }
    if {[llength $missing] == 0} {
        continue
    }
    set encoder [odb::dbWireEncoder]
    if {[$net getWire] eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append [$net getWire]
    }
    foreach item $missing {
        lassign $item via x y
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        foreach shape [via_shapes $via $x $y] {
            lassign $shape layer box type
            if {$type ne "ROUTING"} {
                continue
            }
            if {![box_touches $box [dict get $areas $name]]} {
                eco_fail "net $name: restored anchor via [$via getName] at ($x $y) lies outside the checked area of the net"
            }
            lappend restored [list $name $layer $box]
        }
        puts "metal-route: $name: the router dropped the anchor via [$via getName] at ($x $y); it is put back"
    }
    $encoder end
}
puts "metal-route: [llength [lsort -unique [lmap item $restored {lindex $item 0}]]] nets with anchor vias put back\
      after the route, $replaced anchor vias in whose place the router put a via of its own"

# A violation of the report, "TYPE: (X0, Y0) - (X1, Y1) on Layer LAYER", at
# a restored anchor via: the router reported it without the via
proc at_restored {item restored} {
    if {![regexp {^[^:]+: \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $item \
              -> x0 y0 x1 y1 layer]} {
        eco_fail "violation not understood: $item"
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
    foreach entry $restored {
        lassign $entry name via_layer shape
        if {$via_layer eq $layer && [box_touches $box $shape]} {
            return 1
        }
    }
    return 0
}

# The router's violations: those that were there before it ran are pairs of
# held shapes and left-out pins of this session; those at a restored anchor
# via were found without it, and the area checks below judge the place
# again; any other is its own
set faults 0
set session 0
set again 0
set own [list]
foreach item [report_violations $dir/route_drc.rpt] {
    if {[dict exists $before $item]} {
        incr session
    } elseif {[at_restored $item $restored]} {
        puts "metal-route: router violation at a restored anchor via, judged again below: $item"
        incr again
    } else {
        lappend own $item
    }
}
puts "metal-route: the router reports [expr {$session + $again + [llength $own]}] violations: [llength $own] of its own wiring, $again at restored anchor vias, $session that the session's held wiring and left-out pins made before it ran"
foreach item $own {
    puts "metal-route: router violation: $item"
}
if {[llength $own] > 0} {
    incr faults
}
if {$opens > 0} {
    incr faults
}

# The new wiring against every shape (as the router checks), and every pair
# of shapes (as the sign-off checks), in each area
dict for {area box} $areas {
    drt::check_drc -output_file $dir/drc/new_$area.rpt -fixed_pairs off -box $box
    set new [report_violations $dir/drc/new_$area.rpt]
    drt::check_drc -output_file $dir/drc/after_$area.rpt -box $box
    set added [list]
    foreach item [report_violations $dir/drc/after_$area.rpt] {
        if {![dict exists $before $item]} {
            lappend added $item
        }
    }
    if {[llength $new] > 0 || [llength $added] > 0} {
        puts "metal-route: $area: [llength $new] violations of the new wiring, [llength $added] new of all shapes: [concat $new $added]"
        incr faults
    }
}
foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        puts "metal-route: [$net getName]: no wiring"
        incr faults
        continue
    }
    puts "metal-route: [$net getName]: [format %.1f [expr {[[$net getWire] getLength] / 1000.0}]] um of new wiring"
}
if {$faults > 0} {
    eco_fail "$faults checks of the routed wiring failed (reports in $dir/drc and $dir/route_drc.rpt)"
}

# The DEF with the routed nets' wiring; the held special wires are dropped,
# since metal_patch.py splice takes the routed nets' wiring alone
foreach net [concat $held $routed] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $dir/routed.def
puts "metal-route: PASS: [llength $routed] nets routed on $::env(ECO_ROUTE_LAYERS), with no violation of the router's own"
