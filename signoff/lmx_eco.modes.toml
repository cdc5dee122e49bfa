# ============================================================================
# lmx_eco.modes.toml: modes of the ECO revision's levels at 140 MHz (lmx_eco,
# lmx_eco_fix1)
# ============================================================================
# The grade's clock periods and reset release bound (constraints/grades.mk,
# grade s140) are passed to the functional constraints as mode variables;
# the 160 MHz twin is lmx_s160_eco.modes.toml. The revision's port budgets
# are the same in both grades (lmx_eco.ports.toml).

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The revision's budgets of the PHY and credit ports are read over the base
# constraints of the functional mode.
[[mode]]
name = "func"
sdc  = ["constraints/lmx_func.sdc", "eco/lmx_eco_func.sdc"]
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
