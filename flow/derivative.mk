# ============================================================================
# derivative.mk: lmx_q1k beside the released levels
# ============================================================================
# Included at the end of the Makefile. lmx_q1k (LMX architecture plan,
# section 14) goes through the same flow stages as lmx with DESIGN=lmx_q1k,
# in build/lmx_q1k/, at its one grade, 140 MHz (constraints/grades.mk); its
# hand-off views go to build/handoff/lmx_q1k/. It has no ECO revision and no
# metal-only level. From the base's make (DESIGN=lmx):
#   make q1k                its final layout and hand-off views
#   make signoff-q1k        its sign-off configuration, signoff/lmx_q1k.toml,
#                           output in build/signoff/lmx_q1k/ (make signoff
#                           runs it with the eight others, make record too)
# and the project's checks on it, which make signoff runs after its own:
#   q1k-clocks              the clock report on the final layout at every corner
#   q1k-check-place         legal placement, fixed macros, connected supplies
#   q1k-equiv               eqcheck of the final netlist against the RTL
#   q1k-scan-flush          each scan chain's flush on the final netlist
#   q1k-paths               the worst path of each path group of the plan
#   q1k-netlist-bench       the bench on the final netlist (tools/netlist_bench.mk),
#                           and q1k-netlist-bench-broken, its test on a faulty copy
#   q1k-handoff-read        the hand-off views read as a top level reads them
#   q1k-spares              the spare cells of the final layout
#   q1k-targets             the level's own bars on the sign-off's figures and
#                           the views' hold (flow/level_targets.py), and
#                           q1k-targets-broken, its test on faulty copies
# Each runs the base's target in a make of its own with DESIGN=lmx_q1k, and
# where the base's target writes to a folder shared by all levels, with a
# folder of lmx_q1k's own.

Q1K            := lmx_q1k
Q1K_BUILD      := build/$(Q1K)
Q1K_MAKE        = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) DESIGN=$(Q1K) GRADE=s140
Q1K_CHECKS     := q1k-clocks q1k-check-place q1k-equiv q1k-scan-flush q1k-paths q1k-netlist-bench q1k-netlist-bench-broken q1k-handoff-read \
                  q1k-spares q1k-targets q1k-targets-broken

.PHONY: q1k signoff-q1k $(Q1K_CHECKS)

q1k:
	$(Q1K_MAKE) final handoff

signoff-q1k:
	signoff run signoff/$(Q1K).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(Q1K)

# make signoff builds lmx_q1k with the released levels, and its sign-off
# run goes with theirs (signoff-runs, SIGNOFF_PARALLEL at a time) and with
# make record's
signoff: q1k
SIGNOFF_RUNS += signoff-q1k
SIGNOFF_EXCERPT_CONFIGS += $(Q1K)

.PHONY: signoff-q1k-logged
signoff-q1k-logged:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory signoff-q1k > build/signoff/signoff-q1k.log 2>&1; status=$$?; \
	echo "signoff-q1k: $$(grep '^SIGNOFF ' build/signoff/signoff-q1k.log | tail -1 || echo 'no verdict line')"; exit $$status

q1k-clocks:
	$(Q1K_MAKE) clock-report CLOCK_STAGE=$(Q1K_BUILD)/6_final

q1k-check-place:
	$(Q1K_MAKE) check-place

q1k-equiv:
	$(Q1K_MAKE) equiv-final EQUIV_DIR=$(Q1K_BUILD)/checks/equiv

# The scan flush of tools/checks.mk on the final netlist, in lmx_q1k's
# folder, with its macros' models and the define under which the flush
# bench takes lmx_q1k
q1k-scan-flush:
	$(Q1K_MAKE) q1k-scan-flush-final

.PHONY: q1k-scan-flush-final
q1k-scan-flush-final: export SIM_MACROS = $(MACROS)
q1k-scan-flush-final: export SIM_DEFINES = $(SYNTH_DEFINES)
q1k-scan-flush-final:
	$(call check_run,$(Q1K_BUILD)/checks/scanflush,$(call scan_flush,$(FINAL_DIR)/$(DESIGN).v,$(Q1K_BUILD)/checks/scanflush))

q1k-netlist-bench:
	$(Q1K_MAKE) netlist-bench

# The worst path of each path group of the plan on the final layout at
# 140 MHz, slow corner (flow/path_table.tcl), with the SRAM read and the
# macro inputs among them
Q1K_PATHS := $(Q1K_BUILD)/checks/paths
q1k-paths:
	$(Q1K_MAKE) q1k-paths-final

.PHONY: q1k-paths q1k-paths-final
q1k-paths-final:
	@mkdir -p $(Q1K_PATHS)
	INPUT_ODB=$(FINAL_DIR)/$(DESIGN).odb SPEF=$(FINAL_DIR)/$(DESIGN).slow.spef FAST_LIBS= REPORT_DIR=$(Q1K_PATHS) \
	    TABLE=$(Q1K_PATHS)/table.txt $(RUN_PNR) flow/path_table.tcl > $(Q1K_PATHS)/log.txt 2>&1 \
	    || { tail -5 $(Q1K_PATHS)/log.txt; exit 1; }
	@cat $(Q1K_PATHS)/table.txt

q1k-netlist-bench-broken:
	$(Q1K_MAKE) netlist-bench-broken

q1k-handoff-read:
	$(Q1K_MAKE) handoff-read VIEWS_READ=$(Q1K_BUILD)/checks/views_read

q1k-spares:
	$(Q1K_MAKE) spares

# The level's own bars (LMX architecture plan, section 14, and the
# project's plan, section 17.7): setup and hold margins at the sign-off,
# hold in the hand-off views at every corner, and the cell, area and power
# bars set from the level's first full pass (sections 17.8 and 17.12), run
# r22: 28,680 synthesized cells, 769,870 um2 of cells and 41.898 mW, each
# bar 0.4% to 1.5% above (the same area bar as make spares', flow/spares.mk)
Q1K_SETUP_MIN_NS      := 0.20
Q1K_HOLD_MIN_NS       := 0.020
Q1K_CELLS_MAX         := 28800
Q1K_CELL_AREA_MAX_UM2 := 773000
Q1K_POWER_MAX_MW      := 42.5
Q1K_REPORT            := build/signoff/$(Q1K)/report.json
Q1K_VIEWS_LOG         := $(Q1K_BUILD)/checks/views_read/$(Q1K)/func.log
Q1K_BARS               = --bar 'setup_slack_ns >= $(Q1K_SETUP_MIN_NS)' --bar 'hold_slack_ns >= $(Q1K_HOLD_MIN_NS)' \
                         --bar 'synth_cells <= $(Q1K_CELLS_MAX)' --bar 'cell_area_um2 <= $(Q1K_CELL_AREA_MAX_UM2)' \
                         --bar 'power_mw <= $(Q1K_POWER_MAX_MW)'
q1k_targets            = python3 flow/level_targets.py --level $(Q1K) --report $(1) $(Q1K_BARS) \
                         --views-log $(2) --views-hold-min $(Q1K_HOLD_MIN_NS)

q1k-targets:
	$(call q1k_targets,$(Q1K_REPORT),$(Q1K_VIEWS_LOG))

# The check's own test: copies of the report with the setup slack at
# 0.199 ns and with no power figure, and a copy of the views' log without
# its fast corner's line; each must fail with its own line
Q1K_TARGETS_BROKEN := $(Q1K_BUILD)/checks/targets_broken
q1k-targets-broken:
	@rm -rf $(Q1K_TARGETS_BROKEN); mkdir -p $(Q1K_TARGETS_BROKEN)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["setup_slack_ns"] = 0.199; \
	    json.dump(r, open(sys.argv[2], "w"))' $(Q1K_REPORT) $(Q1K_TARGETS_BROKEN)/setup.json
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["figures"]["power_mw"]; \
	    json.dump(r, open(sys.argv[2], "w"))' $(Q1K_REPORT) $(Q1K_TARGETS_BROKEN)/power.json
	grep -v ': fast corner: worst setup' $(Q1K_VIEWS_LOG) > $(Q1K_TARGETS_BROKEN)/func.log
	! $(call q1k_targets,$(Q1K_TARGETS_BROKEN)/setup.json,$(Q1K_VIEWS_LOG)) > $(Q1K_TARGETS_BROKEN)/setup.log
	@grep -q '^FAIL $(Q1K): setup_slack_ns 0.199 (>= 0.2;' $(Q1K_TARGETS_BROKEN)/setup.log
	! $(call q1k_targets,$(Q1K_TARGETS_BROKEN)/power.json,$(Q1K_VIEWS_LOG)) > $(Q1K_TARGETS_BROKEN)/power.log
	@grep -q '^level-targets: FAIL: .*: no figure power_mw$$' $(Q1K_TARGETS_BROKEN)/power.log
	! $(call q1k_targets,$(Q1K_REPORT),$(Q1K_TARGETS_BROKEN)/func.log) > $(Q1K_TARGETS_BROKEN)/views.log
	@grep -q '^level-targets: FAIL: .*: no timing line of the fast corner$$' $(Q1K_TARGETS_BROKEN)/views.log
	@echo "q1k-targets-broken: PASS: 3 of 3 faulty copies failed with their lines"

SIGNOFF_CHECKS += $(Q1K_CHECKS)

# The workload's power by part, lmx_q1k against lmx, and the macros' share
# from their Liberty (flow/macro_power.mk), on both sign-off runs of make
# signoff
include flow/macro_power.mk
SIGNOFF_CHECKS += macro-power macro-power-broken
