# ============================================================================
# pins.tcl: Ethernet pins to the east edge, port cells beside them
# ============================================================================

source $::env(ECO_DIR)/common.tcl
load_eco_stage $::env(INPUT_ODB)
set_dont_use $::env(DONT_USE)
set block     [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# Frozen clock tree and logic
# Repairs may size and buffer, but rebuild no logic and swap no pins.
hold_clock_tree
set_opt_config -keep_logic 1

# Edit session on the routed base
# The session takes the fillers out; the repair stage fills again.
follow_edits

# Die, core and pins of the base
proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set die  [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set ports {}
foreach bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    set shape [lindex [$bpin getBoxes] 0]
    lassign [box_microns $shape] x0 y0 x1 y1
    set edge [expr {$x1 >= $die_x1 ? "east" : $x0 <= $die_x0 ? "west" : $y1 >= $die_y1 ? "north" : "south"}]
    lappend ports [format {{"name": "%s", "direction": "%s", "edge": "%s", "layer": "%s", "box": [%s]}} \
        [$bterm getName] [$bterm getIoType] $edge [[$shape getTechLayer] getName] [join [list $x0 $y0 $x1 $y1] ", "]]
}
set facts [open $stage_dir/facts.json w]
puts $facts [format "\{\"die\": \[%s\], \"core\": \[%s\]," [join $die ", "] [join $core ", "]]
puts $facts "\"ports\": \[[join $ports ",\n"]\]\}"
close $facts

# New Ethernet pins
puts [exec python3 $::env(ECO_DIR)/eth_pins.py $stage_dir/facts.json $stage_dir/pins.tcl]
source $stage_dir/pins.tcl

# Port cells beside their new pins
# The cell that each Ethernet port meets first (an input's buffer or hold
# cell, the output's driver) goes to the core edge at its pin's height; the
# longer wire then lies between it and the logic, where repair can buffer it.
lassign $core core_x0 core_y0 core_x1 core_y1
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match eth_* [$bterm getName]]} {
        continue
    }
    lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
    set pin_y [expr {($y0 + $y1) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set x [expr {$core_x1 - [ord::dbu_to_microns [$master getWidth]]}]
        set y [expr {$pin_y - [ord::dbu_to_microns [$master getHeight]] / 2}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "port cells moved: $moved"

# Placement and routes of the moved cells, and their extracted wires
follow_edits -detailed -extract_args -exact

# Slew and load of the longer nets
# The flow holds every net to MAX_TRANSITION (1.5 ns, flow/config.mk) at the
# slow corner, as at placement. On extracted wires only the nets that the
# move made longer break it.
set_max_transition $::env(MAX_TRANSITION) [current_design]
repair_design
follow_edits -detailed -extract_args -exact
check_placement
save_stage $stage_dir
