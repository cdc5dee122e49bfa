# ============================================================================
# checks.mk: netlist equivalence, scan flush and X checks
# ============================================================================
# Included at the end of the Makefile, behind the stage folders. Each check
# reads the netlists of $(BUILD) and fails when a netlist, tool or result is
# missing.

.PHONY: equiv equiv-final scan-flush scan-flush-broken xcheck xcheck-broken

CHECK_CLOCKS   := $(shell python3 -c 'import json; \
                      print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_DIR      := build/equiv
EQUIV_WALL     := 1800
SCAN_DIR       := build/scanflush
SCAN_BREAK     := 3 100
XCHECK_DIR     := build/xcheck

# A check's command with its log and wall time
define check_run
	@mkdir -p $(1)
	@start=$$(date +%s%N); \
	{ $(2); } > $(1)/log.txt 2>&1; status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	echo "$$((tenths / 10)).$$((tenths % 10))" > $(1)/runtime.txt; \
	grep -E '^[a-z-]+: ' $(1)/log.txt | tail -20; \
	echo "$(notdir $(1)): $$(cat $(1)/runtime.txt) s"; \
	exit $$status
endef

# Netlist of the placed database, into a check's folder
define place_netlist
	@test -s $(PLACE_DIR)/$(DESIGN).odb || { echo "$(2): FAIL: no $(PLACE_DIR)/$(DESIGN).odb"; exit 1; }
	@mkdir -p $(1)
	INPUT_ODB=$(PLACE_DIR)/$(DESIGN).odb OUTPUT_NETLIST=$(1)/$(DESIGN).v \
	    $(RUN_PNR) tools/write_netlist.tcl > $(1)/netlist.log 2>&1 \
	    || { tail -20 $(1)/netlist.log; echo "$(2): FAIL: no netlist"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence against the RTL
# ----------------------------------------------------------------------------
# The placed, scan-stitched netlist is the last one of the CI flow; the final
# netlist has the clock trees and hold buffers on top. Both hold the spare
# cells (flow/spares.py), which need no setting of their own: their outputs
# are open, so no output or macro pin that the check compares sees them, and
# the spare flip-flops are registers that the RTL lacks, which the job's
# free registers (mode replace) allow where nothing reads them. eqcheck
# drops no instance for them and counts them among the netlist's stores.
# On a copy of the final netlist of commit f3820b1 (tag study-spares) with a spare NAND2's
# output on a register's data input, eqcheck answered NOT-EQUIVALENT.
EQUIV_SETTINGS = "LIBS=$(SLOW_LIBS)" "RTL=$(RTL)" TOP=$(DESIGN) PARAMETERS=PREFETCH_DEPTH=$(PREFETCH_DEPTH) \
                 "CLOCKS=$(CHECK_CLOCKS)" HINTS=$(SYNTH_DIR)/stages WALL=$(EQUIV_WALL) THREADS=$(THREADS) \
                 $(if $(SYNTH_DEFINES),"DEFINES=$(SYNTH_DEFINES)")

equiv:
	$(call place_netlist,$(EQUIV_DIR)/place,equiv)
	$(call check_run,$(EQUIV_DIR)/place,tools/equiv.sh $(EQUIV_DIR)/place/$(DESIGN).v $(EQUIV_DIR)/place $(EQUIV_SETTINGS))

equiv-final:
	$(call check_run,$(EQUIV_DIR)/final,tools/equiv.sh $(FINAL_DIR)/$(DESIGN).v $(EQUIV_DIR)/final $(EQUIV_SETTINGS))

# ----------------------------------------------------------------------------
# Scan chain flush
# ----------------------------------------------------------------------------
# Shift mode on the placed and the final netlist: each chain's length is
# traced in the netlist, then measured with a marker bit and checked with a
# pattern at scan_out.
scan_flush = python3 tests/scan_chains.py $(1) $(2)/lengths.txt \
             && tools/sim_check.sh $(2) scan_flush_tb scan-flush $(1) tests/scan_flush_tb.sv -- $$(cat $(2)/lengths.txt)

scan-flush:
	$(call place_netlist,$(SCAN_DIR)/place,scan-flush)
	$(call check_run,$(SCAN_DIR)/place,$(call scan_flush,$(SCAN_DIR)/place/$(DESIGN).v,$(SCAN_DIR)/place))
	$(call check_run,$(SCAN_DIR)/final,$(call scan_flush,$(FINAL_DIR)/$(DESIGN).v,$(SCAN_DIR)/final))

# The bench's own test: a copy of the final netlist with one flip-flop cut
# out of chain 3, against the lengths of the intact netlist, must fail; and
# the chain trace must fail on a copy whose chain 3 runs through a spare
# buffer
scan-flush-broken:
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan_chains.py $(FINAL_DIR)/$(DESIGN).v $(SCAN_DIR)/broken/lengths.txt > $(SCAN_DIR)/broken/trace.log
	python3 tests/scan_break.py $(FINAL_DIR)/$(DESIGN).v $(SCAN_DIR)/broken/$(DESIGN).v $(SCAN_BREAK)
	! tools/sim_check.sh $(SCAN_DIR)/broken scan_flush_tb scan-flush $(SCAN_DIR)/broken/$(DESIGN).v \
	    tests/scan_flush_tb.sv -- $$(cat $(SCAN_DIR)/broken/lengths.txt)
	@grep -q "^scan-flush: both clocks: chain $(firstword $(SCAN_BREAK)): length" $(SCAN_DIR)/broken/sim.log
	python3 tests/scan_break.py $(FINAL_DIR)/$(DESIGN).v $(SCAN_DIR)/broken/spare.v $(SCAN_BREAK) spare
	! python3 tests/scan_chains.py $(SCAN_DIR)/broken/spare.v $(SCAN_DIR)/broken/spare_lengths.txt > $(SCAN_DIR)/broken/spare.log
	@grep "^scan-chains: FAIL: chain $(firstword $(SCAN_BREAK)): passes through the spare cell" $(SCAN_DIR)/broken/spare.log
	@echo "scan-flush-broken: PASS: the flush test fails on the broken chain, the chain trace on a chain through a spare cell"

# ----------------------------------------------------------------------------
# Unknown control outputs
# ----------------------------------------------------------------------------
# Four-state runs of the RTL and of the synthesized netlist: reset, idle
# inputs, register writes and reads, two beats on every stream.
xcheck:
	$(call check_run,$(XCHECK_DIR)/rtl,tools/sim_check.sh $(XCHECK_DIR)/rtl xcheck_tb xcheck $(RTL) tests/xcheck_tb.sv)
	$(call check_run,$(XCHECK_DIR)/synth,tools/sim_check.sh $(XCHECK_DIR)/synth xcheck_tb xcheck \
	    $(SYNTH_DIR)/$(DESIGN).v tests/xcheck_tb.sv)

# The bench's own test: a run that never asserts rst_n must fail on unknowns
xcheck-broken:
	! tools/sim_check.sh $(XCHECK_DIR)/no_reset xcheck_tb xcheck $(RTL) tests/xcheck_tb.sv -- +no_reset
	@grep -q "^xcheck: sample [0-9]*: tready x" $(XCHECK_DIR)/no_reset/sim.log
	@echo "xcheck-broken: PASS: the X check fails without a reset"
