# ============================================================================
# Makefile: lmx implementation flow, RTL to GDS
# ============================================================================
# A stage reruns when the content of its inputs changes: each stage keeps a
# stamp with the sums of its inputs, scripts and settings, and the stamp is
# rewritten only when they differ.

SHELL          := /bin/bash

include flow/config.mk
include constraints/grades.mk
include tools/tools.mk

BUILD          := build/$(DESIGN)
RTL            := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ifeq ($(RTL),)
$(error no source files read from $(DESIGN_JSON))
endif
# The design description's defines (lmx_q1k: the reload check and the
# 512-word macro wrappers); the fixed levels' synthesis gives its own
SYNTH_DEFINES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines", [])))')

SYNTH_DIR      := $(BUILD)/1_synth
FLOORPLAN_DIR  := $(BUILD)/2_floorplan
PLACE_DIR      := $(BUILD)/3_place
TIMING_DIR     := $(PLACE_DIR)/timing
CTS_DIR        := $(BUILD)/4_cts
ROUTE_DIR      := $(BUILD)/5_route
RECOVER_DIR    := $(BUILD)/5_recover
CLOCK_ECO_DIR  := $(BUILD)/5_clock_eco
FINAL_DIR      := $(BUILD)/6_final
HANDOFF_DIR    := build/handoff/$(DESIGN)

export DESIGN THREADS PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS RCX_RULES RC_SCALES SDC_FUNC
export FLOW_DIR := flow

# Stamp: sums of the inputs and the settings, rewritten only on a change
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage with its log and its wall time
define timed
	@mkdir -p $(1)
	/usr/bin/time -f '%e' -o $(1)/runtime.txt env $(2) > $(1)/log.txt 2>&1 || { tail -20 $(1)/log.txt; exit 1; }
	@echo "$(notdir $(1)): $$(cat $(1)/runtime.txt) s"
endef

.DELETE_ON_ERROR:
.PHONY: all synth synth-depths floorplan place timing timing-cts timing-final cts route recover clock-eco final handoff bench model early clean versions FORCE
all: timing

# ----------------------------------------------------------------------------
# 1. Synthesis
# ----------------------------------------------------------------------------
SYNTH_SETTINGS = "LIBS=$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) "MACRO_LEFS=$(MACRO_LEFS)" \
                 "DONT_USE=$(SYNTH_DONT_USE)" THREADS=$(THREADS) TOP=$(DESIGN) \
                 PARAMETERS=PREFETCH_DEPTH=$(PREFETCH_DEPTH) "RTL=$(RTL)" SDC=$(SDC_FUNC) SDC_DIR=$(SDC_HELPER_DIR) \
                 $(if $(SYNTH_DEFINES),"DEFINES=$(SYNTH_DEFINES)")

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_SETTINGS) $(GRADE_SETTINGS))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.md5
	$(call timed,$(SYNTH_DIR),$(RUN_SYNTH) $(SYNTH_DIR) $(SYNTH_SETTINGS))
	python3 flow/cell_count.py $@ | tee $(SYNTH_DIR)/counts.txt

# First synthesis at each prefetch depth of the accepted range
synth-depths:
	for depth in 2 3 4; do \
	    $(MAKE) --no-print-directory synth PREFETCH_DEPTH=$$depth SYNTH_DIR=$(BUILD)/1_synth_depth$$depth || exit 1; \
	done
	for depth in 2 3 4; do echo "depth $$depth"; cat $(BUILD)/1_synth_depth$$depth/counts.txt; done

# ----------------------------------------------------------------------------
# 2. Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).odb

$(FLOORPLAN_DIR)/inputs.md5: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).v $(SDC_FUNC) flow/common.tcl flow/floorplan.tcl flow/floorplan.py \
	             flow/scan_swap.tcl flow/guides.tcl flow/pdn.tcl,$(MACROS) $(GRADE_SETTINGS))

$(FLOORPLAN_DIR)/$(DESIGN).odb: $(FLOORPLAN_DIR)/inputs.md5
	$(call timed,$(FLOORPLAN_DIR),NETLIST=$(SYNTH_DIR)/$(DESIGN).v STAGE_DIR=$(FLOORPLAN_DIR) \
	    $(RUN_PNR) flow/floorplan.tcl)

# ----------------------------------------------------------------------------
# 3. Placement and scan chains
# ----------------------------------------------------------------------------
place: $(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/$(DESIGN).png

$(PLACE_DIR)/inputs.md5: $(FLOORPLAN_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/$(DESIGN).odb $(SDC_FUNC) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl \
	             flow/tie_share.tcl flow/scan_enable_tree.tcl flow/spares.py flow/phy_margin.sdc,$(PLACE_DENSITY) $(MAX_TRANSITION) $(PNR_DONT_USE) $(FAST_LIBS) \
	             $(GRADE_SETTINGS))

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.md5
	$(call timed,$(PLACE_DIR),INPUT_ODB=$(FLOORPLAN_DIR)/$(DESIGN).odb STAGE_DIR=$(PLACE_DIR) \
	    PLACE_DENSITY=$(PLACE_DENSITY) MAX_TRANSITION=$(MAX_TRANSITION) "DONT_USE=$(PNR_DONT_USE)" \
	    $(RUN_PNR) flow/place.tcl)

$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DIR)/$(DESIGN).odb flow/image.tcl
	IMAGE_DEF=$(PLACE_DIR)/$(DESIGN).def IMAGE_PNG=$@ $(RUN_VIEW) flow/image.tcl > $(PLACE_DIR)/image.log 2>&1

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------
timing: $(TIMING_DIR)/summary.rpt

$(TIMING_DIR)/summary.rpt: $(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/$(DESIGN).png flow/timing.tcl $(SDC_FUNC)
	$(call timed,$(TIMING_DIR),INPUT_ODB=$(PLACE_DIR)/$(DESIGN).odb REPORT_DIR=$(TIMING_DIR) CLOCK_TREE=0 \
	    $(RUN_PNR) flow/timing.tcl)
	@cat $@ $(TIMING_DIR)/groups.rpt

# The same behind the clock tree and its repair
timing-cts: $(CTS_DIR)/timing/summary.rpt

timing-final: $(FINAL_DIR)/groups/summary.rpt

$(FINAL_DIR)/groups/summary.rpt: $(FINAL_DIR)/$(DESIGN).def flow/timing.tcl $(SDC_FUNC)
	$(call timed,$(FINAL_DIR)/groups,INPUT_ODB=$(FINAL_DIR)/$(DESIGN).odb REPORT_DIR=$(FINAL_DIR)/groups CLOCK_TREE=1 \
	    SPEF=$(FINAL_DIR)/$(DESIGN).slow.spef FAST_LIBS= $(RUN_PNR) flow/timing.tcl)
	@cat $@ $(FINAL_DIR)/groups/groups.rpt

# Placed cells by origin, and the hold paths of the hold delay cells at every
# corner of both modes, for both revisions. The final stage's slow and fast
# SPEF hold one extraction (the kit's rules hold one process corner), which
# every corner reads with its own libraries.
.PHONY: cell-classes cell-classes-broken
HOLD_SCENES := func_slow func_typ func_fast shift_slow shift_typ shift_fast

# Hold tables of a layout: $(1) database, $(2) extraction, $(3) folder.
# The three corners of a mode run side by side, one thread each.
define hold_tables
	@mkdir -p $(3)
	@for mode in func shift; do \
	    sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	    pids=""; \
	    for corner in slow typ fast; do \
	        libs="$(SLOW_LIBS)"; [ $$corner = typ ] && libs="$(TYP_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	        env INPUT_ODB=$(1) SPEF=$(2) "LIBS=$$libs" MODE_SDC=$$sdc SCENE=$${mode}_$$corner \
	            REPORT=$(3)/$${mode}_$$corner.tsv $(PNR_TOOL) -threads 1 -no_init -exit flow/hold_cells.tcl \
	            > $(3)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || { tail -5 $(3)/*.log; exit 1; }; done; \
	done
endef
hold_table_files = $(foreach scene,$(HOLD_SCENES),$(1)/$(scene).tsv)

cell_classes = python3 flow/cell_classes.py $(1)/$(DESIGN).def $(SYNTH_DIR)/$(DESIGN).v > $(1)/cells/classes.txt

define hold_report
	$(call hold_tables,$(1)/$(DESIGN).odb,$(1)/$(DESIGN).typ.spef,$(1)/cells/hold)
	python3 flow/hold_cells.py $(call hold_table_files,$(1)/cells/hold) > $(1)/cells/hold.rpt \
	    || { cat $(1)/cells/hold.rpt; exit 1; }
endef

cell-classes:
	@mkdir -p $(FINAL_DIR)/cells $(ECO_FINAL_DIR)/cells
	$(call cell_classes,$(FINAL_DIR))
	$(call cell_classes,$(ECO_FINAL_DIR))
	$(call hold_report,$(FINAL_DIR))
	$(call hold_report,$(ECO_FINAL_DIR))
	@paste $(FINAL_DIR)/cells/classes.txt $(ECO_FINAL_DIR)/cells/classes.txt | awk -F'\t' '{printf "%-50s %s\n", $$1, substr($$2, 41)}'
	@echo "base:"; cat $(FINAL_DIR)/cells/hold.rpt
	@echo "ECO revision:"; cat $(ECO_FINAL_DIR)/cells/hold.rpt

# The report's and the recovery's own tests: the hold cell report must fail
# on a set of tables with one cut short and on one with a mode's tables
# missing, and the recovery's report on a layout with a hold miss at the
# fast corner in shift mode
HOLD_BROKEN_DIR := $(FINAL_DIR)/cells/broken
cell-classes-broken:
	@rm -rf $(HOLD_BROKEN_DIR); mkdir -p $(HOLD_BROKEN_DIR)/cut $(HOLD_BROKEN_DIR)/miss
	@test -s $(FINAL_DIR)/cells/hold/func_fast.tsv || { echo "cell-classes-broken: FAIL: run make cell-classes first"; exit 1; }
	@cp $(call hold_table_files,$(FINAL_DIR)/cells/hold) $(HOLD_BROKEN_DIR)/cut/
	@cp $(call hold_table_files,$(FINAL_DIR)/cells/hold) $(HOLD_BROKEN_DIR)/miss/
	python3 tests/hold_table_break.py $(FINAL_DIR)/cells/hold/func_typ.tsv $(HOLD_BROKEN_DIR)/cut/func_typ.tsv cut
	python3 tests/hold_table_break.py $(FINAL_DIR)/cells/hold/shift_fast.tsv $(HOLD_BROKEN_DIR)/miss/shift_fast.tsv miss
	! python3 flow/hold_cells.py $(call hold_table_files,$(HOLD_BROKEN_DIR)/cut) > $(HOLD_BROKEN_DIR)/cut.log 2>&1
	@grep "^hold_cells: FAIL" $(HOLD_BROKEN_DIR)/cut.log
	! python3 flow/hold_cells.py $(filter $(FINAL_DIR)/cells/hold/func_%,$(call hold_table_files,$(FINAL_DIR)/cells/hold)) \
	    > $(HOLD_BROKEN_DIR)/mode.log 2>&1
	@grep "^hold_cells: FAIL: no table for shift_slow, shift_typ, shift_fast" $(HOLD_BROKEN_DIR)/mode.log
	@touch $(HOLD_BROKEN_DIR)/none.txt
	! python3 flow/recover.py report $(HOLD_BROKEN_DIR)/none.txt $(call hold_table_files,$(FINAL_DIR)/cells/hold) \
	    -- $(call hold_table_files,$(HOLD_BROKEN_DIR)/miss) > $(HOLD_BROKEN_DIR)/miss.log 2>&1
	@grep "^recover: FAIL: the recovered layout misses hold -0.010 ns at shift_fast" $(HOLD_BROKEN_DIR)/miss.log
	@echo "cell-classes-broken: PASS: the hold cell report fails on a cut table and a missing mode, the recovery's report on a hold miss"

# Repair buffers of the final database by the net that each serves: reset
# and scan-enable trees, ports, SRAM pins and the datapath of each unit, with
# count, area, loads, distance, slack and slew of each class. The broken
# target shows the count failing on figures with a repair cell left out, on
# figures with a line that cannot be read, and on a layout with a spare
# cell's input on a repair buffer's net.
.PHONY: repair-classes repair-classes-broken
REPAIR_DIR  ?= $(FINAL_DIR)/repair
repair_classes = python3 flow/repair_classes.py $(FINAL_DIR)/$(DESIGN).def $(1) $(CELL_LEF) $(MACRO_LEFS)

repair-classes:
	@mkdir -p $(REPAIR_DIR)
	env INPUT_ODB=$(FINAL_DIR)/$(DESIGN).odb SPEF=$(FINAL_DIR)/$(DESIGN).slow.spef FIGURES=$(REPAIR_DIR)/figures.tsv \
	    FAST_LIBS= $(RUN_PNR) flow/repair_nets.tcl > $(REPAIR_DIR)/figures.log 2>&1 || { tail -5 $(REPAIR_DIR)/figures.log; exit 1; }
	$(call repair_classes,$(REPAIR_DIR)/figures.tsv) > $(REPAIR_DIR)/classes.txt
	@cat $(REPAIR_DIR)/classes.txt

repair-classes-broken:
	@mkdir -p $(REPAIR_DIR)/broken
	@test -s $(REPAIR_DIR)/figures.tsv || { echo "repair-classes-broken: run make repair-classes first"; exit 1; }
	head -n -1 $(REPAIR_DIR)/figures.tsv > $(REPAIR_DIR)/broken/missing.tsv
	sed '2s/\t[^\t]*$$/\tnone/' $(REPAIR_DIR)/figures.tsv > $(REPAIR_DIR)/broken/unread.tsv
	@for copy in missing unread; do \
	    if $(call repair_classes,$(REPAIR_DIR)/broken/$$copy.tsv) > $(REPAIR_DIR)/broken/$$copy.txt 2>&1; then \
	        echo "repair-classes-broken: $$copy passed"; exit 1; \
	    fi; \
	    echo "$$copy: $$(tail -1 $(REPAIR_DIR)/broken/$$copy.txt)"; \
	done
	python3 tests/spare_break.py $(FINAL_DIR)/$(DESIGN).def $(REPAIR_DIR)/broken/spare.def repair $(CELL_LEF) $(MACRO_LEFS)
	! python3 flow/repair_classes.py $(REPAIR_DIR)/broken/spare.def $(REPAIR_DIR)/figures.tsv $(CELL_LEF) $(MACRO_LEFS) \
	    > $(REPAIR_DIR)/broken/spare.txt 2>&1
	@grep "^repair_classes: FAIL: the repair tree of .* serves the spare cell" $(REPAIR_DIR)/broken/spare.txt

# Growth of the slews from placement estimates to an extraction of the final
# database, by default the sign-off's at the slow corner; MAX_TRANSITION is
# set from it
.PHONY: slew-growth
GROWTH_SPEF ?= build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef
slew-growth:
	@mkdir -p $(REPAIR_DIR)
	env INPUT_ODB=$(FINAL_DIR)/$(DESIGN).odb SPEF=$(GROWTH_SPEF) REPORT=$(REPAIR_DIR)/slew_growth.rpt \
	    FAST_LIBS= $(RUN_PNR) flow/slew_growth.tcl > $(REPAIR_DIR)/slew_growth.log 2>&1 || { tail -5 $(REPAIR_DIR)/slew_growth.log; exit 1; }
	@cat $(REPAIR_DIR)/slew_growth.rpt

$(CTS_DIR)/timing/summary.rpt: $(CTS_DIR)/$(DESIGN).odb flow/timing.tcl $(SDC_FUNC)
	$(call timed,$(CTS_DIR)/timing,INPUT_ODB=$(CTS_DIR)/$(DESIGN).odb REPORT_DIR=$(CTS_DIR)/timing CLOCK_TREE=1 \
	    $(RUN_PNR) flow/timing.tcl)
	@cat $@ $(CTS_DIR)/timing/groups.rpt

# ----------------------------------------------------------------------------
# 4. Clock trees
# ----------------------------------------------------------------------------
cts: $(CTS_DIR)/$(DESIGN).odb

$(CTS_DIR)/inputs.md5: $(PLACE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(PLACE_DIR)/$(DESIGN).odb $(SDC_FUNC) flow/common.tcl flow/cts.tcl flow/phy_margin.sdc,$(MACRO_LEAD) $(CLOCK_ROOT_MEAN) $(MACRO_TAP_RANGE) $(MACRO_TAP_SPINE) $(MACRO_TAP_REACH) $(PNR_DONT_USE) \
	        $(GRADE_SETTINGS))

$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.md5
	$(call timed,$(CTS_DIR),INPUT_ODB=$(PLACE_DIR)/$(DESIGN).odb STAGE_DIR=$(CTS_DIR) \
	    MACRO_LEAD=$(MACRO_LEAD) CLOCK_ROOT_MEAN=$(CLOCK_ROOT_MEAN) MACRO_TAP_RANGE=$(MACRO_TAP_RANGE) MACRO_TAP_SPINE=$(MACRO_TAP_SPINE) MACRO_TAP_REACH=$(MACRO_TAP_REACH) "DONT_USE=$(PNR_DONT_USE)" $(RUN_PNR) flow/cts.tcl)

# ----------------------------------------------------------------------------
# 5. Routing
# ----------------------------------------------------------------------------
route: $(ROUTE_DIR)/$(DESIGN).odb $(ROUTE_DIR)/$(DESIGN).png

$(ROUTE_DIR)/inputs.md5: $(CTS_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(CTS_DIR)/$(DESIGN).odb $(SDC_FUNC) flow/common.tcl flow/route.tcl flow/global_route.tcl flow/hold_margin.tcl flow/phy_margin.sdc,$(PNR_DONT_USE) \
	        $(MAX_TRANSITION) $(SETUP_MARGIN) $(ROUTED_SETUP_MARGIN) $(HOLD_MARGIN) $(MACRO_HOLD_MARGIN) $(PORT_HOLD_MARGIN) $(FAST_LIBS) $(RCX_RULES) $(RC_SCALES) \
	        $(GRADE_SETTINGS))

$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.md5
	$(call timed,$(ROUTE_DIR),INPUT_ODB=$(CTS_DIR)/$(DESIGN).odb STAGE_DIR=$(ROUTE_DIR) \
	    "DONT_USE=$(PNR_DONT_USE)" MAX_TRANSITION=$(MAX_TRANSITION) SETUP_MARGIN=$(SETUP_MARGIN) ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
	    HOLD_MARGIN=$(HOLD_MARGIN) MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) $(RUN_PNR) flow/route.tcl)
	@cat $(ROUTE_DIR)/timing/summary.rpt

$(ROUTE_DIR)/$(DESIGN).png: $(ROUTE_DIR)/$(DESIGN).odb flow/image.tcl
	IMAGE_DEF=$(ROUTE_DIR)/$(DESIGN).def IMAGE_PNG=$@ IMAGE_CONGESTION=1 $(RUN_VIEW) flow/image.tcl > $(ROUTE_DIR)/image.log 2>&1

# A floorplan judged at global route: the clock tree stage's layout routed
# globally, repaired and routed globally again as route.tcl does, without a
# detailed route (flow/global_route_trial.tcl). overflow.txt gives the
# overflow of each of the two global routes from its final congestion
# report (GRT-0096: the Total row's overflow, the most on one horizontal
# and one vertical edge): the router prints no overflow line after an extra
# iteration that leaves none, so the last such line is no measurement. The
# target fails unless both reports are found. The folder is emptied first,
# since the router writes no congestion report where none is left.
GRT_DIR := $(BUILD)/5_global_route_trial
.PHONY: global-route-trial
global-route-trial: $(CTS_DIR)/$(DESIGN).odb
	@rm -rf $(GRT_DIR)
	$(call timed,$(GRT_DIR),INPUT_ODB=$(CTS_DIR)/$(DESIGN).odb STAGE_DIR=$(GRT_DIR) \
	    "DONT_USE=$(PNR_DONT_USE)" MAX_TRANSITION=$(MAX_TRANSITION) SETUP_MARGIN=$(SETUP_MARGIN) \
	    ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN) \
	    PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) $(RUN_PNR) flow/global_route_trial.tcl)
	@awk '/GRT-0096\] Final congestion report/ { report = 1 } \
	      report && /^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ +\/ +[0-9]+ +\/ +[0-9]+$$/ { \
	          report = 0; print "global route " ++n ": overflow " $$9 " tracks, at most " $$5 " on a horizontal and " \
	              $$7 " on a vertical gcell edge" }' $(GRT_DIR)/log.txt > $(GRT_DIR)/overflow.txt
	@test $$(grep -c '^global route [12]: ' $(GRT_DIR)/overflow.txt) -eq 2 || \
	    { echo "global-route-trial: FAIL: no final congestion report of two global routes in $(GRT_DIR)/log.txt"; exit 1; }
	@cat $(GRT_DIR)/overflow.txt $(GRT_DIR)/timing/summary.rpt

# ----------------------------------------------------------------------------
# Hold delay cells recovered on the routed layout
# ----------------------------------------------------------------------------
# The hold paths of every hold delay cell are timed at each corner of both
# modes on the routed layout's extraction (flow/hold_cells.tcl, one session
# each), the cells whose paths keep the repair's aims without them
# everywhere are removed, the changed nets are routed again and any hold
# miss is mended on the extracted wires (flow/recover.tcl), and the result
# is timed again.
# report.txt gives the counts and slacks; the stage fails if the recovered
# layout misses hold or setup at any corner in either mode.
recover: $(RECOVER_DIR)/$(DESIGN).odb

$(RECOVER_DIR)/inputs.md5: $(ROUTE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(ROUTE_DIR)/$(DESIGN).odb $(ROUTE_DIR)/$(DESIGN).spef $(SDC_FUNC) $(SDC_SHIFT) flow/common.tcl \
	             flow/phy_margin.sdc flow/hold_margin.tcl flow/hold_cells.tcl flow/hold_cells.py flow/recover.py \
	             flow/recover.tcl,$(PNR_DONT_USE) $(HOLD_MARGIN) $(MACRO_HOLD_MARGIN) $(PORT_HOLD_MARGIN) $(ROUTED_SETUP_MARGIN) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(RC_SCALES) \
	             $(RCX_RULES) $(GRADE_SETTINGS))

$(RECOVER_DIR)/$(DESIGN).odb: $(RECOVER_DIR)/inputs.md5
	rm -rf $(RECOVER_DIR)/before $(RECOVER_DIR)/after
	$(call hold_tables,$(ROUTE_DIR)/$(DESIGN).odb,$(ROUTE_DIR)/$(DESIGN).spef,$(RECOVER_DIR)/before)
	python3 flow/recover.py choose $(HOLD_MARGIN) $(MACRO_HOLD_MARGIN) $(PORT_HOLD_MARGIN) $(call hold_table_files,$(RECOVER_DIR)/before) \
	    > $(RECOVER_DIR)/remove.txt
	$(call timed,$(RECOVER_DIR),INPUT_ODB=$(ROUTE_DIR)/$(DESIGN).odb STAGE_DIR=$(RECOVER_DIR) REMOVE=$(RECOVER_DIR)/remove.txt \
	    "DONT_USE=$(PNR_DONT_USE)" ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	    $(RUN_PNR) flow/recover.tcl)
	$(call hold_tables,$@,$(RECOVER_DIR)/$(DESIGN).spef,$(RECOVER_DIR)/after)
	python3 flow/recover.py report $(RECOVER_DIR)/remove.txt $(call hold_table_files,$(RECOVER_DIR)/before) \
	    -- $(call hold_table_files,$(RECOVER_DIR)/after) > $(RECOVER_DIR)/report.txt || { cat $(RECOVER_DIR)/report.txt; exit 1; }
	@cat $(RECOVER_DIR)/report.txt

# ----------------------------------------------------------------------------
# Clock slew and macro leads mended on the routed layout
# ----------------------------------------------------------------------------
# flow/clock_eco.tcl mends the clock pins that the clock report would fail
# or hold too near its limits, in rounds (CLOCK_ECO_ROUNDS): a lead round
# resizes buffers of the macros' tap chains at the slow corner, a slew
# round resizes, splits or adds tree buffers for the pins over
# CLOCK_ECO_SLEW_MAX at the typical corner. Each round chooses its edits on
# the extraction of the layout before it and makes them on that layout,
# legalizing the changed cells alone and routing their nets again; an edit
# moves the figures of pins beside it, which the next round reads. The
# stage fails unless the clock report passes on its result at every corner.
clock-eco: $(CLOCK_ECO_DIR)/$(DESIGN).odb

CLOCK_ECO_SETTINGS = CLOCK_ECO_SLEW=$(CLOCK_ECO_SLEW) CLOCK_ECO_SLEW_MAX=$(CLOCK_ECO_SLEW_MAX) \
                     CLOCK_ECO_REACH=$(CLOCK_ECO_REACH) CLOCK_ECO_FEED_WINDOW=$(CLOCK_ECO_FEED_WINDOW) \
                     CLOCK_ECO_LEAD=$(CLOCK_ECO_LEAD) CLOCK_ECO_LEAD_MARGIN=$(CLOCK_ECO_LEAD_MARGIN) \
                     "CLOCK_ECO_SIZES=$(CLOCK_ECO_SIZES)" CLOCK_ECO_BUFFER=$(CLOCK_ECO_BUFFER)

$(CLOCK_ECO_DIR)/inputs.md5: $(RECOVER_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(RECOVER_DIR)/$(DESIGN).odb $(SDC_FUNC) flow/common.tcl flow/clock_lib.tcl flow/clock_eco.tcl \
	             flow/clock_report.tcl flow/hold_margin.tcl flow/phy_margin.sdc,$(CLOCK_ECO_ROUNDS) $(CLOCK_ECO_SETTINGS) \
	             $(PNR_DONT_USE) $(ROUTED_SETUP_MARGIN) $(HOLD_MARGIN) $(MACRO_HOLD_MARGIN) $(PORT_HOLD_MARGIN) $(FAST_LIBS) \
	             $(CLOCK_MAX_SLEW) $(CLOCK_MIN_LEAD) \
	             $(CLOCK_MAX_LEAD) $(CLOCK_MIN_LEAD_TWO_PORT) $(CLOCK_MIN_LEAD_WRITE) $(SLOW_LIBS) $(TYP_LIBS) $(RCX_RULES) \
	             $(RC_SCALES) $(GRADE_SETTINGS))

$(CLOCK_ECO_DIR)/$(DESIGN).odb: $(CLOCK_ECO_DIR)/inputs.md5
	@rm -rf $(CLOCK_ECO_DIR)/round_*
	@input=$(RECOVER_DIR)/$(DESIGN).odb; round=0; start=$$(date +%s); \
	for step in $(CLOCK_ECO_ROUNDS); do \
	    round=$$((round + 1)); dir=$(CLOCK_ECO_DIR)/round_$$round; mkdir -p $$dir; \
	    env INPUT_ODB=$$input STEP=$$step EDITS=$$dir/edits.txt $(CLOCK_ECO_SETTINGS) $(RUN_PNR) flow/clock_eco.tcl \
	        > $$dir/choose.log 2>&1 || { tail -20 $$dir/choose.log; exit 1; }; \
	    echo "clock-eco: round $$round ($$step): $$(wc -l < $$dir/edits.txt) edits"; \
	    grep '^clock_eco: ' $$dir/choose.log; \
	    if [ -s $$dir/edits.txt ]; then \
	        env INPUT_ODB=$$input STAGE_DIR=$$dir STEP=apply EDITS=$$dir/edits.txt $(CLOCK_ECO_SETTINGS) \
	            $(RUN_PNR) flow/clock_eco.tcl > $$dir/log.txt 2>&1 || { tail -20 $$dir/log.txt; exit 1; }; \
	        input=$$dir/$(DESIGN).odb; \
	    fi; \
	    rm -f $$dir/*.spef; \
	done; \
	dir=$(CLOCK_ECO_DIR)/repair; mkdir -p $$dir; \
	env INPUT_ODB=$$input STAGE_DIR=$$dir STEP=repair "DONT_USE=$(PNR_DONT_USE)" ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
	    HOLD_MARGIN=$(HOLD_MARGIN) MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	    $(RUN_PNR) flow/clock_eco.tcl > $$dir/log.txt 2>&1 || { tail -20 $$dir/log.txt; exit 1; }; \
	grep -h '^hold_margin\|RSZ-00[0-9][0-9]\]' $$dir/log.txt | head -20; \
	cp $$dir/$(DESIGN).odb $@.new; \
	echo "$$(( $$(date +%s) - start ))" > $(CLOCK_ECO_DIR)/runtime.txt
	@status=0; for corner in slow fast typ; do \
	    INPUT_ODB=$@.new CORNER=$$corner REPORT=$(CLOCK_ECO_DIR)/clock_$$corner.rpt \
	        $(RUN_PNR) flow/clock_report.tcl > $(CLOCK_ECO_DIR)/clock_$$corner.log 2>&1 || status=1; \
	    rm -f $(CLOCK_ECO_DIR)/clock_$$corner.rpt*.spef; \
	    grep -h 'FAIL\|CLOCKS' $(CLOCK_ECO_DIR)/clock_$$corner.rpt || echo "clock-eco: no report at the $$corner corner"; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-eco: the clock report fails on the result ($(CLOCK_ECO_DIR)/$@.new kept)"; exit 1; fi
	mv $@.new $@
	@echo "5_clock_eco: $$(cat $(CLOCK_ECO_DIR)/runtime.txt) s"

# ----------------------------------------------------------------------------
# 6. Final DEF, netlist and GDS
# ----------------------------------------------------------------------------
final: $(FINAL_DIR)/$(DESIGN).gds $(ROUTE_DIR)/$(DESIGN).png

$(FINAL_DIR)/$(DESIGN).def: $(CLOCK_ECO_DIR)/$(DESIGN).odb flow/final.tcl flow/common.tcl flow/phy_margin.sdc flow/config.mk \
                            flow/def_wire_order.py
	$(call timed,$(FINAL_DIR),INPUT_ODB=$(CLOCK_ECO_DIR)/$(DESIGN).odb STAGE_DIR=$(FINAL_DIR) $(RUN_PNR) flow/final.tcl)
	python3 flow/def_wire_order.py $@ $@
	@cat $(FINAL_DIR)/timing/summary.rpt $(FINAL_DIR)/timing/phy.rpt

# The kit's cell and macro GDS are merged in by KLayout, with a run-time
# copy of the platform's technology file that names the LEF views. Four
# edge and corner cells of each 256-word SRAM are empty in the kit's own GDS,
# and in the 512-word SRAMs of lmx_q1k four tap and power cells more (read
# in KLayout: each cell holds no shape).
GDS_ALLOW_EMPTY_lmx     := RM_IHPSG13_[12]P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)
GDS_ALLOW_EMPTY_lmx_q1k := RM_IHPSG13_[12]P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr|TAP|TAP_LR|LE_con_tap_lr|POWER_ramtap)
GDS_ALLOW_EMPTY         := $(GDS_ALLOW_EMPTY_$(DESIGN))

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FINAL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --reference-dir $(FINAL_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd "in_files=$(CELL_GDS) $(MACRO_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1

# ----------------------------------------------------------------------------
# 7. Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, a timing model per corner, netlist, parasitics per corner and
# constraints per mode, from the final database, once for each speed grade:
# one layout serves both, and each grade's folder holds the views that its
# sign-off configuration signs (build/handoff/lmx at 140 MHz,
# build/handoff/lmx_s160 at 160 MHz; constraints/grades.mk). Every session
# that reads the functional constraints reads them at the grade's periods
# and reset bound. Each timing model comes from a session of its own with
# only its corner's libraries (with several corners loaded, the fast model
# gets the slow corner's delays and hides hold misses at the top level), and
# from a copy of the functional constraints without the port drivers. Each
# corner reads its own parasitics: the nominal extraction at the typical
# corner, and that extraction at maximum and minimum RC at the slow and fast
# corners. The sessions' logs and constraint copies go to views_GRADE/
# beside the final database.
HANDOFF_CORNERS := slow typ fast
SPEF_CORNERS    := slow typ fast

# Timing models of one level in one grade: $(1) final folder, $(2) hand-off
# folder, $(3) grade
define corner_models
	for corner in $(HANDOFF_CORNERS); do \
	    libs="$(SLOW_LIBS)"; spef=$(1)/$(DESIGN).$$corner.spef; \
	    [ $$corner = typ ] && libs="$(TYP_LIBS)"; \
	    [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    env $(call grade_env,$(3)) INPUT_ODB=$(1)/$(DESIGN).odb HANDOFF_DIR=$(2) CORNER=$$corner \
	        MODEL_SDC=$(1)/views_$(3)/model.sdc SPEF=$$spef "SLOW_LIBS=$$libs" FAST_LIBS= \
	        $(RUN_PNR) flow/handoff.tcl > $(1)/views_$(3)/handoff_$$corner.log 2>&1 || exit 1; \
	done
	for corner in $(SPEF_CORNERS); do cp $(1)/$(DESIGN).$$corner.spef $(2)/; done
endef

# Every view of one level in one grade: $(1) final folder, $(2) hand-off
# folder, $(3) the functional mode's constraint files, $(4) grade; the
# shift mode's constraints are shared
define handoff_views
	@rm -rf $(2) $(1)/views_$(4); mkdir -p $(2) $(1)/views_$(4)
	cat $(3) | grep -v '^set_driving_cell' > $(1)/views_$(4)/model.sdc
	cat $(3) > $(1)/views_$(4)/func.sdc
	for mode in func shift; do \
	    sdc=$(1)/views_$(4)/func.sdc; [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	    env $(call grade_env,$(4)) INPUT_ODB=$(1)/$(DESIGN).odb HANDOFF_DIR=$(2) MODE=$$mode MODE_SDC=$$sdc \
	        SPEF=$(1)/$(DESIGN).slow.spef FAST_SPEF=$(1)/$(DESIGN).fast.spef \
	        $(RUN_PNR) flow/handoff.tcl > $(1)/views_$(4)/handoff_$$mode.log 2>&1 || exit 1; \
	done
	$(call corner_models,$(1),$(2),$(4))
	cp $(1)/$(DESIGN).gds $(1)/$(DESIGN).v $(2)/
	python3 flow/pin_order.py $(1)/$(DESIGN).def $(2)/$(DESIGN).pins.txt
	ls -l $(2)
endef

# A level's hand-off folder in a grade: $(1) grade, $(2) level
handoff_dir = build/handoff/$(call grade_level,$(1),$(2))

handoff: $(FINAL_DIR)/$(DESIGN).gds
	$(call handoff_views,$(FINAL_DIR),$(call handoff_dir,s140,base),$(SDC_FUNC),s140)
ifneq ($(filter s160,$(HANDOFF_GRADES_$(DESIGN))),)
	$(call handoff_views,$(FINAL_DIR),$(call handoff_dir,s160,base),$(SDC_FUNC),s160)
endif

# ----------------------------------------------------------------------------
# Checks and benches
# ----------------------------------------------------------------------------
bench:
	tb/run_bench.sh

# The bench on the fixed levels' function (design_fix1.json, with the reload
# check), the bench's reload checks failing on the wrong function, and its
# region write against a beat failing on a region check that misses the
# encoder's codeword (lmx and lmx_q1k)
.PHONY: bench-fix bench-s160 bench-fix-s160 reload-broken region-edge-broken
bench-fix:
	BENCH_DESIGN=$(GRADE_FIX_DESIGN_s140) tb/run_bench.sh

# Both functions at the 160 MHz grade's period: every run of
# design_s160.json and design_fix1_s160.json carries +period_ns=6.25 ahead
# of the 7.142 ns that the bench script appends, and the bench takes the
# first (build/bench/design_s160/, build/bench/design_fix1_s160/)
bench-s160:
	BENCH_DESIGN=$(GRADE_DESIGN_s160) tb/run_bench.sh

bench-fix-s160:
	BENCH_DESIGN=$(GRADE_FIX_DESIGN_s160) tb/run_bench.sh

reload-broken:
	tests/reload_break.sh

region-edge-broken:
	tests/region_edge_break.sh

model:
	model/run_models.sh

early: $(PLACE_DIR)/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/$(DESIGN).def --out build/signoff/$(DESIGN).early

# The same placed layout's constraints held to the 160 MHz grade's limits
.PHONY: early-s160
early-s160: $(PLACE_DIR)/$(DESIGN).def
	signoff run signoff/$(call grade_level,s160,base).toml --early $(PLACE_DIR)/$(DESIGN).def \
	    --out build/signoff/$(call grade_level,s160,base).early

# The ECO revision's constraints (its revised port budgets over the base's
# functional constraints) in both grades, on the base's placed layout: the
# revision moves port cells and pins of that layout, and keeps its ports,
# clocks and registers, which are all that the early check reads
.PHONY: early-eco early-eco-s160
early-eco: $(PLACE_DIR)/$(DESIGN).def
	signoff run signoff/$(call grade_level,s140,eco).toml --early $(PLACE_DIR)/$(DESIGN).def \
	    --out build/signoff/$(call grade_level,s140,eco).early

early-eco-s160: $(PLACE_DIR)/$(DESIGN).def
	signoff run signoff/$(call grade_level,s160,eco).toml --early $(PLACE_DIR)/$(DESIGN).def \
	    --out build/signoff/$(call grade_level,s160,eco).early

# Legal placement, fixed macros and connected supplies of the placed stage
.PHONY: check-place
check-place: $(PLACE_DIR)/$(DESIGN).odb
	@INPUT_ODB=$(PLACE_DIR)/$(DESIGN).odb $(RUN_PNR) flow/check_place.tcl > $(PLACE_DIR)/check_place.log 2>&1; \
	status=$$?; grep '^check_place' $(PLACE_DIR)/check_place.log || tail -5 $(PLACE_DIR)/check_place.log; exit $$status

# Clock insertion, skew, macro lead and slew at each corner
CLOCK_STAGE ?= $(CTS_DIR)
.PHONY: clock-report
clock-report:
	@status=0; for corner in slow fast typ; do \
	    INPUT_ODB=$(CLOCK_STAGE)/$(DESIGN).odb CORNER=$$corner REPORT=$(CLOCK_STAGE)/clock_$$corner.rpt \
	        $(RUN_PNR) flow/clock_report.tcl > $(CLOCK_STAGE)/clock_$$corner.log 2>&1 || status=1; \
	    cat $(CLOCK_STAGE)/clock_$$corner.rpt; \
	done; exit $$status

include tools/checks.mk
include eco/eco.mk
include eco/metal_route.mk
include tools/netlist_bench.mk
include flow/clock_power.mk
include flow/path_table.mk
include flow/load_rate.mk
include flow/spares.mk
include tests/lockstep.mk
include tests/txn_compare.mk
include tests/grade_check.mk
include tests/mutant_checks.mk

# ----------------------------------------------------------------------------
# Sign-off of both revisions in both grades
# ----------------------------------------------------------------------------
# Every level from its sources to GDS and hand-off views of both grades, then
# the sign-off command on the four levels in each grade (eight
# configurations, constraints/grades.mk: lmx, lmx_eco, lmx_fix1 and
# lmx_eco_fix1 at 140 MHz, lmx_s160, lmx_s160_eco, lmx_s160_fix1 and
# lmx_s160_eco_fix1 at 160 MHz, each on the same layout as its 140 MHz twin)
# and the project's own checks, with the check that the grades' figures
# agree everywhere and the reports of
# the cells by class, the repair buffers by net class, the lockstep run
# against release 1.3's RTL and the mutants on the clock gate enables (with
# lmx_axil's enable mutants side by side with its RTL), the
# load and enable rates, the clock network's power by part and the spare
# cells, each behind its test on faulty copies. Each step
# runs even after an earlier one fails, so one run lists every miss.
SIGNOFF_JOBS   := 7
SIGNOFF_FLAGS  ?=
SIGNOFF_CHECKS := signoff-runs grades grades-broken \
                  signoff-clocks scan-flush scan-flush-broken xcheck xcheck-broken \
                  equiv-final signoff-targets check-place model eco-frozen eco-frozen-broken \
                  netlist-bench eco-netlist-bench netlist-bench-broken \
                  cell-classes cell-classes-broken repair-classes repair-classes-broken \
                  lockstep lockstep-broken enable-mutants enable-mutants-broken axil-side axil-side-broken \
                  load-rate gate-rate clock-power clock-power-broken load-rate-broken spares spares-broken

.PHONY: signoff signoff-base signoff-eco signoff-base-s160 signoff-eco-s160 signoff-clocks signoff-targets

signoff: final handoff eco eco-handoff fix fix-handoff eco-fix eco-fix-handoff
	@passed=0; failed=0; \
	for step in $(SIGNOFF_CHECKS); do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "signoff: $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release bars: nothing may be open, and the figures are compared with
# runs/signoff.csv. The sign-off command records figures only outside a
# release, so make record renews that file from the layouts already built,
# one set of rows for each of the eight configurations.
.PHONY: release record
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The sign-off command on each configuration, the 140 MHz grade's first
SIGNOFF_RUNS := signoff-base signoff-eco signoff-fix signoff-eco-fix \
                signoff-base-s160 signoff-eco-s160 signoff-fix-s160 signoff-eco-fix-s160

record:
	$(MAKE) --no-print-directory $(SIGNOFF_RUNS) SIGNOFF_FLAGS=--record

# The eight sign-off runs of make signoff, SIGNOFF_PARALLEL at a time, each
# with SIGNOFF_JOBS jobs, every one run even after another fails; each run's
# output goes to build/signoff/NAME.log, and its verdict line is printed.
SIGNOFF_PARALLEL := 2
.PHONY: signoff-runs $(addsuffix -logged,$(SIGNOFF_RUNS))
signoff-runs:
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_PARALLEL) $(addsuffix -logged,$(SIGNOFF_RUNS))

$(addsuffix -logged,$(SIGNOFF_RUNS)): %-logged:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory $* > build/signoff/$*.log 2>&1; status=$$?; \
	echo "$*: $$(grep '^SIGNOFF ' build/signoff/$*.log | tail -1 || echo 'no verdict line')"; exit $$status

# One configuration, its output in build/signoff/NAME: $(1) grade, $(2) level
signoff_run = signoff run signoff/$(call grade_level,$(1),$(2)).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
              --out build/signoff/$(call grade_level,$(1),$(2))

signoff-base:
	$(call signoff_run,s140,base)

signoff-eco:
	$(call signoff_run,s140,eco)

signoff-base-s160:
	$(call signoff_run,s160,base)

signoff-eco-s160:
	$(call signoff_run,s160,eco)

signoff-clocks:
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=$(FINAL_DIR)
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=$(ECO_FINAL_DIR)

# Verdicts and worst paths of the last sign-off run, for runs/
.PHONY: signoff-excerpt
SIGNOFF_EXCERPT_CONFIGS = $(GRADE_CONFIGS)
signoff-excerpt:
	python3 flow/signoff_excerpt.py "make signoff at commit $$(git rev-parse --short HEAD)" \
	    $(foreach name,$(SIGNOFF_EXCERPT_CONFIGS),build/signoff/$(name)/report.json) > build/signoff/excerpt.txt
	@cat build/signoff/excerpt.txt

signoff-targets:
	python3 flow/check_targets.py $(PLACE_DIR)/$(DESIGN).def $(wildcard flow/*.tcl flow/*.mk)
include constraints/ci.mk
include flow/views.mk
include eco/fix.mk

# The power targets of the four levels, once their sign-off runs are done
SIGNOFF_CHECKS += power-targets power-targets-broken

# Each stream's link words and accepted beats against release 1.3's RTL, in
# separate simulations (tests/txn_compare.mk), and the comparison's test on
# faulty copies
SIGNOFF_CHECKS += txn-compare txn-compare-broken

# The bench's region write against a beat failing on a region check that
# misses the encoder's codeword (tests/region_edge_break.sh)
SIGNOFF_CHECKS += region-edge-broken

# make ci also runs the side-by-side test of the AXI4-Lite enable mutants
# (tests/mutant_checks.mk), about half a minute, after the lockstep
CI_STEPS := $(patsubst lockstep,lockstep axil-side,$(CI_STEPS))

# lmx_q1k, the derivative, with its sign-off run and its checks
include flow/derivative.mk

# ----------------------------------------------------------------------------
# Bench and transaction comparison of lmx_q1k
# ----------------------------------------------------------------------------
# The bench on design_q1k.json (build/bench/design_q1k/) and its depth cases
# failing on faulty copies of lmx_q1k's RTL, and lmx_q1k's link words and
# accepted beats against lmx_fix1's RTL with the comparison's test on faulty
# copies (tests/txn_compare.mk), which make signoff runs
.PHONY: bench-q1k bench-q1k-broken
bench-q1k:
	BENCH_DESIGN=design_q1k.json tb/run_bench.sh

bench-q1k-broken:
	tests/q1k_break.sh

SIGNOFF_CHECKS += bench-q1k-broken txn-compare-q1k txn-compare-q1k-broken

# make ci also takes lmx_q1k's design description and bench through the
# sign-off command, as for the 160 MHz grade; coverage and mutants of the
# shared RTL are those of ci-signoff
.PHONY: ci-signoff-q1k
ci-signoff-q1k:
	signoff run signoff/lmx_q1k.toml --only design,bench -j 4 --out build/signoff/ci_q1k

CI_STEPS += ci-signoff-q1k

# lmx_q1k's constraints and taps held to its locked limits on its placed
# layout (synthesis, floorplan and placement, about a minute); make ci runs
# it in ci-early-levels (constraints/ci.mk)
.PHONY: early-q1k
early-q1k:
	$(Q1K_MAKE) place
	signoff run signoff/$(Q1K).toml --early $(Q1K_BUILD)/3_place/$(Q1K).def --out build/signoff/$(Q1K).early

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
