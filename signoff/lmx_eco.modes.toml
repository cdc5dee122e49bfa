# ============================================================================
# lmx_eco.modes.toml: modes and revised port budgets of the ECO revision's
# levels (lmx_eco, lmx_eco_fix1)
# ============================================================================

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
# Revised port budgets
# ----------------------------------------------------------------------------
# The top level's revised floorplan moves the MAC and gives the PHY link and
# the credit returns 3.6 ns outside the block.
[[timing.port]]
name      = ["link*"]
modes     = ["func"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["phy_ready", "crd*"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20
