# ============================================================================
# path_table.tcl: worst path of each path group of the plan, slow corner
# ============================================================================
# Reads a final stage's database and its slow-corner SPEF, with the
# functional constraints of the grade in the environment (LMX_CLK_PERIOD and
# the rest, constraints/grades.mk) and, with ECO_SDC set, the ECO revision's
# port budgets over them. Writes one line per group to TABLE: the group, the
# worst slack in ns, its start and end point. A group with no timed path is
# written as such and makes the script stop with an error at the end, since
# a table with a hole is no measurement.

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage $::env(INPUT_ODB)
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
    read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Pin sets, found by query
# ----------------------------------------------------------------------------
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
proc macro_pins {filter} {
    return [get_pins -of_objects $::macros -filter $filter]
}
# Units below the top module's hierarchy (none in lmx, u_core. in lmx_q1k)
set prefix [unit_prefix]
proc register_pins {pattern pin} {
    return [get_pins -quiet -hierarchical $pattern/$pin]
}
proc ports {patterns} {
    return [get_ports $patterns]
}
set prefetch_clocks [register_pins *u_prefetch* CLK]
set sched_clocks    [register_pins ${prefix}u_sched* CLK]
set sched_data      [register_pins ${prefix}u_sched* D]
set head_data       [register_pins ${prefix}u_head* D]
set regs_clocks     [register_pins ${prefix}u_regs* CLK]
set macro_clocks    [concat [macro_pins "lib_pin_name == A_CLK"] [macro_pins "lib_pin_name == B_CLK"]]
set macro_inputs    [macro_pins "direction == input && lib_pin_name !~ *_CLK && lib_pin_name !~ *_DLY"]
set gate_enables    [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "lib_pin_name == GATE"]
set all_registers_d [all_registers -data_pins]

set groups [list \
    "grant loop"                      [concat $prefetch_clocks $sched_clocks] $sched_data \
    "refill to macro inputs"          [all_registers -clock_pins] $macro_inputs \
    "SRAM read to prefetch entry"     $macro_clocks [register_pins *u_prefetch* D] \
    "SRAM read, any endpoint"         $macro_clocks $all_registers_d \
    "head path"                       $prefetch_clocks $head_data \
    "register file to scheduler"      $regs_clocks $sched_data \
    "register file to clk registers"  $regs_clocks [all_registers -clock clk -data_pins] \
    "clock gate enables"              [all_registers -clock_pins] $gate_enables \
    "video inputs"                    [ports {vid*_tvalid vid*_tdata* vid*_tkeep* vid*_tlast vid*_tuser}] $all_registers_d \
    "Ethernet inputs"                 [ports {eth_tvalid eth_tdata* eth_tkeep* eth_tlast eth_tuser}] $all_registers_d \
    "audio inputs"                    [ports {aud*_tvalid aud*_tdata* aud*_tkeep* aud*_tlast}] $all_registers_d \
    "control inputs"                  [ports {ctl_tvalid ctl_tdata* ctl_tkeep* ctl_tlast}] $all_registers_d \
    "crd_inc"                         [ports {crd_inc*}] [concat $all_registers_d $gate_enables] \
    "phy_ready"                       [ports {phy_ready}] [concat $all_registers_d $gate_enables] \
    "AXI4-Lite inputs"                [ports {s_axil_*valid s_axil_*ready s_axil_*addr* s_axil_wdata* s_axil_wstrb*}] [concat $all_registers_d $gate_enables] \
    "stream ready outputs"            [all_registers -clock_pins] [ports {vid*_tready eth_tready aud*_tready ctl_tready}] \
    "link outputs"                    [all_registers -clock_pins] [ports {link_valid link_data*}] \
    "AXI4-Lite outputs"               [all_registers -clock_pins] [ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}] \
    "whole design"                    {} {} ]

set table [open $::env(TABLE) w]
puts $table [format "# %s, clk %s ns, aclk %s ns%s" $::env(INPUT_ODB) $::env(LMX_CLK_PERIOD) $::env(LMX_ACLK_PERIOD) \
    [expr {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne "" ? ", ECO budgets ($::env(ECO_SDC))" : ""}]]
puts $table [format "%-32s %9s  %s" "group" "slack/ns" "start -> end"]
set holes {}
foreach {group from_pins to_pins} $groups {
    if {$from_pins eq "" && $to_pins eq ""} {
        set paths [find_timing_paths -path_delay max -sort_by_slack]
    } else {
        set paths [find_timing_paths -path_delay max -sort_by_slack -from $from_pins -to $to_pins]
    }
    if {[llength $paths] == 0} {
        puts $table [format "%-32s %9s  no timed path" $group "-"]
        lappend holes $group
        continue
    }
    set path [lindex $paths 0]
    puts $table [format "%-32s %9.3f  %s -> %s" $group [expr {[$path slack] * 1e9}] \
        [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
    set name [string map {" " _ "," "" "-" _} $group]
    if {$from_pins eq ""} {
        report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/$name.rpt
    } else {
        report_checks -path_delay max -from $from_pins -to $to_pins -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/$name.rpt
    }
}
close $table
if {[llength $holes] > 0} {
    error "path_table.tcl: no timed path in [join $holes {, }]"
}
