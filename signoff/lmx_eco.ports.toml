# ============================================================================
# lmx_eco.ports.toml: revised port budgets of the ECO revision's levels
# ============================================================================
# Included by the ECO revision's configurations of both grades (lmx_eco,
# lmx_eco_fix1, lmx_s160_eco, lmx_s160_eco_fix1). The top level's revised
# floorplan moves the MAC and gives the PHY link and the credit returns
# 3.6 ns outside the block, in either grade: the neighbours' budgets are in
# nanoseconds and do not follow this block's clock. The constraints that
# set these delays are eco/lmx_eco_func.sdc; these entries are the budgets
# that the sign-off holds them to.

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
