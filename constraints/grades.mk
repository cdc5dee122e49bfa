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
#
# make grades (tests/grades.py) checks that these figures agree with the
# locked limits, the mode variables, the design descriptions' clocks and
# the bench runs' periods of each grade's configurations.

GRADES            := s140 s160
# The flow closes lmx at the 160 MHz grade; lmx_q1k has the 140 MHz grade
# alone (LMX architecture plan, section 14: a read of its 512-word macros
# would need a second cycle at 6.25 ns)
FLOW_GRADE_lmx     := s160
FLOW_GRADE_lmx_q1k := s140
GRADE             ?= $(FLOW_GRADE_$(DESIGN))
ifeq ($(DESIGN)$(GRADE),lmx_q1ks160)
$(error lmx_q1k has no 160 MHz grade)
endif

GRADE_CLK_s140    := 7.142
GRADE_ACLK_s140   := 14.284
GRADE_RST_s140    := 3.5

GRADE_CLK_s160    := 6.25
GRADE_ACLK_s160   := 12.5
GRADE_RST_s160    := 3.1

# The periods come from the grade alone: a period given on make's command
# line would time one grade's name at another's figures. (A value in the
# environment, such as a parent make's, is replaced below.)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not a speed grade; the grades are $(GRADES))
endif
ifneq ($(filter command line override,$(origin LMX_CLK_PERIOD) $(origin LMX_ACLK_PERIOD) $(origin LMX_RST_MAX_DELAY)),)
$(error set GRADE, not LMX_CLK_PERIOD, LMX_ACLK_PERIOD or LMX_RST_MAX_DELAY)
endif

export LMX_CLK_PERIOD    := $(GRADE_CLK_$(GRADE))
export LMX_ACLK_PERIOD   := $(GRADE_ACLK_$(GRADE))
export LMX_RST_MAX_DELAY := $(GRADE_RST_$(GRADE))

# The settings of every flow stage that reads the functional constraints,
# so that the stage redoes when the grade changes
GRADE_SETTINGS     = GRADE=$(GRADE) LMX_CLK_PERIOD=$(LMX_CLK_PERIOD) LMX_ACLK_PERIOD=$(LMX_ACLK_PERIOD) \
                     LMX_RST_MAX_DELAY=$(LMX_RST_MAX_DELAY)

# A session that reads the functional constraints at another grade than
# the flow's, such as the hand-off views of each grade: $(1) grade
grade_env          = LMX_CLK_PERIOD=$(GRADE_CLK_$(1)) LMX_ACLK_PERIOD=$(GRADE_ACLK_$(1)) \
                     LMX_RST_MAX_DELAY=$(GRADE_RST_$(1))

# ----------------------------------------------------------------------------
# Levels of each grade
# ----------------------------------------------------------------------------
# Every level's layout is signed off in both grades, each by its own
# configuration, design descriptions and hand-off folder. A level's name in
# a grade is the grade's name and the level's suffix: empty for the base,
# _eco, _fix1 and _eco_fix1 (lmx_eco at 140 MHz, lmx_s160_eco at 160 MHz).
GRADE_LEVELS      := base eco fix1 eco_fix1
LEVEL_SUFFIX_base     :=
LEVEL_SUFFIX_eco      := _eco
LEVEL_SUFFIX_fix1     := _fix1
LEVEL_SUFFIX_eco_fix1 := _eco_fix1

GRADE_NAME_s140   := $(DESIGN)
GRADE_NAME_s160   := $(DESIGN)_s160
GRADE_LIMITS_s140 := signoff/$(DESIGN).limits.toml
GRADE_LIMITS_s160 := signoff/$(DESIGN)_s160.limits.toml
# Design descriptions: the base function, then the fixed levels' (the
# reload check); the locked bench script runs the first by default
GRADE_DESIGN_s140      := design.json
GRADE_FIX_DESIGN_s140  := design_fix1.json
GRADE_DESIGN_s160      := design_s160.json
GRADE_FIX_DESIGN_s160  := design_fix1_s160.json

# A level's name in a grade: $(1) grade, $(2) level
grade_level        = $(GRADE_NAME_$(1))$(LEVEL_SUFFIX_$(2))
# Every level of every grade, the 140 MHz grade's first
GRADE_CONFIGS     := $(foreach grade,$(GRADES),$(foreach level,$(GRADE_LEVELS),$(call grade_level,$(grade),$(level))))

# Derivative levels: one configuration each, at one grade, with limits and
# a design description of its own (lmx_q1k, LMX architecture plan, section
# 14); make grades holds them to their grade's figures as the levels above
DERIVATIVES               := lmx_q1k
DERIVATIVE_GRADE_lmx_q1k  := $(FLOW_GRADE_lmx_q1k)
DERIVATIVE_LIMITS_lmx_q1k := signoff/lmx_q1k.limits.toml
DERIVATIVE_DESIGN_lmx_q1k := design_q1k.json
