# ============================================================================
# floorplan.tcl: outline, macros, pins, scan swap and grid
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set stage_dir $::env(STAGE_DIR)

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Scan swap ahead of the grid
source $::env(FLOW_DIR)/scan_swap.tcl

# Design facts for the plan
# The single-port and two-port masters are the design's own (256-word in
# lmx, 512-word in lmx_q1k), each found by its port kind in the name.
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macro_masters [$master getName] \
            [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    }
}
proc macro_master {kind} {
    set names [lsearch -all -inline -glob [dict keys $::macro_masters] RM_IHPSG13_${kind}_*]
    if {[llength $names] != 1} {
        error "floorplan: [llength $names] macro masters of kind $kind: $names"
    }
    return [lindex $names 0]
}
set single_master [macro_master 1P]
set dual_master   [macro_master 2P]
set single [dict get $macro_masters $single_master]
set dual   [dict get $macro_masters $dual_master]
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [format {{"name": "%s", "direction": "%s"}} [$bterm getName] [$bterm getIoType]]
}
set facts [open $stage_dir/facts.json w]
puts $facts [format "\{\"design\": \"%s\"," $::env(DESIGN)]
puts $facts [format "\"macros\": \{\"single_port\": \{\"width\": %s, \"height\": %s\}," {*}$single]
puts $facts [format "\"two_port\": \{\"width\": %s, \"height\": %s\}\}," {*}$dual]
puts $facts "\"ports\": \[[join $ports ",\n"]\]\}"
close $facts
exec python3 $::env(FLOW_DIR)/floorplan.py $stage_dir/facts.json $stage_dir/plan.tcl $stage_dir/pins.tcl
source $stage_dir/plan.tcl

# Outline and tracks
# Tracks on the cells' own grid: 0.48 um across, 0.42 um up, on Metal1 to Metal5.
initialize_floorplan -die_area $plan_die -core_area $plan_core -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macros by stream
# Each stream's pair is found by its master and by the stream named in its
# hierarchy; the first of the pair by name takes the upper slot.
proc macro_stream {name} {
    set name [string map {\\ ""} $name]
    foreach stream {vid0 vid1 vid2 vid3 eth} {
        if {[string match *${stream}* $name]} {
            return $stream
        }
    }
    if {[regexp {\[([0-4])\]} $name -> index]} {
        return [lindex {vid0 vid1 vid2 vid3 eth} $index]
    }
    error "floorplan: no stream in the name of macro $name"
}

set pairs [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $single_master} {
        dict lappend pairs [macro_stream [$inst getName]] [$inst getName]
    } elseif {$master eq $dual_master} {
        dict lappend pairs tp [$inst getName]
    }
}
foreach stream {vid0 vid1 vid2 vid3 eth tp} {
    set pair [lsort [dict get $pairs $stream]]
    if {[llength $pair] != 2} {
        error "floorplan: stream $stream has [llength $pair] macros"
    }
    foreach name $pair slot {upper lower} {
        lassign $plan_slot($stream,$slot) x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        puts [format "macro %-5s %-5s %-3s at %9.3f %9.3f  %s" $stream $slot $orientation $x $y $name]
    }
}

# Rows clear of the macros
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 20

# Register regions by unit
source $::env(FLOW_DIR)/guides.tcl

# Pins in data-flow order
source $stage_dir/pins.tcl

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

save_stage $stage_dir
