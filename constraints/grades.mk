# ============================================================================
# grades.mk: speed grades of lmx, their clock periods and derived bounds
# ============================================================================
# One layout per revision serves both grades. The flow closes it at the
# fast grade (s160); the sign-off times each level at both, each
# configuration with its grade's mode variables (signoff/lmx.modes.toml and
# signoff/lmx_s160.modes.toml give the same values). aclk runs at half clk,
# and the reset release is bounded to half a clk cycle.
#
# grade  clk      aclk     rst_n release
# s140   7.142 ns 14.284   3.5
# s160   6.25 ns  12.5     3.1

GRADES            := s140 s160
GRADE             ?= s160

GRADE_CLK_s140    := 7.142
GRADE_ACLK_s140   := 14.284
GRADE_RST_s140    := 3.5

GRADE_CLK_s160    := 6.25
GRADE_ACLK_s160   := 12.5
GRADE_RST_s160    := 3.1

export LMX_CLK_PERIOD    := $(GRADE_CLK_$(GRADE))
export LMX_ACLK_PERIOD   := $(GRADE_ACLK_$(GRADE))
export LMX_RST_MAX_DELAY := $(GRADE_RST_$(GRADE))
