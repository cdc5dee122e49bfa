# ============================================================================
# fix.mk: the metal-only fixed levels lmx_fix1 and lmx_eco_fix1
# ============================================================================
# Release 1.2's reload check (LMX interface specification, section 3.5) made
# on each revision's routed database by rewiring its spare cells, with no
# cell added, removed, moved or resized:
#   1_synth   the fixed RTL (LMX_RELOAD_CHECK set), synthesized as the base;
#             the equivalence check of both fixed levels compares with it
#   1_patch   the patch of each revision: eco/fix1_patch.py maps the check's
#             gates onto the spare cells of the revision's final DEF, by
#             route length around the macros; tests/fix1_function.py proves
#             it equal to the check's formula (function.txt)
#   2_final   the patch routed on Metal1 to Metal4 alone, every other wire
#             kept; DEF, GDS, netlist, database and parasitics
# Included at the end of the Makefile, behind eco/eco.mk.

FIX_NAME          := fix1
FIX_DEFINES       := LMX_RELOAD_CHECK
FIX_DESIGN_JSON   := design_fix1.json
FIX_SYNTH_DIR     := build/$(DESIGN)_$(FIX_NAME)/1_synth
FIX_BASE_BUILD    := build/$(DESIGN)_$(FIX_NAME)
FIX_ECO_BUILD     := build/$(DESIGN)_eco_$(FIX_NAME)
FIX_BASE_START    := $(FINAL_DIR)
FIX_ECO_START     := $(ECO_FINAL_DIR)

.PHONY: fix-synth fix eco-fix fix-patch-function fix-patch-function-broken fix-handoff eco-fix-handoff fix-handoff-read eco-fix-handoff-read fix-handoff-read-s160 \
        eco-fix-handoff-read-s160 fix-masks \
        eco-fix-masks fix-netlist-bench eco-fix-netlist-bench signoff-fix signoff-eco-fix signoff-fix-s160 \
        signoff-eco-fix-s160

# ----------------------------------------------------------------------------
# 1. The fixed RTL's synthesis, shared by both revisions
# ----------------------------------------------------------------------------
fix-synth:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FIX_SYNTH_DIR) SYNTH_DEFINES=$(FIX_DEFINES)


# ----------------------------------------------------------------------------
# 2. The patch of each revision on its spare cells
# ----------------------------------------------------------------------------
# The cells' drive resistance, which weighs the late nets' lengths, from the
# slow corner's Liberty, where setup is closed
FIX_DRIVE_LIB = $(firstword $(SLOW_LIBS))

# $(1) fixed level's build folder, $(2) the revision's final folder
define fix_patch
$(1)/1_patch/inputs.md5: $(2)/$(DESIGN).def FORCE
	$$(call stamp,$(2)/$(DESIGN).def eco/fix1_patch.py eco/eco_def.py tests/fix1_function.py,$(FIX_DRIVE_LIB) $(ECO_LEFS))

$(1)/1_patch/patch.json: $(1)/1_patch/inputs.md5
	python3 eco/fix1_patch.py $(2)/$(DESIGN).def $(1)/1_patch/patch.new.json $(1)/1_patch/mapping.txt \
	    $(FIX_DRIVE_LIB) $(ECO_LEFS)
	@cat $(1)/1_patch/mapping.txt
	$$(call fix_function,$(2)/$(DESIGN).def,$(1)/1_patch/patch.new.json) > $(1)/1_patch/function.txt 2>&1 || \
	    { cat $(1)/1_patch/function.txt; exit 1; }
	@cat $(1)/1_patch/function.txt
	@mv $(1)/1_patch/patch.new.json $$@
endef

# The patch proved equal to the reload check's formula over every value of
# its 20 signals, with the cells' functions from the typical Liberty
# (tests/fix1_function.py); each patch is proved as it is made
FIX_CELL_LIB = $(firstword $(TYP_LIBS))
fix_function = python3 tests/fix1_function.py $(1) $(2) $(FIX_CELL_LIB)

$(eval $(call fix_patch,$(FIX_BASE_BUILD),$(FIX_BASE_START)))
$(eval $(call fix_patch,$(FIX_ECO_BUILD),$(FIX_ECO_START)))

# The proof on a given patch (default: the base's), and its own test: it
# must fail on a copy of the patch with two signals exchanged between two
# gates and on one with a spare input left on its tie net
FIX_FUNCTION_DEF   ?= $(FIX_BASE_START)/$(DESIGN).def
FIX_FUNCTION_PATCH ?= $(FIX_BASE_BUILD)/1_patch/patch.json
FIX_FUNCTION_BROKEN_DIR := build/fix_function_broken

fix-patch-function:
	$(call fix_function,$(FIX_FUNCTION_DEF),$(FIX_FUNCTION_PATCH))

fix-patch-function-broken:
	@test -s $(FIX_FUNCTION_PATCH) || { echo "fix-patch-function-broken: FAIL: no $(FIX_FUNCTION_PATCH)"; exit 1; }
	@rm -rf $(FIX_FUNCTION_BROKEN_DIR); mkdir -p $(FIX_FUNCTION_BROKEN_DIR)
	@for change in swap tie; do \
	    python3 tests/fix1_patch_break.py $$change $(FIX_FUNCTION_PATCH) $(FIX_FUNCTION_BROKEN_DIR)/$$change.json || exit 1; \
	    if $(call fix_function,$(FIX_FUNCTION_DEF),$(FIX_FUNCTION_BROKEN_DIR)/$$change.json) \
	            > $(FIX_FUNCTION_BROKEN_DIR)/$$change.log 2>&1; then \
	        echo "fix-patch-function-broken: FAIL: the proof passes a patch with a $$change fault"; exit 1; \
	    fi; \
	    grep "^fix1-function: FAIL: .* taken pins differ from the reload check" $(FIX_FUNCTION_BROKEN_DIR)/$$change.log || exit 1; \
	done
	@echo "fix-patch-function-broken: PASS: the proof fails on exchanged signals and on an input left tied"

# ----------------------------------------------------------------------------
# 3. The patch routed on the revision's layout (eco/metal_route.mk)
# ----------------------------------------------------------------------------
# $(1) fixed level's build folder, $(2) the revision's final folder, $(3) the
# functional mode's constraint files
FIX_ROUTE_SCRIPTS := eco/metal_patch.py eco/eco_def.py eco/metal_route.tcl eco/metal_check.tcl eco/metal_final.tcl \
                     eco/metal_route.mk flow/common.tcl
define fix_route
$(1)/route_inputs.md5: $(1)/1_patch/patch.json FORCE
	$$(call stamp,$(1)/1_patch/patch.json $(2)/$(DESIGN).def $(FIX_ROUTE_SCRIPTS) $(3),$(ECO_ROUTE_LAYERS) $(ECO_LAYERS) $(GRADE_SETTINGS))

$(1)/2_final/$(DESIGN).gds: $(1)/route_inputs.md5
	$$(MAKE) --no-print-directory eco-route START_DEF=$(2)/$(DESIGN).def PATCH=$(1)/1_patch/patch.json \
	    ECO_ROUTE_DIR=$(1)/2_final "ECO_ROUTE_SDC=$(3)"
endef

$(eval $(call fix_route,$(FIX_BASE_BUILD),$(FIX_BASE_START),$(SDC_FUNC)))
$(eval $(call fix_route,$(FIX_ECO_BUILD),$(FIX_ECO_START),$(SDC_FUNC) $(ECO_SDC)))

fix: fix-synth $(FIX_BASE_BUILD)/2_final/$(DESIGN).gds

eco-fix: fix-synth $(FIX_ECO_BUILD)/2_final/$(DESIGN).gds

# ----------------------------------------------------------------------------
# 4. Hand-off views, read as the top level reads them
# ----------------------------------------------------------------------------
# One folder for each grade, as for the revisions (the Makefile's handoff):
# build/handoff/lmx_fix1 and lmx_eco_fix1 at 140 MHz, lmx_s160_fix1 and
# lmx_s160_eco_fix1 at 160 MHz
FIX_HANDOFF_DIR     := build/handoff/$(DESIGN)_$(FIX_NAME)
ECO_FIX_HANDOFF_DIR := build/handoff/$(DESIGN)_eco_$(FIX_NAME)

fix-handoff: fix
	$(call handoff_views,$(FIX_BASE_BUILD)/2_final,$(call handoff_dir,s140,fix1),$(SDC_FUNC),s140)
	$(call handoff_views,$(FIX_BASE_BUILD)/2_final,$(call handoff_dir,s160,fix1),$(SDC_FUNC),s160)

eco-fix-handoff: eco-fix
	$(call handoff_views,$(FIX_ECO_BUILD)/2_final,$(call handoff_dir,s140,eco_fix1),$(SDC_FUNC) $(ECO_SDC),s140)
	$(call handoff_views,$(FIX_ECO_BUILD)/2_final,$(call handoff_dir,s160,eco_fix1),$(SDC_FUNC) $(ECO_SDC),s160)

fix-handoff-read:
	$(call read_views,$(DESIGN)_$(FIX_NAME),$(FIX_HANDOFF_DIR),$(FIX_BASE_BUILD)/2_final/$(DESIGN).def)

eco-fix-handoff-read:
	$(call read_views,$(DESIGN)_eco_$(FIX_NAME),$(ECO_FIX_HANDOFF_DIR),$(FIX_ECO_BUILD)/2_final/$(DESIGN).def)

fix-handoff-read-s160:
	$(call read_views,$(call grade_level,s160,fix1),$(call handoff_dir,s160,fix1),$(FIX_BASE_BUILD)/2_final/$(DESIGN).def)

eco-fix-handoff-read-s160:
	$(call read_views,$(call grade_level,s160,eco_fix1),$(call handoff_dir,s160,eco_fix1),$(FIX_ECO_BUILD)/2_final/$(DESIGN).def)

# ----------------------------------------------------------------------------
# 5. Changed masks: each fixed level's GDS against its revision's
# ----------------------------------------------------------------------------
# Fails if a cell or its place differs, or if a layer changed outside Metal1
# to Metal4 and Via1 to Via3 (eco/gds_layers.py); the list is kept beside
# the level's GDS.
fix-masks:
	$(PYTHON_EXE) eco/gds_layers.py $(FIX_BASE_START)/$(DESIGN).gds $(FIX_BASE_BUILD)/2_final/$(DESIGN).gds \
	    $(KIT_LYP) $(ECO_MASKS) | tee $(FIX_BASE_BUILD)/masks.txt; exit $${PIPESTATUS[0]}

eco-fix-masks:
	$(PYTHON_EXE) eco/gds_layers.py $(FIX_ECO_START)/$(DESIGN).gds $(FIX_ECO_BUILD)/2_final/$(DESIGN).gds \
	    $(KIT_LYP) $(ECO_MASKS) | tee $(FIX_ECO_BUILD)/masks.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# 6. The bench on the fixed levels' final netlists
# ----------------------------------------------------------------------------
# The workload run gives control latency and grant loop, and the reload run,
# with the bench's reload check, the refused reload among its cases.
FIX_BENCH_DIR     := $(NETLIST_BENCH_DIR)/$(DESIGN)_$(FIX_NAME)
ECO_FIX_BENCH_DIR := $(NETLIST_BENCH_DIR)/$(DESIGN)_eco_$(FIX_NAME)

# $(1) check name, $(2) level, $(3) netlist, $(4) folder
define fix_bench
	$(call check_run,$(4)/workload,$(call netlist_bench,$(1),$(2),$(3),$(4)/workload) DEFINES=$(FIX_DEFINES))
	$(call check_run,$(4)/reload,$(call netlist_bench,$(1),$(2),$(3),$(4)/reload) DEFINES=$(FIX_DEFINES) TEST=reload)
endef

fix-netlist-bench:
	$(call fix_bench,fix-netlist-bench,$(DESIGN)_$(FIX_NAME),$(FIX_BASE_BUILD)/2_final/$(DESIGN).v,$(FIX_BENCH_DIR))

eco-fix-netlist-bench:
	$(call fix_bench,eco-fix-netlist-bench,$(DESIGN)_eco_$(FIX_NAME),$(FIX_ECO_BUILD)/2_final/$(DESIGN).v,$(ECO_FIX_BENCH_DIR))

# ----------------------------------------------------------------------------
# 7. Sign-off of the fixed levels
# ----------------------------------------------------------------------------
# Each fixed level in both grades: its masks are the same silicon in either
signoff-fix:
	$(call signoff_run,s140,fix1)

signoff-eco-fix:
	$(call signoff_run,s140,eco_fix1)

signoff-fix-s160:
	$(call signoff_run,s160,fix1)

signoff-eco-fix-s160:
	$(call signoff_run,s160,eco_fix1)

# The metal-only route's checks failing on faulty copies of the base's fixed
# level (eco/metal_route.mk)
.PHONY: fix-route-broken
fix-route-broken:
	$(MAKE) --no-print-directory eco-route-checks-broken ECO_CHECKED_DIR=$(FIX_BASE_BUILD)/2_final \
	    ECO_CHECKED_START=$(FIX_BASE_START)/$(DESIGN).def

SIGNOFF_CHECKS += fix-masks eco-fix-masks \
                  fix-handoff-read eco-fix-handoff-read fix-handoff-read-s160 eco-fix-handoff-read-s160 \
                  fix-netlist-bench eco-fix-netlist-bench gds-layers-broken fix-patch-function-broken \
                  fix-route-broken
