# ============================================================================
# lmx_eco_fix1.toml: sign-off configuration of lmx_eco_fix1 at 140 MHz, the ECO
# revision with the reload check made in metal only
# ============================================================================
# lmx_eco_fix1, signed off at 140 MHz (clk 7.142 ns, aclk 14.284 ns) at the
# ECO revision's port budgets. Its design sets the reload check
# (design_fix1.json). The same layout is signed off at 160 MHz by
# lmx_s160_eco_fix1.toml.

include = ["signoff/lmx.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.base.toml",
           "signoff/lmx_eco.modes.toml",
           "signoff/lmx_eco.ports.toml", "signoff/lmx_eco_fix1.layout.toml"]
design  = "design_fix1.json"
