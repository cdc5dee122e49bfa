# ============================================================================
# read_views.tcl: one revision's hand-off views, read as the top level reads them
# ============================================================================
# Each session reads one part of the views in the tool that the chip's top
# level reads it with, compares it with the revision's routed DEF or netlist,
# and prints lines 'handoff-read: REVISION: PART: ...' that end in PASS or
# FAIL. A part that cannot run (a missing file, a read that stops) fails.
#
#   VIEWS_PART lef      openroad  abstract and pin order against the routed DEF
#   VIEWS_PART liberty  sta       timing model of each corner against the netlist,
#                                 and its clock-to-output arcs across the corners
#   VIEWS_PART timing   sta       constraints of one mode (VIEWS_MODE) on the
#                                 netlist with each corner's parasitics
#
# Settings: VIEWS_REVISION (the name in the report lines), VIEWS_DIR (the
# hand-off folder), VIEWS_DEF (the routed DEF), VIEWS_WORK (a folder for
# files this script writes), DESIGN, and the kit views TECH_LEF, CELL_LEF,
# MACRO_LEFS, SLOW_LIBS, TYP_LIBS and FAST_LIBS.

set design   $::env(DESIGN)
set revision $::env(VIEWS_REVISION)
set part     $::env(VIEWS_PART)
set views    $::env(VIEWS_DIR)
set label    [expr {$part eq "timing" ? "timing $::env(VIEWS_MODE)" : $part}]
set faults   0

# Corners, their libraries and the parasitics that the hand-off gives each:
# a SPEF a corner, the typical one the nominal extraction and the slow and
# fast ones that extraction at maximum and minimum RC.
set corners  {slow typ fast}
set corner_libs(slow) $::env(SLOW_LIBS)
set corner_libs(typ)  $::env(TYP_LIBS)
set corner_libs(fast) $::env(FAST_LIBS)
set corner_spef(slow) slow
set corner_spef(typ)  typ
set corner_spef(fast) fast

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
proc say {text} {
    puts "handoff-read: $::revision: $::label: $text"
}

proc fault {text} {
    incr ::faults
    say "mismatch: $text"
}

# At most ten lines for one kind of mismatch, then their count
proc faults {what items} {
    foreach item [lrange $items 0 9] {
        fault "$what: $item"
    }
    if {[llength $items] > 10} {
        incr ::faults [expr {[llength $items] - 10}]
        say "mismatch: $what: [expr {[llength $items] - 10}] more"
    }
}

proc finish {} {
    if {$::faults == 0} {
        say PASS
        exit 0
    }
    say "FAIL ($::faults mismatches)"
    exit 1
}

proc view_file {name} {
    set path [file join $::views $name]
    if {![file isfile $path]} {
        error "no $path"
    }
    return $path
}

# Database units in microns, at the resolution of the technology LEF
proc um {value} {
    format %.3f [expr {double($value) / $::dbu_per_micron}]
}

# ----------------------------------------------------------------------------
# Tool messages
# ----------------------------------------------------------------------------
# The messages of a command, printed and returned, with the command's own
# error if it stopped; openroad's go through its logger, sta's through its
# report stream
proc capture {body {error_var ""}} {
    if {$error_var ne ""} {
        upvar 1 $error_var error_text
    }
    set error_text ""
    if {[llength [info commands ::utl::teeStringBegin]]} {
        utl::teeStringBegin
        set code [catch {uplevel 1 $body} result]
        set text [utl::teeStringEnd]
    } else {
        sta::redirect_string_begin
        set code [catch {uplevel 1 $body} result]
        set text [sta::redirect_string_end]
        puts -nonewline $text
    }
    if {$code == 1} {
        if {$error_var eq ""} {
            error $result
        }
        set error_text $result
    }
    return $text
}

# Read a view: it is read clean when the read gives no warning and no error,
# and a read that stops ends the part
proc read_clean {what body} {
    set text [capture [list uplevel 1 $body] stopped]
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Warning|Error)|\[(WARNING|ERROR|CRITICAL)} $line]} {
            lappend lines [string trim $line]
        }
    }
    faults "reading $what" $lines
    if {$stopped ne ""} {
        error "reading $what stopped: $stopped"
    }
}

# ----------------------------------------------------------------------------
# Abstract against the routed DEF (openroad)
# ----------------------------------------------------------------------------
# Shapes as {LAYER x0 y0 x1 y1} in database units, from the die's corner
proc box_key {box dx dy} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    list $name [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
}

proc pin_record {term dx dy pins_method boxes_method} {
    set shapes {}
    foreach pin [$term $pins_method] {
        foreach box [$pin $boxes_method] {
            lappend shapes [box_key $box $dx $dy]
        }
    }
    list [$term getIoType] [$term getSigType] [lsort $shapes]
}

# Grow the bounding box of LAYER in the array named by extent_var
proc extend {extent_var layer x0 y0 x1 y1} {
    upvar 1 $extent_var extent
    if {![info exists extent($layer)]} {
        set extent($layer) [list $x0 $y0 $x1 $y1]
        return
    }
    lassign $extent($layer) a b c d
    set extent($layer) [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
}

# The via's shapes at its place, into the layer extents
proc extend_via {extent_var via x y} {
    upvar 1 $extent_var extent
    foreach box [$via getBoxes] {
        extend extent [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Bounding box, on each layer, of everything the DEF puts there: signal
# wires and their vias, the supply grid, pins, and the placed cells and
# macros on the layers their own LEF views draw on
proc def_layer_extents {block} {
    array set extent {}
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $path_iterator begin $wire
            while {[$path_iterator getNextPath $path]} {
                while {[$path_iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        lassign [$shape getViaXY] x y
                        extend_via extent $via $x $y
                    } else {
                        extend extent [[$shape getTechLayer] getName] \
                            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    extend_via extent $via $x $y
                } else {
                    extend extent [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                extend extent [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![info exists master_layers($name)]} {
            set layers {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] ne "NULL"} {
                            lappend layers [[$box getTechLayer] getName]
                        }
                    }
                }
            }
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            set master_layers($name) [lsort -unique $layers]
        }
        set bbox [$inst getBBox]
        foreach layer $master_layers($name) {
            extend extent $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
        }
    }
    array get extent
}

# Whether the rectangles cover the target: one that holds it, or else their
# union, on the grid of their edges inside the target
proc covered {target rects} {
    lassign $target tx0 ty0 tx1 ty1
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $tx0 && $y0 <= $ty0 && $x1 >= $tx1 && $y1 >= $ty1} {
            return 1
        }
    }
    if {[llength $rects] > 200} {
        error "[llength $rects] obstruction rectangles on one layer, too many to join here"
    }
    set xs [list $tx0 $tx1]
    set ys [list $ty0 $ty1]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        foreach x [list $x0 $x1] { if {$x > $tx0 && $x < $tx1} { lappend xs $x } }
        foreach y [list $y0 $y1] { if {$y > $ty0 && $y < $ty1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

proc check_abstract {} {
    global design
    set lef [view_file $design.lef]
    set def $::env(VIEWS_DEF)
    if {![file isfile $def]} {
        error "no $def"
    }

    # Kit views, then the abstract as a library of its own, then the routed DEF
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach macro_lef $::env(MACRO_LEFS) {
        read_lef $macro_lef
    }
    read_clean $lef { read_lef -library $lef }
    read_clean $def { read_def $def }
    set ::dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        error "$lef has no macro $design"
    }

    # Outline: the macro's class and size against the die
    set die [$block getDieArea]
    set dx [$die xMin]
    set dy [$die yMin]
    lassign [$master getOrigin] origin_x origin_y
    say "abstract: macro $design, class [$master getType], size [um [$master getWidth]] x [um [$master getHeight]] um;\
         DEF die ([um [$die xMin]] [um [$die yMin]]) ([um [$die xMax]] [um [$die yMax]])"
    if {[$master getType] ne "BLOCK"} {
        fault "class [$master getType], not BLOCK"
    }
    if {$origin_x != 0 || $origin_y != 0} {
        fault "origin ([um $origin_x] [um $origin_y]), not (0 0)"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fault "size [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
    }

    # Pins: each DEF pin is a LEF pin with the same direction, use and shapes
    foreach bterm [$block getBTerms] {
        set def_pin([$bterm getName]) [pin_record $bterm $dx $dy getBPins getBoxes]
    }
    foreach mterm [$master getMTerms] {
        set lef_pin([$mterm getName]) [pin_record $mterm 0 0 getMPins getGeometry]
    }
    set missing {}
    set extra {}
    set direction {}
    set use {}
    set shapes {}
    foreach name [lsort [array names def_pin]] {
        if {![info exists lef_pin($name)]} {
            lappend missing $name
            continue
        }
        lassign $def_pin($name) def_direction def_use def_shapes
        lassign $lef_pin($name) lef_direction lef_use lef_shapes
        if {$def_direction ne $lef_direction} {
            lappend direction "$name: DEF $def_direction, LEF $lef_direction"
        }
        if {$def_use ne $lef_use} {
            lappend use "$name: DEF $def_use, LEF $lef_use"
        }
        if {$def_shapes ne $lef_shapes} {
            lappend shapes "$name: DEF [llength $def_shapes] shapes [lrange $def_shapes 0 1],\
                            LEF [llength $lef_shapes] shapes [lrange $lef_shapes 0 1]"
        }
    }
    foreach name [lsort [array names lef_pin]] {
        if {![info exists def_pin($name)]} {
            lappend extra $name
        }
    }
    faults "DEF pin missing from the LEF" $missing
    faults "LEF pin not in the DEF" $extra
    faults "direction" $direction
    faults "use" $use
    faults "shapes" $shapes
    set signal_pins 0
    set pin_layers {}
    foreach name [array names lef_pin] {
        lassign $lef_pin($name) io sig lef_shapes
        if {$sig in {POWER GROUND}} {
            set supply($name) $sig
            say "supply pin $name: $sig, $io, [llength $lef_shapes] shapes on\
                 [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]"
        } else {
            incr signal_pins
            lappend pin_layers {*}[lmap shape $lef_shapes {lindex $shape 0}]
        }
    }
    say "pins: DEF [array size def_pin], LEF [array size lef_pin] ($signal_pins signal pins on\
         [lsort -unique $pin_layers], [array size supply] supply pins)"
    foreach sig {POWER GROUND} {
        if {$sig ni [lmap {name use} [array get supply] {set use}]} {
            fault "the LEF has no $sig pin"
        }
    }

    # Obstructions: on every routing layer that the DEF uses, the LEF's
    # obstructions hold the bounding box of all the DEF's shapes there
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            fault "an obstruction without a layer"
            continue
        }
        lappend obstruction([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    array set extent [def_layer_extents $block]
    set used_routing {}
    set used_cut {}
    foreach layer [[$db getTech] getLayers] {
        set name [$layer getName]
        if {![info exists extent($name)]} {
            continue
        }
        if {[$layer getType] ne "ROUTING"} {
            lappend used_cut $name
            continue
        }
        lappend used_routing $name
        set shifted [lmap value $extent($name) offset [list $dx $dy $dx $dy] {expr {$value - $offset}}]
        set where "([join [lmap value [lrange $shifted 0 1] {um $value}]]) ([join [lmap value [lrange $shifted 2 3] {um $value}]])"
        if {![info exists obstruction($name)]} {
            fault "$name: the DEF has shapes in $where, the LEF no obstruction on it"
        } elseif {![covered $shifted $obstruction($name)]} {
            fault "$name: the DEF has shapes in $where, outside the LEF's [llength $obstruction($name)] obstructions"
        } else {
            say "obstruction $name: [llength $obstruction($name)] rectangle(s) cover the DEF's shapes in $where"
        }
    }
    foreach name [lsort [array names obstruction]] {
        if {$name ni $used_routing} {
            fault "obstruction on $name, which the DEF does not use"
        }
    }
    say "layers the DEF uses: routing $used_routing; cut $used_cut, each between two obstructed routing layers"

    # Pin order: each signal pin once, on its LEF layer, at a point of its LEF shape
    set order_file [view_file $design.pins.txt]
    set listed {}
    set order_faults {}
    set channel [open $order_file]
    set header_seen 0
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {!$header_seen && [lindex $line 0] eq "edge"} {
            set header_seen 1
            continue
        }
        if {[llength $line] != 6 || ![string is integer [lindex $line 1]] || ![string is double [lindex $line 4]]
            || ![string is double [lindex $line 5]]} {
            lappend order_faults "unparsed line: $line"
            continue
        }
        lassign $line edge index name layer x y
        lappend listed $name
        if {![info exists lef_pin($name)]} {
            lappend order_faults "$name is not a LEF pin"
            continue
        }
        set x [expr {round($x * $::dbu_per_micron)}]
        set y [expr {round($y * $::dbu_per_micron)}]
        set on_shape 0
        foreach shape [lindex $lef_pin($name) 2] {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on_shape 1
            }
        }
        if {!$on_shape} {
            lappend order_faults "$name at ([um $x] [um $y]) on $layer is off its LEF shapes"
        }
    }
    close $channel
    foreach name [lsort [array names lef_pin]] {
        set count [llength [lsearch -all -exact $listed $name]]
        if {[lindex $lef_pin($name) 1] in {POWER GROUND}} {
            continue
        }
        if {$count != 1} {
            lappend order_faults "$name listed $count times"
        }
    }
    faults "pin order" $order_faults
    say "pin order: [llength $listed] pins listed"
}

# ----------------------------------------------------------------------------
# Netlist and Liberty ports (sta)
# ----------------------------------------------------------------------------
# {name {direction range}} of a cell's signal ports, range as [msb:lsb] or
# empty for a single bit
proc port_range {port} {
    if {[$port is_bus]} {
        regexp {\[[0-9]+:[0-9]+\]$} [$port bus_name] range
        return $range
    }
    return ""
}

proc netlist_ports {} {
    set ports {}
    set iterator [[[sta::top_instance] cell] port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        dict set ports [get_name $port] [list [get_property $port direction] [port_range $port]]
    }
    $iterator finish
    return $ports
}

proc liberty_ports {cell supply_var} {
    upvar 1 $supply_var supply
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            dict set supply [$port name] [get_property $port direction]
        } else {
            dict set ports [$port name] [list [get_property $port direction] [port_range $port]]
        }
    }
    $iterator finish
    return $ports
}

proc compare_ports {what reference ports} {
    set missing {}
    set extra {}
    set differ {}
    dict for {name reference_port} $reference {
        if {![dict exists $ports $name]} {
            lappend missing $name
        } elseif {[dict get $ports $name] ne $reference_port} {
            lassign $reference_port direction range
            lassign [dict get $ports $name] other_direction other_range
            lappend differ "$name: netlist $direction$range, $what $other_direction$other_range"
        }
    }
    dict for {name port} $ports {
        if {![dict exists $reference $name]} {
            lappend extra $name
        }
    }
    faults "netlist port missing from $what" $missing
    faults "$what port not in the netlist" $extra
    faults "$what port direction or width" $differ
    say "$what against the netlist: [llength $missing] ports missing, [llength $extra] extra,\
         [llength $differ] with another direction or range"
}

proc bit_count {ports} {
    set bits 0
    dict for {name port} $ports {
        if {[regexp {\[([0-9]+):([0-9]+)\]} [lindex $port 1] -> msb lsb]} {
            incr bits [expr {abs($msb - $lsb) + 1}]
        } else {
            incr bits
        }
    }
    return $bits
}

proc liberty_libraries {} {
    set names {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        lappend names [[$iterator next] name]
    }
    $iterator finish
    return $names
}

# Clock-to-output of the models at each corner, as a top level times them:
# the block instantiated once in a wrapper with its ports, each corner's
# model by that corner's library, the clock ports with no slew, and 20 fF on
# every output, the load the block's constraints give its ports
proc check_corner_arcs {ports work} {
    global design corners
    set wrapper [file join $work ${design}_model_top.v]
    set channel [open $wrapper w]
    puts $channel "// Wrapper of one $design timing model, written by read_views.tcl"
    puts $channel "module ${design}_model_top ([join [dict keys $ports] {, }]);"
    dict for {name port} $ports {
        lassign $port direction range
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  $design u_block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_clean $wrapper {
        read_verilog $wrapper
        link_design ${design}_model_top
    }
    set_load 0.020 [all_outputs]
    set worst {}

    # Every clock-to-output arc, from each input pin of the block; the model
    # gives each arc twice, with its early and its late times, and the late
    # ones count here
    foreach pin [get_pins u_block/*] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        foreach edge [get_timing_edges -from $pin] {
            if {[$edge role] ne "Reg Clk to Q"} {
                continue
            }
            set arc_name "[get_name [$edge from_pin]] -> [get_name [$edge to_pin]]"
            foreach arc [$edge timing_arcs] {
                set delays [$edge arc_delays $arc]
                if {[llength $delays] != 2 * [llength $corners]} {
                    error "$arc_name: [llength $delays] delays for [llength $corners] corners"
                }
                foreach corner $corners {min max} $delays {
                    set key [list $arc_name $corner]
                    set late [expr {$max * 1e9}]
                    if {![dict exists $worst $key] || $late > [dict get $worst $key]} {
                        dict set worst $key $late
                    }
                }
            }
        }
    }
    set arcs [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]]
    set order_faults {}
    set examples {}
    foreach corner $corners {
        set times($corner) {}
    }
    foreach arc_name $arcs {
        foreach corner $corners {
            set time($corner) [dict get $worst [list $arc_name $corner]]
            lappend times($corner) $time($corner)
        }
        set values [join [lmap corner $corners {format "%s %.3f" $corner $time($corner)}] ", "]
        if {!($time(fast) < $time(typ) && $time(typ) < $time(slow))} {
            lappend order_faults "$arc_name: $values ns"
        }
        if {[regexp {link_valid|link_data\[0\]|rdata\[0\]|vid0_tready|scan_out\[7\]} $arc_name]} {
            lappend examples "$arc_name: $values ns"
        }
    }
    if {![llength $arcs]} {
        fault "the model has no clock-to-output arc"
        return
    }
    faults "clock-to-output not fast < typical < slow" $order_faults
    say "clock-to-output at 20 fF: [llength $arcs] arcs; [join [lmap corner $corners {
        format "%s %.3f to %.3f ns" $corner [tcl::mathfunc::min {*}$times($corner)] [tcl::mathfunc::max {*}$times($corner)]
    }] {, }]"
    foreach example $examples {
        say "clock-to-output $example"
    }
}

proc check_liberty {} {
    global design corners corner_libs
    set work $::env(VIEWS_WORK)
    define_corners {*}$corners

    # The models, one a corner, each read into a library of its own
    foreach corner $corners {
        set file [view_file $design.$corner.lib]
        set before [liberty_libraries]
        read_clean $file { read_liberty -corner $corner $file }
        set added [lmap name [liberty_libraries] {if {$name in $before} continue; set name}]
        if {[llength $added] != 1} {
            error "$file gave [llength $added] libraries"
        }
        set library($corner) [sta::find_liberty [lindex $added 0]]
        set cell($corner) [$library($corner) find_liberty_cell $design]
        if {$cell($corner) eq "NULL"} {
            error "$file has no cell $design"
        }
        set supply {}
        set ports($corner) [liberty_ports $cell($corner) supply]
        say "$corner model: library [$library($corner) name], cell $design, [dict size $ports($corner)] signal ports\
             ([bit_count $ports($corner)] bits), supply pins [join [dict keys $supply] {, }]"
        if {"power" ni [dict values $supply] || "ground" ni [dict values $supply]} {
            fault "$corner model: no power and ground pin pair"
        }
    }
    set names [lmap corner $corners {$library($corner) name}]
    if {[llength [lsort -unique $names]] != [llength $corners]} {
        fault "the corners' libraries share a name: $names"
    }

    # The models' clock-to-output, before the netlist's module takes the name
    check_corner_arcs $ports(slow) $work

    # The netlist, linked to the kit's cells, and its top ports against each model
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    set netlist [view_file $design.v]
    read_clean $netlist {
        read_verilog $netlist
        link_design $design
    }
    set netlist_ports [netlist_ports]
    say "netlist: module $design, [dict size $netlist_ports] ports ([bit_count $netlist_ports] bits)"
    foreach corner $corners {
        compare_ports "$corner model" $netlist_ports $ports($corner)
    }
}

# ----------------------------------------------------------------------------
# Constraints, netlist and parasitics (sta)
# ----------------------------------------------------------------------------
# Drivers that a corner's SPEF leaves out are allowed only where their net
# reaches no other pin or port: such a net has no wire to extract. The
# report follows the command's scene, whatever SPEF name it is given; this
# sta's set_scene command stops on a missing inner command, so the scene is
# set with sta::set_cmd_scene.
proc check_annotation {corner spef} {
    sta::set_cmd_scene [sta::find_scene $corner]
    set text [capture { report_parasitic_annotation -report_unannotated }]
    set lines [split $text "\n"]
    set partial ""
    set unannotated ""
    set listing ""
    set loaded {}
    set unloaded 0
    foreach line $lines {
        if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
            set partial $count
            set listing partial
        } elseif {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
            set unannotated $count
            set listing whole
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "report_parasitic_annotation names $name, which is no pin"
            }
            # A driver on no net (the open output of a spare cell) has no load
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0 || $net eq "NULL"} {
                set others 0
            } else {
                set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
            }
            if {$listing eq "whole" && $others == 0} {
                incr unloaded
            } else {
                lappend loaded "[get_full_name $pin], net [get_full_name $net] with $others loads"
            }
        } elseif {[string trim $line] ne ""} {
            error "report_parasitic_annotation: unparsed line: $line"
        }
    }
    if {$partial eq "" || $unannotated eq ""} {
        error "report_parasitic_annotation gave no counts"
    }
    faults "$corner corner: SPEF $spef leaves out a driver with loads" $loaded
    say "$corner corner: SPEF $spef: $unannotated drivers unannotated, $unloaded of them with no load\
         (on no net or on a net with no load); $partial partially unannotated"
}

proc check_timing {} {
    global design corners corner_libs corner_spef
    set mode $::env(VIEWS_MODE)

    # Netlist on the kit's cells, each SPEF once, and a scene a corner
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty $lib
        }
    }
    set netlist [view_file $design.v]
    read_clean $netlist {
        read_verilog $netlist
        link_design $design
    }
    # Each scene reads its SPEF under its own name. A scene that shared a
    # parasitics name with another (the typical one with the slow one, in
    # release 1.0) was timed up to 0.074 ns low in setup and 0.009 ns high
    # in hold (make views-gap, release run r10).
    foreach corner $corners {
        set file [view_file $design.$corner_spef($corner).spef]
        read_clean $file { read_spef -name $corner $file }
    }
    foreach corner $corners {
        define_scene $corner -liberty $corner_libs($corner) -spef $corner
    }
    set sdc [view_file $design.$mode.sdc]
    read_clean $sdc { read_sdc $sdc }
    say "read $netlist, [join [lmap corner $corners {format "%s: %s.spef" $corner $corner_spef($corner)}] {, }], $sdc"

    foreach corner $corners {
        check_annotation $corner $corner_spef($corner)
    }

    # Endpoints without a check, and ports without a delay
    set text [capture { check_setup -verbose -unconstrained_endpoints }]
    set unconstrained 0
    if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> count]} {
        set unconstrained $count
    } elseif {[string trim $text] ne ""} {
        error "check_setup: unparsed report: $text"
    }
    if {$unconstrained > 0} {
        fault "$unconstrained unconstrained endpoints"
    }
    set text [capture { check_setup -verbose -no_input_delay -no_output_delay }]
    set open_ports [regexp -all -inline {(?n)^  (\S+)$} $text]
    say "$unconstrained unconstrained endpoints; ports without an input or output delay:\
         [expr {[llength $open_ports] ? [join [lmap {line name} $open_ports {set name}] {, }] : {none}}]"

    # Registers without a clock or on several clocks, loops, generated clocks
    set text [capture { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }]
    set clock_faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> warning]} {
            lappend clock_faults $warning
        } elseif {[string trim $line] ne "" && ![string match "  *" $line]} {
            error "check_setup: unparsed line: $line"
        }
    }
    faults "check_setup" $clock_faults
    say "[llength $clock_faults] warnings on clocks of registers, loops or generated clocks"

    # Worst setup and hold slack of each corner: a top level that times the
    # block with these views must see no miss, so a negative slack fails
    foreach corner $corners {
        set setup [sta::worst_slack -scene $corner -max]
        set hold [sta::worst_slack -scene $corner -min]
        set setup_tns [sta::total_negative_slack -scene $corner -max]
        set hold_tns [sta::total_negative_slack -scene $corner -min]
        say [format "%s corner: worst setup %+.3f ns (TNS %.3f), worst hold %+.3f ns (TNS %.3f)" \
                 $corner $setup $setup_tns $hold $hold_tns]
        foreach check {setup hold} slack [list $setup $hold] min_max {max min} {
            if {$slack < 0.0} {
                set worst ""
                foreach end [find_timing_paths -path_delay $min_max -scene $corner -sort_by_slack] {
                    if {$worst eq "" || [$end slack] < [$worst slack]} {
                        set worst $end
                    }
                }
                fault [format "%s corner: negative %s slack %+.3f ns at %s" $corner $check $slack \
                           [get_full_name [$worst pin]]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Run the part
# ----------------------------------------------------------------------------
set parts {lef check_abstract liberty check_liberty timing check_timing}
if {![dict exists $parts $part]} {
    say "FAIL: no part $part"
    exit 1
}
if {[catch {[dict get $parts $part]} message]} {
    incr faults
    say "cannot run: $message"
}
finish
