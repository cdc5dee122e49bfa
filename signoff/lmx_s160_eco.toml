# ============================================================================
# lmx_s160_eco.toml: sign-off configuration of the lmx ECO revision at 160 MHz
# ============================================================================
# The ECO revision's layout (lmx_eco.toml's), signed off at 160 MHz (clk
# 6.25 ns, aclk 12.5 ns) at its revised port budgets, which do not change
# with the grade.

include = ["signoff/lmx_s160.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.base.toml",
           "signoff/lmx_s160_eco.modes.toml",
           "signoff/lmx_eco.ports.toml", "signoff/lmx_eco.layout.toml"]
design  = "design_s160.json"
