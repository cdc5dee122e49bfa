# ============================================================================
# synth.tcl: gatesyn synthesis of lmx at the slow corner
# ============================================================================
# Words: output folder, then NAME=VALUE settings (see tools/tools.mk).

set out_dir [lindex $argv 0]
foreach word [lrange $argv 1 end] {
    regexp {^([A-Z_]+)=(.*)$} $word -> key value
    set setting($key) $value
}

# Libraries, cells first for the time unit, macros last
foreach lib $setting(LIBS) {
    read_liberty $lib
}
read_lef -tech $setting(TECH_LEF)
read_lef $setting(CELL_LEF)
foreach lef $setting(MACRO_LEFS) {
    read_lef $lef
}

# Cells that must not appear
set_dont_use -quiet $setting(DONT_USE)

set_thread_count $setting(THREADS)

# Registers as written
# Kept registers let the rtl equivalence check pair every flip-flop of the
# source, including constant and equal ones the optimiser would merge.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set parameters {}
foreach parameter $setting(PARAMETERS) {
    lappend parameters -parameter $parameter
}
# Defines select a function that the RTL holds behind a switch (DEFINES,
# optional: the fixed levels set the reload check)
set defines {}
if {[info exists setting(DEFINES)]} {
    foreach define $setting(DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $setting(TOP) {*}$parameters {*}$defines {*}$setting(RTL)
read_sdc -read_dir $setting(SDC_DIR) $setting(SDC)

synthesize -effort medium -stages $out_dir/stages
report_results                  > $out_dir/results.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_estimate                 > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/checks.rpt
write_netlist -flat $out_dir/$setting(TOP).v
