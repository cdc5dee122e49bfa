# ============================================================================
# lmx.common.toml: sign-off settings shared by every level of lmx
# ============================================================================
# Included by the nine configurations: the eight of the base, four levels in
# each speed grade (lmx, lmx_eco, lmx_fix1, lmx_eco_fix1 at 140 MHz;
# lmx_s160, lmx_s160_eco, lmx_s160_fix1, lmx_s160_eco_fix1 at 160 MHz),
# beside the grade's locked limits, lmx.base.toml, the modes of their grade
# and revision, and their layout; and lmx_q1k, the derivative with deeper
# queues (lmx_q1k.toml). The base's memories and the write data bits that
# its register map leaves unread are in lmx.base.toml.

# clk and aclk share one source and keep a fixed phase; every crossing between
# them is a timed synchronous path with no synchronizer
related_clocks = [["clk", "aclk"]]

# ----------------------------------------------------------------------------
# Test port budgets
# ----------------------------------------------------------------------------
# The scan chains are stitched to functional flip-flops, so the scan ports
# carry live paths in functional mode too. They get the stream ports' budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# In shift mode the tester holds every other data port to the scan ports'
# budget, so no endpoint is left unconstrained.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released by a two-stage lmx_rst_sync in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so rst_n drives every register's reset directly; the tester holds it steady while the chains shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the registers after the floorplan, and the eight chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0 (LMX interface specification, section 3)"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# lmx_seg, line 96: a slot below the bytes left of a payload going out has a
# slot six above it. The count never passes SLOTS (a beat is taken with at
# most 5 bytes left, or none behind a packet end), a full payload leaves the
# count less 6 (at most SLOTS - 6) and a packet end's payload of 5 bytes or
# fewer leaves none, so the else arm of s + 6 < SLOTS is never taken
# (design review, section 9.3).
[[coverage.exclude]]
module = "lmx_seg"
text   = ["end else if (s + 6 < SLOTS) begin"]
reason = "with a payload out the bytes left are at most SLOTS - 6 (the count is at most SLOTS and a full payload takes 6, a packet end's payload all), so every slot below them has s + 6 < SLOTS"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run is named by the modes of each grade, since its name
# carries the grade's period in the 160 MHz design descriptions.
[power]
mode     = "func"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core and take most of an hour on a die of
# this size; a release run of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
