# ============================================================================
# lmx.toml: sign-off configuration of the lmx block
# ============================================================================

include = ["signoff/lmx.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.modes.toml"]
design  = "design.json"

[files]
synth = "build/lmx/1_synth/lmx.v"
def   = "build/lmx/6_final/lmx.def"
gds   = "build/lmx/6_final/lmx.gds"
