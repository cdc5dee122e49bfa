# ============================================================================
# lmx_s160.toml: sign-off configuration of the lmx block at 160 MHz
# ============================================================================
# The base revision's layout (lmx.toml's), signed off at 160 MHz (clk
# 6.25 ns, aclk 12.5 ns) against the locked limits of the 160 MHz grade.

include = ["signoff/lmx_s160.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.base.toml",
           "signoff/lmx_s160.modes.toml", "signoff/lmx.layout.toml"]
design  = "design_s160.json"
