# ============================================================================
# place.tcl: global placement, scan chains, repair, detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(INPUT_ODB)

# Repair to the PHY budgets of the ECO revision
read_sdc $::env(FLOW_DIR)/phy_margin.sdc
set_dont_use $::env(DONT_USE)

# Port nets kept as they are until the port buffers
# The timing-driven placement buffers nets of its own accord. On the netlist
# of release 1.3 it put a buffer between rst_n and the reset synchronizers,
# so the scan stitching no longer saw their first stages as synchronizers
# and ended two chains on them, and the later repairs left two of those
# flip-flops on the port with no port buffer (sign-off of a build of the
# gated RTL: crossings and port_buffers failed). Every port net but the
# clocks' and the supplies' is kept from changes during the global placement, and again after
# buffer_ports, so that each port meets its own buffer only. The scan
# stitching and the trees in between connect to port nets on purpose.
set block [ord::get_db_block]
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
proc keep_port_nets {keep} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [lsearch -exact $::clock_sources [$bterm getName]] < 0
            && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch $keep
        }
    }
}
keep_port_nets 1

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1
keep_port_nets 0

# Scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Shared tie cells at the macro pins
source $::env(FLOW_DIR)/tie_share.tcl

# Balanced buffer tree on the scan-enable net, kept from repair
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# Spare cell groups
# After the scan stitching, so that no spare flip-flop joins a chain, and
# after the tie sharing, which would take over their tie cells. flow/spares.py
# reads the globally placed layout and writes spares.tcl, which creates,
# connects and places the groups (LMX design specification, section 10.7).
# The spare gates, their tie cells and tie nets are kept from every later
# repair and removal. The spare flip-flops are not: a dont_touch flip-flop
# stops the clock tree builder (ODB-0370), and the tree is to reach them.
# The detailed placement after the electrical repair legalizes them.
set spare_def $::env(STAGE_DIR)/spares_in.def
write_def $spare_def
exec python3 $::env(FLOW_DIR)/spares.py $spare_def $::env(STAGE_DIR)/spares.tcl \
    $::env(CELL_LEF) {*}$::env(MACRO_LEFS) >@ stdout
file delete $spare_def
source $::env(STAGE_DIR)/spares.tcl
set spare_gates {}
foreach name $spare_cells {
    if {$name ni $spare_flops} {
        lappend spare_gates $name
    }
}
set_dont_touch [get_cells $spare_gates]
foreach name $spare_tie_nets {
    [[ord::get_db_block] findNet $name] setDoNotTouch 1
}
puts "spares: [llength $spare_cells] cells, [llength $spare_gates] of them kept from optimisation,\
      [llength $spare_flops] flip-flops left to the clock tree, [llength $spare_tie_nets] tie nets kept"

# Port buffers and electrical repair
# The sign-off's electrical check holds every pin to its Liberty limit, 2.5 ns
# at the cells' inputs and 0.595 ns at the macros' inputs; the constraints
# set none of their own. MAX_TRANSITION is the flow's limit on placement
# estimates, with the margin that routing takes: on the netlist of release
# 1.0 the sign-off's extraction at the slow corner gave slews up to 1.64
# times their placement estimates, and 2.5 ns / 1.64 is 1.5 ns. At 0.75 ns,
# half of that, repair buffered nets that met both the kit's limit and setup
# (LMX design specification, section 13.2).
set_max_transition $::env(MAX_TRANSITION) [current_design]
estimate_parasitics -placement
buffer_ports
keep_port_nets 1
repair_design
detailed_placement

# Setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since the grid
# The tie cells made by the tie sharing were left off the supply nets, and
# no later global connection picked them up.
global_connect
save_stage $::env(STAGE_DIR)

# Placed timing at both corners, on the functional budgets
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_corners $::env(STAGE_DIR)/corners
