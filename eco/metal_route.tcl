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
# The routed nets get global and detailed routing on ECO_ROUTE_LAYERS. The
# session fails on any violation left by the router, and on a routed net
# left with a pin it did not reach. It then drops the held special wires
# and writes the DEF, from which metal_patch.py splice takes the new wiring
# of the routed nets.
# Environment: ECO_DIR (plan.tcl, unrouted.def; the outputs go there too),
# TECH_LEF, CELL_LEF, MACRO_LEFS, ECO_ROUTE_LAYERS (e.g. Metal2-Metal4).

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

# Special wires with the shapes of a net's regular wiring; the wiring itself
# is removed, but for the vias of the list {{VIA X Y} ...}, which stay
# regular wiring. Returns the number of shapes held.
proc hold_wiring {net {keep {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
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
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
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
    return $count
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
    incr held_shapes [hold_wiring $net]
    $net setSpecial
    lappend held $net
    incr held_nets
}
puts "metal-route: held $held_nets nets with $held_shapes shapes as special wiring"

# Routed nets: held wiring of their own, and only the pins to join
set routed_names [list]
set detached 0
set detached_boxes [list]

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
        set shapes [hold_wiring $net [dict get $entry anchor_vias]]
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

# The macros' footprints are closed to the new wires on the ECO's layers.
# Over a macro only Metal5 carries signals (LMX design specification,
# section 10.3), and Metal5 stays as it is; without these obstructions of
# this session alone the global route sent wires across a single-port
# SRAM on Metal4, where the router then left shorts with the macro's own
# Metal4 supply and obstruction shapes. They go again after the route, so
# that the checks see the layout as the DEF gives it.
set tech [[ord::get_db_block] getDataBase]
set tech [$tech getTech]
lassign [split $::env(ECO_ROUTE_LAYERS) -] first_layer last_layer
set closing 0
set closed [list]
set on 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $first_layer} {
        set on 1
    }
    if {$on && [$layer getType] eq "ROUTING"} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK"} {
                continue
            }
            set box [$inst getBBox]
            lappend closed [odb::dbObstruction_create [ord::get_db_block] $layer [$box xMin] [$box yMin] \
                                [$box xMax] [$box yMax]]
            incr closing
        }
    }
    if {[$layer getName] eq $last_layer} {
        set on 0
    }
}
puts "metal-route: $closing macro footprints closed on $::env(ECO_ROUTE_LAYERS) for the new wires"

set_routing_layers -signal $::env(ECO_ROUTE_LAYERS) -clock $::env(ECO_ROUTE_LAYERS)
set_net_routing -layers $::env(ECO_ROUTE_LAYERS) [get_nets $routed_names]
global_route -guide_file $dir/route.guide -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/route_drc.rpt -no_timing -verbose 1
foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
}

# The router's violations: those that were there before it ran are pairs of
# held shapes and left-out pins of this session; any other is its own
set faults 0
set session 0
set own [list]
foreach item [report_violations $dir/route_drc.rpt] {
    if {[dict exists $before $item]} {
        incr session
    } else {
        lappend own $item
    }
}
puts "metal-route: the router reports [expr {$session + [llength $own]}] violations: [llength $own] of its own wiring, $session that the session's held wiring and left-out pins made before it ran"
foreach item $own {
    puts "metal-route: router violation: $item"
}
if {[llength $own] > 0} {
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
set opens [check_wiring]
puts "metal-route: check_wiring: $opens faults in the routed nets"
if {$opens > 0} {
    incr faults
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
