# ============================================================================
# handoff_second_clock.sdc: a second clock on the port clk
# ============================================================================
# Appended to a copy of the hand-off's functional constraints by
# make handoff-read-broken: every register on clk then has two clocks, which
# the reader must report.

create_clock -name clk_copy -period 10.0 -add [get_ports {clk}]
