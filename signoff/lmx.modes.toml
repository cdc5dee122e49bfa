# ============================================================================
# lmx.modes.toml: modes of the base revision's levels (lmx, lmx_fix1)
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lmx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmx_shift.sdc"]
