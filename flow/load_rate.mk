# ============================================================================
# load_rate.mk: load rates of the register groups and clock gates in the
# bench's workload
# ============================================================================
# Included from the Makefile behind flow/clock_power.mk.
#
# make load-rate takes the RTL and design.json of LOAD_RATE_COMMIT (release
# 1.2 by default) from git into build/load_rate/src, writes a design
# description there with the load rate probe (flow/load_rate_probe.sv) and
# its binds (flow/load_rate_binds.sv) among the bench files and the
# workload run alone, runs the locked bench on it (tb/run_bench.sh verilator
# workload; its build goes to build/bench/load_rate/verilator) and writes
# build/load_rate/groups.tsv: each register group's load cycles per 100
# cycles of its clock, by unit and register. It then does the same on the
# checkout's RTL with flow/load_rate_binds_current.sv, the ungated groups
# that release 1.2 does not have, and appends their rows. make clock-power
# CLOCK_POWER_LOAD_RATES=build/load_rate/groups.tsv adds them to the table
# of ungated registers.
#
# make gate-rate does the same on the checkout's RTL and design.json with
# a probe on every clock gate wrapper (flow/load_rate_gate_binds.sv) and
# writes build/load_rate/gates.tsv, each gate's enable per 100 cycles.
#
# make load-rate-report runs flow/clock_power.py with the load rates on a
# network table and a sign-off output that exist already (no layout walk):
#   make load-rate-report LOAD_RATE_NETWORK=.../network.tsv CLOCK_POWER_SIGNOFF=...
# make load-rate-broken shows the tables' checks failing on bad copies.

.PHONY: load-rate gate-rate load-rate-report load-rate-broken

LOAD_RATE_COMMIT  ?= d66b583
LOAD_RATE_BUILD   := build/load_rate
LOAD_RATE_SRC     := $(LOAD_RATE_BUILD)/src
LOAD_RATE_JOBS    ?= 4
LOAD_RATE_BINDS   := flow/load_rate_binds.sv
LOAD_RATE_GATES   := flow/load_rate_gate_binds.sv
LOAD_RATE_CURRENT := flow/load_rate_binds_current.sv
LOAD_RATE_GROUPS  := $(LOAD_RATE_BUILD)/groups.tsv
LOAD_RATE_NETWORK ?= $(CLOCK_POWER_DIR)/network.tsv
LOAD_RATE_OUT     ?= $(LOAD_RATE_BUILD)/clock_power
LOAD_RATE_TITLE   ?= make load-rate-report at commit $(shell git rev-parse --short HEAD)
# The RTL files of LOAD_RATE_COMMIT, read when a recipe runs
LOAD_RATE_RTL      = $$(python3 -c 'import json; print(" ".join("$(LOAD_RATE_SRC)/" + name for name in \
                         json.load(open("$(LOAD_RATE_SRC)/design.json"))["files"]))')

# The bench on a description: $(1) description, $(2) probe file name in
# build/load_rate. A stale file would be appended to, so it goes first.
define load_rate_bench
	@rm -f $(LOAD_RATE_BUILD)/$(2)
	BENCH_DESIGN=$(1) JOBS=$(LOAD_RATE_JOBS) tb/run_bench.sh verilator workload \
	    || { echo "load-rate: FAIL: the bench's workload run failed on $(1)"; exit 1; }
	@test -s $(LOAD_RATE_BUILD)/$(2) || { echo "load-rate: FAIL: the run wrote no $(LOAD_RATE_BUILD)/$(2)"; exit 1; }
endef

load-rate:
	@rm -rf $(LOAD_RATE_SRC); mkdir -p $(LOAD_RATE_SRC)
	git archive $(LOAD_RATE_COMMIT) rtl design.json | tar -x -C $(LOAD_RATE_SRC)
	python3 flow/load_rate.py describe $(LOAD_RATE_SRC)/design.json $(LOAD_RATE_SRC) $(LOAD_RATE_SRC)/load_rate.json \
	    $(LOAD_RATE_BUILD) groups_rows.txt flow/load_rate_probe.sv $(LOAD_RATE_BINDS)
	$(call load_rate_bench,$(LOAD_RATE_SRC)/load_rate.json,groups_rows.txt)
	python3 flow/load_rate.py groups "make load-rate on the RTL of commit $$(git rev-parse --short $(LOAD_RATE_COMMIT))" \
	    $(LOAD_RATE_BUILD)/groups_rows.txt $(LOAD_RATE_BINDS) $(LOAD_RATE_SRC)/design.json $(LOAD_RATE_BUILD)/groups_base.tsv
	python3 flow/load_rate.py describe design.json . $(LOAD_RATE_BUILD)/load_rate_current.json \
	    $(LOAD_RATE_BUILD) current_rows.txt flow/load_rate_probe.sv $(LOAD_RATE_CURRENT)
	$(call load_rate_bench,$(LOAD_RATE_BUILD)/load_rate_current.json,current_rows.txt)
	python3 flow/load_rate.py groups "make load-rate on the RTL of the checkout at commit $$(git rev-parse --short HEAD)" \
	    $(LOAD_RATE_BUILD)/current_rows.txt $(LOAD_RATE_CURRENT) design.json $(LOAD_RATE_BUILD)/groups_current.tsv
	{ cat $(LOAD_RATE_BUILD)/groups_base.tsv; \
	  echo "# rows below: the groups of flow/load_rate_binds_current.sv, from $$(head -1 $(LOAD_RATE_BUILD)/groups_current.tsv | sed 's/^# //')"; \
	  grep -v '^#' $(LOAD_RATE_BUILD)/groups_current.tsv | tail -n +2; } > $(LOAD_RATE_GROUPS)

gate-rate:
	@mkdir -p $(LOAD_RATE_BUILD)
	python3 flow/load_rate.py describe design.json . $(LOAD_RATE_BUILD)/gate_rate.json \
	    $(LOAD_RATE_BUILD) gates_rows.txt flow/load_rate_probe.sv $(LOAD_RATE_GATES)
	$(call load_rate_bench,$(LOAD_RATE_BUILD)/gate_rate.json,gates_rows.txt)
	python3 flow/load_rate.py gates "make gate-rate on the RTL of the checkout at commit $$(git rev-parse --short HEAD)" \
	    $(LOAD_RATE_BUILD)/gates_rows.txt design.json $(LOAD_RATE_BUILD)/gates.tsv

load-rate-report:
	LOAD_RATES=$(LOAD_RATE_GROUPS) python3 flow/clock_power.py "$(LOAD_RATE_TITLE)" $(LOAD_RATE_NETWORK) \
	    $(CLOCK_POWER_SIGNOFF) $(LOAD_RATE_OUT) $(LOAD_RATE_RTL)

# The checks failing on bad copies: the rates of make load-rate with the line
# of lmx_link_fifo link_data left out (release 1.4's output register, which
# no gate serves), and with no rates file at all, in the report of
# flow/clock_power.py on the checkout's RTL;
# the probe lines with the line of a probe left out, and with an aclk
# probe's period made that of clk, in load_rate.py's table
LOAD_RATE_BROKEN := $(LOAD_RATE_BUILD)/broken

load-rate-broken:
	@rm -rf $(LOAD_RATE_BROKEN); mkdir -p $(LOAD_RATE_BROKEN)
	@test -s $(LOAD_RATE_GROUPS) || { echo "load-rate-broken: FAIL: run make load-rate first"; exit 1; }
	grep -v -P '^lmx_link_fifo\tlink_data\t' $(LOAD_RATE_GROUPS) > $(LOAD_RATE_BROKEN)/groups.tsv
	! LOAD_RATES=$(LOAD_RATE_BROKEN)/groups.tsv python3 flow/clock_power.py broken $(LOAD_RATE_NETWORK) \
	    $(CLOCK_POWER_SIGNOFF) $(LOAD_RATE_BROKEN)/out $(RTL) > $(LOAD_RATE_BROKEN)/missing_row.log 2>&1
	@grep '^FAIL no load rate for lmx_link_fifo link_data clk (64 bits)' $(LOAD_RATE_BROKEN)/missing_row.log
	! LOAD_RATES=$(LOAD_RATE_BROKEN)/none.tsv python3 flow/clock_power.py broken $(LOAD_RATE_NETWORK) \
	    $(CLOCK_POWER_SIGNOFF) $(LOAD_RATE_BROKEN)/out $(RTL) > $(LOAD_RATE_BROKEN)/missing_file.log 2>&1
	@grep "^clock_power: cannot read $(LOAD_RATE_BROKEN)/none.tsv" $(LOAD_RATE_BROKEN)/missing_file.log
	grep -v 'u_load_rate_enc_word_valid' $(LOAD_RATE_BUILD)/groups_rows.txt > $(LOAD_RATE_BROKEN)/short_rows.txt
	! python3 flow/load_rate.py groups broken $(LOAD_RATE_BROKEN)/short_rows.txt $(LOAD_RATE_BINDS) \
	    $(LOAD_RATE_SRC)/design.json $(LOAD_RATE_BROKEN)/short.tsv > $(LOAD_RATE_BROKEN)/short.log 2>&1
	@grep '^load_rate: FAIL: .* has no line of 1 probes: lmx_secded_enc word_valid' $(LOAD_RATE_BROKEN)/short.log
	awk -F'\t' -v OFS='\t' '$$1 ~ /u_load_rate_axil_r_data$$/ { $$8 = "7.1420" } { print }' \
	    $(LOAD_RATE_BUILD)/groups_rows.txt > $(LOAD_RATE_BROKEN)/clock_rows.txt
	! python3 flow/load_rate.py groups broken $(LOAD_RATE_BROKEN)/clock_rows.txt $(LOAD_RATE_BINDS) \
	    $(LOAD_RATE_SRC)/design.json $(LOAD_RATE_BROKEN)/clock.tsv > $(LOAD_RATE_BROKEN)/clock.log 2>&1
	@grep '^load_rate: FAIL: .*u_load_rate_axil_r_data: the probe of a register on aclk counts edges of clk' \
	    $(LOAD_RATE_BROKEN)/clock.log
	@echo "load-rate-broken: PASS: the report fails on a missing rate and a missing rates file, the table on a missing probe line and a wrong clock"
