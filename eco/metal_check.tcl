# ============================================================================
# metal_check.tcl: design rules, antennas and pins around a metal-only ECO
# ============================================================================
# Reads one DEF (the start or the final layout of the ECO stage) and the
# list of checks that eco/metal_patch.py verify wrote (checks.txt):
#   area NAME X0 Y0 X1 Y1   drt::check_drc over the box, every pair of
#                           shapes as the sign-off checks
#   net NAME                check_antennas on the net (where it exists)
#   pin NAME INST PIN       a pin that the net must have (CHECK_PINS=1)
# and writes CHECK_OUT/violations.txt (one line a violation: area, type,
# box), CHECK_OUT/antennas.txt (net, violations) and, with CHECK_PINS=1,
# checks each listed net's pins against its connections in the database.
# metal_patch.py drc compares the start's files with the final's.
# Environment: CHECK_DEF, CHECK_LIST, CHECK_OUT, CHECK_PINS, TECH_LEF,
# CELL_LEF, MACRO_LEFS.

proc check_fail {message} {
    puts "metal-check: FAIL: $message"
    exit 1
}

set out $::env(CHECK_OUT)
file mkdir $out
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set areas [list]
set nets [list]
set pins [dict create]
set file [open $::env(CHECK_LIST) r]
while {[gets $file line] >= 0} {
    set words [split [string trim $line] " "]
    switch -- [lindex $words 0] {
        area {
            lappend areas [lindex $words 1] [lrange $words 2 5]
        }
        net {
            lappend nets [lindex $words 1]
        }
        pin {
            dict lappend pins [lindex $words 1] "[lindex $words 2]/[lindex $words 3]"
        }
        "" {
        }
        default {
            close $file
            check_fail "line not understood in $::env(CHECK_LIST): $line"
        }
    }
}
close $file
if {[llength $areas] == 0} {
    check_fail "no area to check in $::env(CHECK_LIST)"
}

# Design rules in each area
set violations [open $out/violations.txt w]
set count 0
foreach {name box} $areas {
    set report $out/drc_$name.rpt
    drt::check_drc -output_file $report -box $box
    if {![file exists $report]} {
        check_fail "drt::check_drc wrote no $report"
    }
    set in [open $report r]
    set kind ""
    while {[gets $in line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            continue
        } elseif {[regexp {^\s+bbox = (.*)$} $line -> where]} {
            puts $violations "$name\t$kind: $where"
            incr count
        } elseif {![regexp {^\s+(srcs|comment)} $line] && [string trim $line] ne ""} {
            close $in
            check_fail "line not understood in $report: $line"
        }
    }
    close $in
}
close $violations
puts "metal-check: [expr {[llength $areas] / 2}] areas, $count violations"

# Antennas of the listed nets, with no diode added
set antennas [open $out/antennas.txt w]
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
        puts $antennas "$name\tabsent"
        continue
    }
    set found [check_antennas -net $name -report_file $out/antenna_$name.rpt]
    if {![string is integer -strict $found]} {
        check_fail "check_antennas -net $name returned '$found'"
    }
    puts $antennas "$name\t$found"
}
close $antennas

# Pins of the listed nets
if {[info exists ::env(CHECK_PINS)] && $::env(CHECK_PINS) eq "1"} {
    set faults 0
    dict for {name expected} $pins {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "metal-check: net $name is missing"
            incr faults
            continue
        }
        set present [list]
        foreach iterm [$net getITerms] {
            lappend present "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend present "PIN/[$bterm getName]"
        }
        if {[lsort $present] ne [lsort $expected]} {
            puts "metal-check: net $name has pins [lsort $present], the patch gives [lsort $expected]"
            incr faults
        }
    }
    if {$faults > 0} {
        check_fail "$faults nets differ from the patch in the database read from $::env(CHECK_DEF)"
    }
    puts "metal-check: [dict size $pins] nets have the pins that the patch gives"
}
