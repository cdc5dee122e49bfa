# ============================================================================
# handoff_missing_port.sdc: a constraint on a port that lmx does not have
# ============================================================================
# Appended to a copy of the hand-off's functional constraints by
# make handoff-read-broken: the reader must report the unmatched port.
# lmx has four video inputs, vid0 to vid3.

set_input_delay 3.2 -clock [get_clocks {clk}] -max [get_ports {vid4_tvalid}]
