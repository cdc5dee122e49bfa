# ============================================================================
# lmx.toml: sign-off configuration of the lmx block at 140 MHz
# ============================================================================
# The base revision, signed off at 140 MHz (clk 7.142 ns, aclk 14.284 ns)
# against the locked limits of release 1.3. The same layout is signed off
# at 160 MHz by lmx_s160.toml.

include = ["signoff/lmx.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.base.toml",
           "signoff/lmx.modes.toml", "signoff/lmx.layout.toml"]
design  = "design.json"
