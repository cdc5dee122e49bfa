# ============================================================================
# netlist_bench.mk: the bench on the final netlists, with control latency and grant loop
# ============================================================================
# Included at the end of the Makefile, behind tools/checks.mk and eco/eco.mk.
# DESIGN selects the design (flow/config.mk): make netlist-bench runs the
# bench on the final netlist of lmx by default and of lmx_q1k with
# DESIGN=lmx_q1k.
# The bench's +test=workload run drives each revision's final netlist through
# the same ports as the RTL, four-state in poppy with the kit's cell and SRAM
# models (tools/sim_check.sh), and then the runs of NETLIST_BENCH_RUNS below.
# The bench holds scan_en and test_mode low in these runs. A check passes
# only when every run ends BENCH PASS and, in the workload run, both figures
# are present and within the limits of the LMX design specification
# (section 1, main targets, and section 12.3, other budgets). The checks read
# the final netlists and never rebuild the layout; a missing netlist fails.

.PHONY: netlist-bench eco-netlist-bench netlist-bench-broken

NETLIST_BENCH_DIR     := build/netlist_bench
NETLIST_BENCH_THREADS := 2
NETLIST_BENCH_WALL    := 300
NETLIST_LATENCY_MAX   := 12
NETLIST_GRANT_LOOP    := 1

# The fault of the check's own test: one link header bit, the top bit of the
# stream number, tied low
NETLIST_BENCH_FAULT   := link_data[63] 0

# The bench, the clock period, the defines and the macros come from the
# design description of DESIGN (DESIGN_JSON, flow/config.mk: design.json
# for lmx, design_q1k.json for lmx_q1k). The defines are the description's
# own followed by its bench's, each once: none for lmx; LMX_RELOAD_CHECK
# and LMX_MACROS_512 for lmx_q1k, under which the bench takes lmx_q1k as
# its design. The runs read the kit's model of each macro that the
# description names (tools/sim_check.sh). A bench, clock period or macro
# list that cannot be read leaves its setting empty, and the run fails on
# it (tools/netlist_bench.sh).
netlist_bench_json = $(shell python3 -c 'import json; description = json.load(open("$(DESIGN_JSON)")); \
                                         print($(1))')
NETLIST_BENCH_TOP     := $(call netlist_bench_json,description["bench"]["top"])
NETLIST_BENCH_FILES   := $(call netlist_bench_json," ".join(description["bench"]["files"]))
NETLIST_BENCH_PERIOD  := $(call netlist_bench_json,next(clock["period_ns"] for clock in description["clocks"] \
                                                        if clock["port"] == "clk"))
NETLIST_BENCH_DEFINES := $(call netlist_bench_json," ".join(dict.fromkeys((description.get("defines") or []) \
                                                        + (description["bench"].get("defines") or []))))
NETLIST_BENCH_MACROS  := $(call netlist_bench_json," ".join(description.get("macros") or []))

NETLIST_BENCH_SETTINGS = $(strip TOP=$(NETLIST_BENCH_TOP) "BENCH=$(NETLIST_BENCH_FILES)" PERIOD_NS=$(NETLIST_BENCH_PERIOD) \
                         THREADS=$(NETLIST_BENCH_THREADS) WALL=$(NETLIST_BENCH_WALL) \
                         LATENCY_MAX=$(NETLIST_LATENCY_MAX) GRANT_LOOP=$(NETLIST_GRANT_LOOP) \
                         "MACROS=$(NETLIST_BENCH_MACROS)" $(if $(NETLIST_BENCH_DEFINES),"DEFINES=$(NETLIST_BENCH_DEFINES)"))

# One workload run: $(1) check name, $(2) revision, $(3) netlist, $(4) folder
netlist_bench = tools/netlist_bench.sh $(1) $(2) $(3) $(4) $(NETLIST_BENCH_SETTINGS)

# The ECO revision is the base's alone: for any other design (lmx_q1k)
# eco-netlist-bench fails, as there is no netlist to run. The check's own
# test keeps the base's folder build/netlist_bench/broken, and another
# design's goes to build/netlist_bench/DESIGN_broken.
NETLIST_BENCH_BASE := lmx

BASE_BENCH_DIR    := $(NETLIST_BENCH_DIR)/$(DESIGN)
ECO_BENCH_DIR     := $(NETLIST_BENCH_DIR)/$(DESIGN)_eco
BROKEN_BENCH_DIR  := $(NETLIST_BENCH_DIR)/$(if $(filter $(NETLIST_BENCH_BASE),$(DESIGN)),broken,$(DESIGN)_broken)

BASE_BENCH_RUN    = $(call netlist_bench,netlist-bench,$(DESIGN),$(FINAL_DIR)/$(DESIGN).v,$(BASE_BENCH_DIR))
ECO_BENCH_RUN     = $(call netlist_bench,eco-netlist-bench,$(DESIGN)_eco,$(ECO_FINAL_DIR)/$(DESIGN).v,$(ECO_BENCH_DIR))

# Further runs of the bench on the same netlists, each in a folder of its
# own under the revision's: the runs that hold the AXI4-Lite master with
# independent channels, the decoder's sweep of single and double errors and
# the scheduler's cases across idle spans (run names as the bench names
# them: the test, then its other plusargs, joined by commas)
NETLIST_BENCH_RUNS := random,seed=1 registers errors sched,first=9,last=14

# $(1) check name, $(2) revision, $(3) netlist, $(4) folder: every further run,
# each one run even after another fails
define netlist_bench_runs
	@status=0; for run in $(NETLIST_BENCH_RUNS); do \
	    $(MAKE) --no-print-directory netlist-bench-run NETLIST_RUN=$$run NETLIST_RUN_CHECK=$(1) \
	        NETLIST_RUN_REVISION=$(2) NETLIST_RUN_NETLIST=$(3) NETLIST_RUN_DIR=$(4)/$$run || status=1; \
	done; exit $$status
endef

.PHONY: netlist-bench-run
netlist-bench-run:
	$(call check_run,$(NETLIST_RUN_DIR),$(call netlist_bench,$(NETLIST_RUN_CHECK),$(NETLIST_RUN_REVISION),$(NETLIST_RUN_NETLIST),$(NETLIST_RUN_DIR)) TEST=$(NETLIST_RUN))

netlist-bench:
	$(call check_run,$(BASE_BENCH_DIR),$(BASE_BENCH_RUN))
	$(call netlist_bench_runs,netlist-bench,$(DESIGN),$(FINAL_DIR)/$(DESIGN).v,$(BASE_BENCH_DIR))

ifeq ($(DESIGN),$(NETLIST_BENCH_BASE))
eco-netlist-bench:
	$(call check_run,$(ECO_BENCH_DIR),$(ECO_BENCH_RUN))
	$(call netlist_bench_runs,eco-netlist-bench,$(DESIGN)_eco,$(ECO_FINAL_DIR)/$(DESIGN).v,$(ECO_BENCH_DIR))
else
eco-netlist-bench:
	@echo "eco-netlist-bench: FAIL: $(DESIGN) has no ECO revision (only $(NETLIST_BENCH_BASE) has one)"; exit 1
endif

# The check's own test: a copy of the design's final netlist with the fault
# above fails on the bench's report of a wrong link word
netlist-bench-broken:
	@test -s $(FINAL_DIR)/$(DESIGN).v || { echo "$@: FAIL: no $(FINAL_DIR)/$(DESIGN).v"; exit 1; }
	@mkdir -p $(BROKEN_BENCH_DIR)
	python3 tests/netlist_fault.py $(FINAL_DIR)/$(DESIGN).v $(BROKEN_BENCH_DIR)/$(DESIGN).v $(NETLIST_BENCH_FAULT)
	! $(call netlist_bench,netlist-bench,$(DESIGN)_broken,$(BROKEN_BENCH_DIR)/$(DESIGN).v,$(BROKEN_BENCH_DIR)) \
	    > $(BROKEN_BENCH_DIR)/log.txt 2>&1
	@cat $(BROKEN_BENCH_DIR)/log.txt
	@grep -q "^netlist-bench: FAIL: $(DESIGN)_broken: the run ended BENCH FAIL .* differs from the model" \
	    $(BROKEN_BENCH_DIR)/log.txt
	@echo "$@: PASS: the check fails on the netlist with $(firstword $(NETLIST_BENCH_FAULT)) tied to" \
	      "$(lastword $(NETLIST_BENCH_FAULT))"
