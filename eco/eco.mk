# ============================================================================
# eco.mk: ECO revision from the routed base to GDS and hand-off
# ============================================================================
# The revision is built on the base's final database, which stays as the
# base flow wrote it. ECO_BASE may name another build of the base.

ECO_BASE          ?= $(FINAL_DIR)
ECO_BUILD         := build/$(DESIGN)_eco
ECO_SDC           := eco/$(DESIGN)_eco_func.sdc
ECO_PINS_DIR      := $(ECO_BUILD)/1_pins
ECO_REPAIR_DIR    := $(ECO_BUILD)/2_repair
ECO_FINAL_DIR     := $(ECO_BUILD)/3_final
ECO_HANDOFF_DIR   := build/handoff/$(DESIGN)_eco

# Setup and hold aims of the repair on extracted parasitics, and the further
# aim on the paths of the revised port budgets. Hold aims as the base's
# repair does (flow/config.mk), so that the revision's repair leaves the
# base's ends, which keep those margins, as they are.
ECO_SETUP_MARGIN  := 0.05
ECO_HOLD_MARGIN   := $(HOLD_MARGIN)
ECO_PORT_AIM      := 0.30

ECO_ENV            = ECO_DIR=eco ECO_SDC=$(ECO_SDC) "DONT_USE=$(PNR_DONT_USE)" MAX_TRANSITION=$(MAX_TRANSITION)

.PHONY: eco eco-handoff

eco: $(ECO_FINAL_DIR)/$(DESIGN).gds

# ----------------------------------------------------------------------------
# 1. Ethernet pins and their port cells
# ----------------------------------------------------------------------------
$(ECO_PINS_DIR)/inputs.md5: $(ECO_BASE)/$(DESIGN).odb FORCE
	$(call stamp,$(ECO_BASE)/$(DESIGN).odb $(SDC_FUNC) $(ECO_SDC) flow/common.tcl eco/common.tcl eco/pins.tcl \
	             eco/eth_pins.py,$(PNR_DONT_USE) $(MAX_TRANSITION) $(RCX_RULES) $(GRADE_SETTINGS))

$(ECO_PINS_DIR)/$(DESIGN).odb: $(ECO_PINS_DIR)/inputs.md5
	$(call timed,$(ECO_PINS_DIR),INPUT_ODB=$(ECO_BASE)/$(DESIGN).odb STAGE_DIR=$(ECO_PINS_DIR) $(ECO_ENV) \
	    $(RUN_PNR) eco/pins.tcl)

# ----------------------------------------------------------------------------
# 2. Timing repair, incremental routing and fill
# ----------------------------------------------------------------------------
$(ECO_REPAIR_DIR)/inputs.md5: $(ECO_PINS_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(ECO_PINS_DIR)/$(DESIGN).odb $(SDC_FUNC) $(ECO_SDC) flow/common.tcl flow/hold_margin.tcl eco/common.tcl \
	             eco/repair.tcl,$(PNR_DONT_USE) $(MAX_TRANSITION) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(MACRO_HOLD_MARGIN) $(PORT_HOLD_MARGIN) \
	             $(ECO_PORT_AIM) $(FAST_LIBS) $(RCX_RULES) $(GRADE_SETTINGS))

$(ECO_REPAIR_DIR)/$(DESIGN).odb: $(ECO_REPAIR_DIR)/inputs.md5
	$(call timed,$(ECO_REPAIR_DIR),INPUT_ODB=$(ECO_PINS_DIR)/$(DESIGN).odb STAGE_DIR=$(ECO_REPAIR_DIR) $(ECO_ENV) \
	    SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	    PORT_AIM=$(ECO_PORT_AIM) \
	    $(RUN_PNR) eco/repair.tcl)

# ----------------------------------------------------------------------------
# 3. Final DEF, netlist and GDS
# ----------------------------------------------------------------------------
$(ECO_FINAL_DIR)/$(DESIGN).def: $(ECO_REPAIR_DIR)/$(DESIGN).odb eco/final.tcl eco/common.tcl flow/common.tcl $(ECO_SDC) flow/config.mk \
                                flow/def_wire_order.py
	$(call timed,$(ECO_FINAL_DIR),INPUT_ODB=$(ECO_REPAIR_DIR)/$(DESIGN).odb STAGE_DIR=$(ECO_FINAL_DIR) $(ECO_ENV) \
	    $(RUN_PNR) eco/final.tcl)
	python3 flow/def_wire_order.py $@ $@
	@cat $(ECO_FINAL_DIR)/timing/summary.rpt

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FINAL_DIR)/$(DESIGN).def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(ECO_FINAL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --reference-dir $(ECO_FINAL_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd "in_files=$(CELL_GDS) $(MACRO_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(ECO_FINAL_DIR)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL_DIR)/gds.log 2>&1

# ----------------------------------------------------------------------------
# 4. Hand-off views of the revision
# ----------------------------------------------------------------------------
# As for the base, once for each grade: the functional constraints are the
# base's with the revision's budgets, written as one file by the mode's
# session.
eco-handoff: $(ECO_FINAL_DIR)/$(DESIGN).gds
	$(call handoff_views,$(ECO_FINAL_DIR),$(call handoff_dir,s140,eco),$(SDC_FUNC) $(ECO_SDC),s140)
	$(call handoff_views,$(ECO_FINAL_DIR),$(call handoff_dir,s160,eco),$(SDC_FUNC) $(ECO_SDC),s160)

# ----------------------------------------------------------------------------
# 5. Frozen macros and supply wiring
# ----------------------------------------------------------------------------
# The sign-off's frozen check compares the clock tree, outline, logic, pins,
# pin order and the grid-only layers TopVia1 and TopMetal1. The twelve macros
# and the supply nets' special wiring on the layers shared with signal wires
# are compared here, between the base's and the revision's final DEF.
ECO_FROZEN_DIR    := $(ECO_BUILD)/frozen
ECO_FROZEN_MASTER := $(firstword $(MACROS))

.PHONY: eco-frozen eco-frozen-broken

eco-frozen:
	python3 eco/check_frozen.py $(ECO_BASE)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).def $(MACRO_LEFS)

# The check's own test: it must fail on a copy of the revision's DEF with one
# macro moved by one site, and on one with one Metal5 strap shortened by 1 um
eco-frozen-broken:
	@mkdir -p $(ECO_FROZEN_DIR)
	@for change in macro strap; do \
	    python3 tests/frozen_break.py $(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_FROZEN_DIR)/$$change.def \
	        $$change $(ECO_FROZEN_MASTER) || exit 1; \
	    if python3 eco/check_frozen.py $(ECO_BASE)/$(DESIGN).def $(ECO_FROZEN_DIR)/$$change.def $(MACRO_LEFS) \
	            > $(ECO_FROZEN_DIR)/$$change.log 2>&1; then \
	        echo "eco-frozen-broken: FAIL: the comparison passes a $$change change"; exit 1; \
	    fi; \
	    grep "^eco-frozen: \(differs\|FAIL\)" $(ECO_FROZEN_DIR)/$$change.log; \
	    grep -q "^eco-frozen: FAIL: [0-9]* differences" $(ECO_FROZEN_DIR)/$$change.log || \
	        { echo "eco-frozen-broken: FAIL: no difference found for the $$change change"; exit 1; }; \
	done
	@echo "eco-frozen-broken: PASS: the comparison fails on a moved macro and on a shortened strap"
