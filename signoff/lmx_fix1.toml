# ============================================================================
# lmx_fix1.toml: sign-off configuration of lmx_fix1 at 140 MHz, the base
# revision with the reload check made in metal only
# ============================================================================
# lmx_fix1, signed off at 140 MHz (clk 7.142 ns, aclk 14.284 ns). Its design
# sets the reload check (design_fix1.json). The same layout is signed off
# at 160 MHz by lmx_s160_fix1.toml.

include = ["signoff/lmx.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.base.toml",
           "signoff/lmx.modes.toml", "signoff/lmx_fix1.layout.toml"]
design  = "design_fix1.json"
