# ============================================================================
# metal_route.mk: metal-only ECO on a routed DEF, and the GDS mask comparison
# ============================================================================
# A stage that applies a patch of connection changes (a JSON file, see
# eco/metal_patch.py) to a routed DEF and routes only the nets that it
# touches, on Metal1 to Metal4, while every other wire stays as it is:
#
#   make eco-route START_DEF=build/lmx/6_final/lmx.def PATCH=FILE.json \
#        ECO_ROUTE_DIR=build/lmx_fix1/6_final
#   make eco-route START_DEF=build/lmx_eco/3_final/lmx.def PATCH=FILE.json \
#        ECO_ROUTE_DIR=build/lmx_eco_fix1/3_final ECO_ROUTE_SDC="$(SDC_FUNC) $(ECO_SDC)"
#
# Steps, each failing the stage on a fault:
#   1. metal_patch.py prepare: the new connections, the wiring removed from
#      nets that lose a pin, and the plan of what to route (prepare.txt);
#   2. metal_route.tcl: a scratch session from the DEF that holds every
#      other net as special wiring and routes the plan's nets (route/);
#   3. metal_patch.py splice and verify: the new wiring spliced into the
#      DEF as text; every untouched net and every line outside NETS the
#      same as in START_DEF, the touched nets' pins as the patch gives, and
#      every removed or added shape on ECO_LAYERS (verify.txt);
#   4. metal_check.tcl on START_DEF and on the new DEF, and metal_patch.py
#      checks: no new design rule violation around the changed wiring, no
#      antenna violation on a touched net, the pins in the database as the
#      patch gives (checks_report.txt);
#   5. metal_final.tcl: database, netlist, parasitics of each RC corner and
#      timing, as flow/final.tcl writes them (final/), and the GDS by the
#      flow's own DEF-to-GDS step, with the KLayout technology file in the
#      stage folder, beside the DEF, since its LEF paths count from there.
# ECO_ROUTE_LAYERS are the router's layers for the new wires; pins are
# reached on Metal1 below them. ECO_LAYERS are the layers on which wiring
# may be removed or added.

ECO_ROUTE_LAYERS ?= Metal2-Metal4
ECO_LAYERS       ?= Metal1-Metal4
ECO_ROUTE_SDC    ?= $(SDC_FUNC)
ECO_MASKS        := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
KIT_LYP          := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_LEFS          = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# Seconds since the time in file $(1), in a recipe
elapsed = $$(echo "$$(date +%s.%N) - $$(cat $(1))" | bc | xargs printf '%.1f')

.PHONY: eco-route eco-route-test eco-route-signoff eco-route-broken eco-route-checks-broken gds-layers \
        gds-layers-broken

# The flow's DEF-to-GDS step: $(1) DEF, $(2) GDS; the technology file is
# written beside the DEF
define def_to_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(dir $(1))klayout.lyt --lef-files $(ECO_LEFS) \
	    --reference-dir $(dir $(1)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1) -rd "in_files=$(CELL_GDS) $(MACRO_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(2) -rd tech_file=$(dir $(1))klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(dir $(1))gds.log 2>&1 || { tail -5 $(dir $(1))gds.log; exit 1; }
endef

# One run of the checks of step 4 on a DEF: $(1) DEF, $(2) output folder,
# $(3) 1 to check the pins
define metal_check
	CHECK_DEF=$(1) CHECK_LIST=$(ECO_ROUTE_DIR)/checks.txt CHECK_OUT=$(2) CHECK_PINS=$(3) \
	    $(RUN_PNR) eco/metal_check.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
	@grep '^metal-check' $(2).log
endef

eco-route:
	@test -n "$(START_DEF)" -a -n "$(PATCH)" -a -n "$(ECO_ROUTE_DIR)" || \
	    { echo "eco-route: FAIL: give START_DEF, PATCH and ECO_ROUTE_DIR"; exit 1; }
	@test -s $(START_DEF) || { echo "eco-route: FAIL: no $(START_DEF)"; exit 1; }
	@test -s $(PATCH) || { echo "eco-route: FAIL: no $(PATCH)"; exit 1; }
	rm -rf $(ECO_ROUTE_DIR)
	@mkdir -p $(ECO_ROUTE_DIR)
	@date +%s.%N > $(ECO_ROUTE_DIR)/start_time
	ECO_LAYERS=$(ECO_LAYERS) python3 eco/metal_patch.py prepare $(START_DEF) $(PATCH) $(ECO_ROUTE_DIR) $(ECO_LEFS)
	$(call timed,$(ECO_ROUTE_DIR)/route,ECO_DIR=$(ECO_ROUTE_DIR) ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) \
	    $(RUN_PNR) eco/metal_route.tcl)
	@grep '^metal-route' $(ECO_ROUTE_DIR)/route/log.txt
	python3 eco/metal_patch.py splice $(ECO_ROUTE_DIR) $(ECO_ROUTE_DIR)/routed.def $(ECO_ROUTE_DIR)/$(DESIGN).def
	python3 flow/def_wire_order.py $(ECO_ROUTE_DIR)/$(DESIGN).def $(ECO_ROUTE_DIR)/$(DESIGN).def
	ECO_LAYERS=$(ECO_LAYERS) python3 eco/metal_patch.py verify $(START_DEF) $(ECO_ROUTE_DIR)/$(DESIGN).def \
	    $(ECO_ROUTE_DIR) $(ECO_LEFS)
	$(call metal_check,$(START_DEF),$(ECO_ROUTE_DIR)/check_start,0)
	$(call metal_check,$(ECO_ROUTE_DIR)/$(DESIGN).def,$(ECO_ROUTE_DIR)/check_final,1)
	python3 eco/metal_patch.py checks $(ECO_ROUTE_DIR)
	$(call timed,$(ECO_ROUTE_DIR)/final,ECO_DIR=$(ECO_ROUTE_DIR) "ECO_ROUTE_SDC=$(ECO_ROUTE_SDC)" \
	    $(RUN_PNR) eco/metal_final.tcl)
	$(call def_to_gds,$(ECO_ROUTE_DIR)/$(DESIGN).def,$(ECO_ROUTE_DIR)/$(DESIGN).gds)
	@cat $(ECO_ROUTE_DIR)/timing/summary.rpt
	@echo "eco-route: $(call elapsed,$(ECO_ROUTE_DIR)/start_time) s" \
	    | tee $(ECO_ROUTE_DIR)/runtime.txt

# ----------------------------------------------------------------------------
# GDS mask comparison
# ----------------------------------------------------------------------------
# The layers of GDS_B that differ from GDS_A; fails if one outside
# GDS_ALLOWED changed, or if any cell or its place differs.
GDS_A       ?= $(FINAL_DIR)/$(DESIGN).gds
GDS_B       ?= $(ECO_ROUTE_DIR)/$(DESIGN).gds
GDS_ALLOWED ?= $(ECO_MASKS)
GDS_BROKEN_DIR := build/gds_layers_broken

gds-layers:
	$(PYTHON_EXE) eco/gds_layers.py $(GDS_A) $(GDS_B) $(KIT_LYP) $(GDS_ALLOWED)

# The comparison's own test: it must fail on a copy of GDS_A with one
# Metal5 shape of the top cell moved by 0.42 um, and on one with one cell
# instance moved by one site
gds-layers-broken:
	@test -s $(GDS_A) || { echo "gds-layers-broken: FAIL: no $(GDS_A)"; exit 1; }
	@mkdir -p $(GDS_BROKEN_DIR)
	@for change in metal5 instance; do \
	    $(PYTHON_EXE) tests/gds_layers_break.py $(GDS_A) $(GDS_BROKEN_DIR)/$$change.gds $$change || exit 1; \
	    if $(PYTHON_EXE) eco/gds_layers.py $(GDS_A) $(GDS_BROKEN_DIR)/$$change.gds $(KIT_LYP) $(ECO_MASKS) \
	            > $(GDS_BROKEN_DIR)/$$change.log 2>&1; then \
	        echo "gds-layers-broken: FAIL: the comparison passes a copy with a $$change change"; exit 1; \
	    fi; \
	    grep -E "NOT ALLOWED|fault:|FAIL" $(GDS_BROKEN_DIR)/$$change.log; \
	done
	@grep -q "Metal5 .*changed  NOT ALLOWED" $(GDS_BROKEN_DIR)/metal5.log || \
	    { echo "gds-layers-broken: FAIL: Metal5 is not listed as changed"; exit 1; }
	@grep -q "fault: 1 instance(s) of .* in the first file only" $(GDS_BROKEN_DIR)/instance.log || \
	    { echo "gds-layers-broken: FAIL: the moved instance is not listed"; exit 1; }
	@echo "gds-layers-broken: PASS: the comparison fails on a moved Metal5 shape and on a moved cell"

# ----------------------------------------------------------------------------
# Test on a routed base without spare cells
# ----------------------------------------------------------------------------
# A scratch copy of ECO_TEST_DEF (release run r13's base, whose fill cells
# tests/cases names) gets four gates in place of fill cells; a first patch
# ties their inputs to a tie cell among them (a new net), and a second
# patch exercises the three kinds of touched net: new nets, a register's D
# pin taken over (its net, which has Metal5 wiring, loses the pin and gains
# a spare input), a new load on a long net with Metal5 wiring, and the tie
# net losing three inputs. Each patched layout's GDS is compared with the
# GDS of the layout it started from and with the scratch copy's own.
ECO_TEST_DEF ?= $(FINAL_DIR)/$(DESIGN).def
ECO_TEST_DIR ?= build/eco_route_test

eco-route-test:
	@test -s $(ECO_TEST_DEF) || { echo "eco-route-test: FAIL: no $(ECO_TEST_DEF)"; exit 1; }
	@rm -rf $(ECO_TEST_DIR); mkdir -p $(ECO_TEST_DIR)/spares
	@date +%s.%N > $(ECO_TEST_DIR)/start_time
	python3 tests/spare_cells.py $(ECO_TEST_DEF) tests/cases/ecoroute_spares.json $(ECO_TEST_DIR)/spares/$(DESIGN).def $(CELL_LEF)
	$(call def_to_gds,$(ECO_TEST_DIR)/spares/$(DESIGN).def,$(ECO_TEST_DIR)/spares/$(DESIGN).gds)
	$(MAKE) --no-print-directory eco-route START_DEF=$(ECO_TEST_DIR)/spares/$(DESIGN).def \
	    PATCH=tests/cases/ecoroute_tie.json ECO_ROUTE_DIR=$(ECO_TEST_DIR)/tied
	$(MAKE) --no-print-directory eco-route START_DEF=$(ECO_TEST_DIR)/tied/$(DESIGN).def \
	    PATCH=tests/cases/ecoroute_patch.json ECO_ROUTE_DIR=$(ECO_TEST_DIR)/patched
	$(PYTHON_EXE) eco/gds_layers.py $(ECO_TEST_DIR)/tied/$(DESIGN).gds $(ECO_TEST_DIR)/patched/$(DESIGN).gds \
	    $(KIT_LYP) $(ECO_MASKS) | tee $(ECO_TEST_DIR)/gds_patched_tied.txt
	$(PYTHON_EXE) eco/gds_layers.py $(ECO_TEST_DIR)/spares/$(DESIGN).gds $(ECO_TEST_DIR)/patched/$(DESIGN).gds \
	    $(KIT_LYP) $(ECO_MASKS) | tee $(ECO_TEST_DIR)/gds_patched_spares.txt
	@echo "eco-route-test: PASS in $(call elapsed,$(ECO_TEST_DIR)/start_time) s" \
	    | tee $(ECO_TEST_DIR)/runtime.txt

# The sign-off's routing, antenna and LVS checks on the patched test layout,
# from a scratch configuration in the test folder: the project's
# configuration with files.def, gds and synth at the patched layout
eco-route-signoff:
	@test -s $(ECO_TEST_DIR)/patched/$(DESIGN).gds || { echo "eco-route-signoff: FAIL: run make eco-route-test first"; exit 1; }
	sed -e 's|^synth *=.*|synth = "$(ECO_TEST_DIR)/patched/$(DESIGN).v"|' \
	    -e 's|^def *=.*|def   = "$(ECO_TEST_DIR)/patched/$(DESIGN).def"|' \
	    -e 's|^gds *=.*|gds   = "$(ECO_TEST_DIR)/patched/$(DESIGN).gds"|' \
	    signoff/$(DESIGN).toml > $(ECO_TEST_DIR)/signoff.toml
	@grep -A3 '^\[files\]' $(ECO_TEST_DIR)/signoff.toml
	signoff run $(ECO_TEST_DIR)/signoff.toml --only routing,antenna,lvs -j 4 --out $(ECO_TEST_DIR)/signoff

# The stage's own tests, on the layouts of make eco-route-test: it must stop
#   - on a patch whose lost pin hangs on a Metal5 branch (a register's D pin
#     whose net reaches it on Metal5 from its only other pin), with the
#     stage's layers cut to Metal3 and Metal4, so that nothing between the
#     pin and the Metal5 wiring can go (with Metal1 to Metal4, the branch is
#     cut below its Metal5 wiring, which stays as a stub);
#   - in verify, on a copy of the patched DEF with one Metal5 wire of an
#     untouched net moved and one pin taken off a touched net;
#   - in the design rule comparison, on a copy of the patched DEF in which a
#     touched net has a copy of another net's Metal3 wire (a short);
#   - in routing, on a copy of the tied DEF in which a wire of another net
#     covers a spare input that the patch connects.
ECO_BROKEN_DIR := $(ECO_TEST_DIR)/broken

eco-route-broken:
	@test -s $(ECO_TEST_DIR)/patched/$(DESIGN).def || { echo "eco-route-broken: FAIL: run make eco-route-test first"; exit 1; }
	@rm -rf $(ECO_BROKEN_DIR); mkdir -p $(ECO_BROKEN_DIR)/verify $(ECO_BROKEN_DIR)/checks
	! ECO_LAYERS=Metal3-Metal4 python3 eco/metal_patch.py prepare $(ECO_TEST_DIR)/tied/$(DESIGN).def \
	    tests/cases/ecoroute_metal5.json $(ECO_BROKEN_DIR)/metal5 $(ECO_LEFS) > $(ECO_BROKEN_DIR)/metal5.log 2>&1
	@grep "^metal-eco: FAIL: .* still touches the lost pin" $(ECO_BROKEN_DIR)/metal5.log
	python3 tests/eco_route_break.py untouched $(ECO_TEST_DIR)/patched/$(DESIGN).def $(ECO_BROKEN_DIR)/untouched.def \
	    $(ECO_TEST_DIR)/patched/plan.json
	python3 tests/eco_route_break.py pins $(ECO_BROKEN_DIR)/untouched.def $(ECO_BROKEN_DIR)/verify.def \
	    $(ECO_TEST_DIR)/patched/plan.json
	@cp $(ECO_TEST_DIR)/patched/plan.json $(ECO_BROKEN_DIR)/verify/
	! python3 eco/metal_patch.py verify $(ECO_TEST_DIR)/tied/$(DESIGN).def $(ECO_BROKEN_DIR)/verify.def \
	    $(ECO_BROKEN_DIR)/verify $(ECO_LEFS) > $(ECO_BROKEN_DIR)/verify.log 2>&1
	@grep "^metal-eco: fault: net .*, which the patch does not touch, changed" $(ECO_BROKEN_DIR)/verify.log
	@grep "^metal-eco: fault: net .*: connections" $(ECO_BROKEN_DIR)/verify.log
	python3 tests/eco_route_break.py short $(ECO_TEST_DIR)/patched/$(DESIGN).def $(ECO_BROKEN_DIR)/short.def \
	    $(ECO_TEST_DIR)/patched/checks.txt $(ECO_TEST_DIR)/patched/plan.json
	@cp -r $(ECO_TEST_DIR)/patched/check_start $(ECO_TEST_DIR)/patched/checks.txt $(ECO_BROKEN_DIR)/checks/
	CHECK_DEF=$(ECO_BROKEN_DIR)/short.def CHECK_LIST=$(ECO_BROKEN_DIR)/checks/checks.txt \
	    CHECK_OUT=$(ECO_BROKEN_DIR)/checks/check_final CHECK_PINS=1 \
	    $(RUN_PNR) eco/metal_check.tcl > $(ECO_BROKEN_DIR)/checks/check_final.log 2>&1
	! python3 eco/metal_patch.py checks $(ECO_BROKEN_DIR)/checks > $(ECO_BROKEN_DIR)/checks.log 2>&1
	@grep "^metal-eco: new violation: " $(ECO_BROKEN_DIR)/checks.log
	python3 tests/eco_route_break.py shut $(ECO_TEST_DIR)/tied/$(DESIGN).def $(ECO_BROKEN_DIR)/shut.def \
	    spare_g00_nand2_0 A $(ECO_LEFS)
	! $(MAKE) --no-print-directory eco-route START_DEF=$(ECO_BROKEN_DIR)/shut.def PATCH=tests/cases/ecoroute_patch.json \
	    ECO_ROUTE_DIR=$(ECO_BROKEN_DIR)/shut > $(ECO_BROKEN_DIR)/shut.log 2>&1
	@grep -E "DRT-0073|^metal-route: FAIL" $(ECO_BROKEN_DIR)/shut.log
	@echo "eco-route-broken: PASS: the stage stops on a Metal5 branch, an untouched net moved, a pin missing, a short and a spare input shut in"

# The checks that the reload check's route brought, on the output of a
# finished make eco-route (ECO_CHECKED_DIR, started from ECO_CHECKED_START):
#   - verify, on a copy of its DEF in which a touched net has a Metal4 wire
#     across a macro, and on one in which the first net that gained a
#     branch has lost its anchor vias (its old wiring no longer reaches the
#     anchor pin: its pins are in two pieces);
#   - the routing session's guide check, with the held wiring of the nets
#     that gain a branch made special before global routing
#     (ECO_ROUTE_FAULT), as the stage did at first.
ECO_CHECKED_DIR   ?= $(ECO_TEST_DIR)/patched
ECO_CHECKED_START ?= $(ECO_TEST_DIR)/tied/$(DESIGN).def
ECO_CHECKS_BROKEN_DIR := build/eco_route_checks_broken

eco-route-checks-broken:
	@test -s $(ECO_CHECKED_DIR)/$(DESIGN).def -a -s $(ECO_CHECKED_DIR)/plan.json || \
	    { echo "eco-route-checks-broken: FAIL: no finished make eco-route in $(ECO_CHECKED_DIR)"; exit 1; }
	@rm -rf $(ECO_CHECKS_BROKEN_DIR); mkdir -p $(ECO_CHECKS_BROKEN_DIR)/macro $(ECO_CHECKS_BROKEN_DIR)/open \
	    $(ECO_CHECKS_BROKEN_DIR)/guides
	@for change in macro open; do \
	    python3 tests/eco_route_break.py $$change $(ECO_CHECKED_DIR)/$(DESIGN).def $(ECO_CHECKS_BROKEN_DIR)/$$change.def \
	        $(ECO_CHECKED_DIR)/plan.json $(ECO_LEFS) || exit 1; \
	    cp $(ECO_CHECKED_DIR)/plan.json $(ECO_CHECKS_BROKEN_DIR)/$$change/; \
	    if ECO_LAYERS=$(ECO_LAYERS) python3 eco/metal_patch.py verify $(ECO_CHECKED_START) \
	            $(ECO_CHECKS_BROKEN_DIR)/$$change.def $(ECO_CHECKS_BROKEN_DIR)/$$change $(ECO_LEFS) \
	            > $(ECO_CHECKS_BROKEN_DIR)/$$change.log 2>&1; then \
	        echo "eco-route-checks-broken: FAIL: verify passes a copy with a $$change fault"; exit 1; \
	    fi; \
	done
	@grep "^metal-eco: fault: net .*: added wiring on Metal4 lies over macro" $(ECO_CHECKS_BROKEN_DIR)/macro.log
	@grep "^metal-eco: fault: net .*: its pins are in 2 pieces" $(ECO_CHECKS_BROKEN_DIR)/open.log
	@cp $(ECO_CHECKED_DIR)/unrouted.def $(ECO_CHECKED_DIR)/plan.tcl $(ECO_CHECKS_BROKEN_DIR)/guides/
	! ECO_DIR=$(ECO_CHECKS_BROKEN_DIR)/guides ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) ECO_ROUTE_FAULT=hold_before_global_route \
	    $(RUN_PNR) eco/metal_route.tcl > $(ECO_CHECKS_BROKEN_DIR)/guides.log 2>&1
	@grep "^metal-route: FAIL: global routing gave no guides to" $(ECO_CHECKS_BROKEN_DIR)/guides.log
	@echo "eco-route-checks-broken: PASS: verify fails on a wire across a macro and on an anchor cut off," \
	    "the session on nets without guides"
