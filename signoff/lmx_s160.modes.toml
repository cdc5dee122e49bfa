# ============================================================================
# lmx_s160.modes.toml: modes of the base revision's levels at 160 MHz
# (lmx_s160, lmx_s160_fix1)
# ============================================================================
# The grade's clock periods and reset release bound (constraints/grades.mk,
# grade s160) are passed to the functional constraints as mode variables;
# the 140 MHz twin is lmx.modes.toml. make grades checks that these figures
# agree with the grade's everywhere.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lmx_func.sdc"]
vars = { LMX_CLK_PERIOD = "6.25", LMX_ACLK_PERIOD = "12.5", LMX_RST_MAX_DELAY = "3.1" }

[[mode]]
name = "shift"
sdc  = ["constraints/lmx_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run of design_s160.json and design_fix1_s160.json, at 6.25 ns:
# its plusargs carry the period, so its name does too
[power]
workload = "test=workload,period_ns=6.25"
