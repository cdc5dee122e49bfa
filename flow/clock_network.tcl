# ============================================================================
# clock_network.tcl: the clock network of a layout, cell by cell
# ============================================================================
# Walks each clock from its port through buffers, inverters and clock gates
# to the pins that it clocks, and writes one row per cell of the network and
# per clocked pin, with the capacitance of the net that each cell drives.
# flow/clock_power.py adds the power of each cell and sorts the cells into
# the parts of the network. The walk reads the connections of the database
# and the roles of the cells in Liberty; the capacitances come from the
# parasitics that the power was computed with.
#
# Environment: INPUT_ODB (layout), SPEF (its parasitics), LIBS (Liberty, one
# corner), CLOCK_PORTS (the clock ports), REPORT (the table to write).

source $::env(FLOW_DIR)/common.tcl

foreach name {INPUT_ODB SPEF LIBS CLOCK_PORTS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_network: $name is not set"
    }
}
foreach file [concat $::env(INPUT_ODB) $::env(SPEF) $::env(LIBS)] {
    if {![file readable $file]} {
        error "clock_network: cannot read $file"
    }
}

read_corner_views $::env(LIBS)
read_db $::env(INPUT_ODB)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Role of a cell in the network, from its Liberty cell
proc role {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $lib_cell] != 1} {
        error "clock_network: no single Liberty cell for [$master getName]"
    }
    foreach property {is_buffer is_inverter is_clock_gate} value {buffer inverter gate} {
        if {[get_property $lib_cell $property]} {
            return $value
        }
    }
    if {[get_property $lib_cell is_sequential]} {
        return register
    }
    return other
}

proc output_of {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "clock_network: [$inst getName] drives [llength $outputs] nets"
    }
    return [lindex $outputs 0]
}

# Capacitances of a net in fF, pins and wire
proc net_caps {net} {
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
        error "clock_network: no timing net [$net getName]"
    }
    return [list [expr {[$sta_net pin_capacitance $::scene max] * 1e15}] \
                 [expr {[$sta_net wire_capacitance $::scene max] * 1e15}]]
}

# Whether a pin is a clock pin in Liberty
proc clock_pin {inst pin} {
    set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/$pin]
    return [expr {[llength $lib_pin] == 1 && [get_property $lib_pin is_clock]}]
}

set table [open $::env(REPORT) w]
puts $table [join {kind instance cell pin clock gate level parent net pin_cap_ff wire_cap_ff \
                   loads_register loads_gate loads_macro loads_buffer loads_other} \t]

# One net of the network: a row for the cell or port that drives it and one
# for each pin that it clocks, then the walk on through the cells that it
# drives. A load that is neither a buffer or inverter nor the clock pin of a
# gate, register or macro is written as other.
set seen [dict create]
proc walk {net kind name cell pin clock gate level parent} {
    if {[dict exists $::seen [$net getName]]} {
        error "clock_network: [$net getName] is reached twice"
    }
    dict set ::seen [$net getName] 1
    set counts [dict create register 0 gate 0 macro 0 buffer 0 other 0]
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set load_pin [[$iterm getMTerm] getName]
        set role [role $inst]
        if {$role in {gate register macro} && ![clock_pin $inst $load_pin]} {
            set role other
        }
        switch $role {
            buffer - inverter {
                dict incr counts buffer
                lappend next [list [output_of $inst] $role $inst $gate]
            }
            gate {
                dict incr counts gate
                lappend next [list [output_of $inst] gate $inst [$inst getName]]
            }
            default {
                dict incr counts $role
                puts $::table [join [list $role [$inst getName] [[$inst getMaster] getName] $load_pin $clock $gate \
                    [expr {$level + 1}] $name [$net getName] - - 0 0 0 0 0] \t]
            }
        }
    }
    lassign [net_caps $net] pin_cap wire_cap
    puts $::table [join [list $kind $name $cell $pin $clock $gate $level $parent [$net getName] \
        [format %.4f $pin_cap] [format %.4f $wire_cap] {*}[dict values $counts]] \t]
    foreach entry $next {
        lassign $entry output role inst next_gate
        walk [$output getNet] $role [$inst getName] [[$inst getMaster] getName] [[$output getMTerm] getName] \
            $clock $next_gate [expr {$level + 1}] $name
    }
}

foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_network: no clock port $port"
    }
    walk [$bterm getNet] port $port - - $port - 0 -
}
close $table
puts "clock_network: [dict size $seen] clock nets from [llength $::env(CLOCK_PORTS)] ports"

# Every instance of the layout, to match the power table against
set names [open $::env(REPORT).instances w]
foreach inst [$block getInsts] {
    puts $names [$inst getName]
}
close $names
