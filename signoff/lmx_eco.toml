# ============================================================================
# lmx_eco.toml: sign-off configuration of the lmx ECO revision at 140 MHz
# ============================================================================
# The ECO revision, signed off at 140 MHz (clk 7.142 ns, aclk 14.284 ns) at
# its revised port budgets. The same layout is signed off at 160 MHz by
# lmx_s160_eco.toml.

include = ["signoff/lmx.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.base.toml",
           "signoff/lmx_eco.modes.toml",
           "signoff/lmx_eco.ports.toml", "signoff/lmx_eco.layout.toml"]
design  = "design.json"
