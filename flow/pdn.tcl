# ============================================================================
# pdn.tcl: Metal1 rails, TopMetal1 straps, Metal5 over the macros
# ============================================================================
# The rails reach the TopMetal1 straps, which are the block's supply pins,
# through via stacks. Metal5 straps cross each macro's Metal4 supply pins
# and join TopMetal1. Between the macros Metal5 is left to signals, since
# straps parallel to the rails would block the rails' via stacks. TopMetal2
# stays empty.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Each rail reaches a strap through a via stack as wide as the strap, at
# every row, so a strap's width is lost to vertical routing on Metal2 and
# Metal4 all down the core. At 4 um the gcells under the straps kept a third
# of their vertical tracks and held the last crowded edges of the global
# route in the spine (run r09). At 2.4 um the loss is 40% smaller; at 2 um
# the macro grid's Metal5 straps found no room for a TopVia1 where they
# cross, and the macros were cut off the grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.40 -pitch 60.00 -spacing 27.60 -offset 14.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# Metal5 at 25.2 um per net puts at least one strap of each net on the
# 38.8 um VDD! and 73.3 um VDDARRAY! spans of every macro, of the 256-word
# macros of lmx and of the 512-word ones of lmx_q1k alike. The grid takes
# the design's own macro masters (floorplan.tcl), single-port first.
define_pdn_grid -macro -name sram -voltage_domains CORE -halo {2 2 2 2} \
    -cells [list $single_master $dual_master]
add_pdn_stripe  -grid sram -layer Metal5 -width 1.80 -pitch 25.20 -spacing 10.80 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
