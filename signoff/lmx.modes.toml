# ============================================================================
# lmx.modes.toml: modes of the base revision's levels (lmx, lmx_fix1)
# ============================================================================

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
