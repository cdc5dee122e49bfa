# ============================================================================
# lmx.modes.toml: modes of the base revision's levels at 140 MHz (lmx,
# lmx_fix1) and of lmx_q1k
# ============================================================================
# The grade's clock periods and reset release bound (constraints/grades.mk,
# grade s140) are passed to the functional constraints as mode variables;
# the 160 MHz twin is lmx_s160.modes.toml. make grades checks that these
# figures agree with the grade's everywhere.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lmx_func.sdc"]
vars = { LMX_CLK_PERIOD = "7.142", LMX_ACLK_PERIOD = "14.284", LMX_RST_MAX_DELAY = "3.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/lmx_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run of design.json and design_fix1.json, at 7.142 ns
[power]
workload = "test=workload"
