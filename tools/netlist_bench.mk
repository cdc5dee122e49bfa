# ============================================================================
# netlist_bench.mk: control latency and grant loop on the final netlists
# ============================================================================
# Included at the end of the Makefile, behind tools/checks.mk and eco/eco.mk.
# The bench's +test=workload run drives each revision's final netlist through
# the same ports as the RTL, four-state in poppy with the kit's cell and SRAM
# models (tools/sim_check.sh). The bench holds scan_en and test_mode low in
# this run. A check passes only when the run ends BENCH PASS and both figures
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

NETLIST_BENCH_TOP     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
NETLIST_BENCH_FILES   := $(shell python3 -c 'import json; \
                             print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
NETLIST_BENCH_PERIOD  := $(shell python3 -c 'import json; \
                             print(next(clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] \
                                        if clock["port"] == "clk"))')

NETLIST_BENCH_SETTINGS = TOP=$(NETLIST_BENCH_TOP) "BENCH=$(NETLIST_BENCH_FILES)" PERIOD_NS=$(NETLIST_BENCH_PERIOD) \
                         THREADS=$(NETLIST_BENCH_THREADS) WALL=$(NETLIST_BENCH_WALL) \
                         LATENCY_MAX=$(NETLIST_LATENCY_MAX) GRANT_LOOP=$(NETLIST_GRANT_LOOP)

# One workload run: $(1) check name, $(2) revision, $(3) netlist, $(4) folder
netlist_bench = tools/netlist_bench.sh $(1) $(2) $(3) $(4) $(NETLIST_BENCH_SETTINGS)

BASE_BENCH_DIR    := $(NETLIST_BENCH_DIR)/$(DESIGN)
ECO_BENCH_DIR     := $(NETLIST_BENCH_DIR)/$(DESIGN)_eco
BROKEN_BENCH_DIR  := $(NETLIST_BENCH_DIR)/broken

BASE_BENCH_RUN    = $(call netlist_bench,netlist-bench,$(DESIGN),$(FINAL_DIR)/$(DESIGN).v,$(BASE_BENCH_DIR))
ECO_BENCH_RUN     = $(call netlist_bench,eco-netlist-bench,$(DESIGN)_eco,$(ECO_FINAL_DIR)/$(DESIGN).v,$(ECO_BENCH_DIR))

netlist-bench:
	$(call check_run,$(BASE_BENCH_DIR),$(BASE_BENCH_RUN))

eco-netlist-bench:
	$(call check_run,$(ECO_BENCH_DIR),$(ECO_BENCH_RUN))

# The check's own test: a copy of the base's final netlist with the fault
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
