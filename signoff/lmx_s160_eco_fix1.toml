# ============================================================================
# lmx_s160_eco_fix1.toml: sign-off configuration of lmx_eco_fix1's layout at
# 160 MHz
# ============================================================================
# lmx_eco_fix1's layout (lmx_eco_fix1.toml's), signed off at 160 MHz (clk
# 6.25 ns, aclk 12.5 ns) at the ECO revision's port budgets: its masks are
# the same silicon in either grade. Its design sets the reload check at the
# grade's period (design_fix1_s160.json).

include = ["signoff/lmx_s160.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.base.toml",
           "signoff/lmx_s160_eco.modes.toml",
           "signoff/lmx_eco.ports.toml", "signoff/lmx_eco_fix1.layout.toml"]
design  = "design_fix1_s160.json"
