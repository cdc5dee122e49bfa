# ============================================================================
# clock_power.mk: the clock network's power by part, from a sign-off run
# ============================================================================
# Included at the end of the Makefile, behind tools/checks.mk. make
# clock-power reads a layout and the sign-off command's output for that
# layout (power/instances.tsv, power/clocks.log, report.json and the
# parasitics of the power's corner): flow/clock_network.tcl walks the clock
# network of the layout, and flow/clock_power.py sums the power of its cells
# by part, checks the sum against the sign-off's clock and sequential
# figures, and lists the registers that no clock gate serves. It reruns
# nothing; a missing file fails. Defaults: the base's final layout and
# build/signoff/lmx, for example after
#   signoff run signoff/lmx.toml --only power,clocks -j 3 --out build/signoff/lmx
# Another pair: make clock-power CLOCK_POWER_SIGNOFF=build/signoff/NAME CLOCK_POWER_LAYOUT=...
# CLOCK_POWER_LOAD_RATES names a table of make load-rate (by default
# build/load_rate/groups.tsv; flow/load_rate.mk): the table of ungated
# registers gets each group's load rate, and a missing table or a group of
# 8 or more bits without a rate fails. Set it empty to leave the rates out.

.PHONY: clock-power clock-power-broken

CLOCK_POWER_SIGNOFF ?= build/signoff/$(DESIGN)
CLOCK_POWER_LAYOUT  ?= $(FINAL_DIR)/$(DESIGN).odb
CLOCK_POWER_DIR     ?= build/clock_power/$(notdir $(CLOCK_POWER_SIGNOFF))
CLOCK_POWER_TITLE   ?= make clock-power at commit $(shell git rev-parse --short HEAD)
# The sign-off's power corner, whose parasitics and Liberty the walk reads
CLOCK_POWER_CORNER  := typ_1p20V_25C
CLOCK_POWER_LIBS    := $(TYP_LIBS)
CLOCK_POWER_LOAD_RATES ?= build/load_rate/groups.tsv

clock_power_network = env INPUT_ODB=$(1) SPEF=$(2)/parasitics/$(CLOCK_POWER_CORNER).spef "LIBS=$(CLOCK_POWER_LIBS)" \
	"CLOCK_PORTS=$(CHECK_CLOCKS)" REPORT=$(3)/network.tsv $(RUN_PNR) flow/clock_network.tcl > $(3)/network.log 2>&1 \
	|| { tail -5 $(3)/network.log; echo "clock-power: FAIL: no clock network"; exit 1; }

clock-power:
	@mkdir -p $(CLOCK_POWER_DIR)
	$(call clock_power_network,$(CLOCK_POWER_LAYOUT),$(CLOCK_POWER_SIGNOFF),$(CLOCK_POWER_DIR))
	$(if $(CLOCK_POWER_LOAD_RATES),LOAD_RATES=$(CLOCK_POWER_LOAD_RATES)) python3 flow/clock_power.py "$(CLOCK_POWER_TITLE)" \
	    $(CLOCK_POWER_DIR)/network.tsv $(CLOCK_POWER_SIGNOFF) $(CLOCK_POWER_DIR) $(RTL)

# The reconciliation failing on copies of the sign-off's output: one with a
# clock buffer's power doubled, one with a clock buffer left out of the
# sign-off's clock group. Each copy must fail with its own message.
CLOCK_POWER_BROKEN := build/clock_power/broken

clock-power-broken: clock-power
	@rm -rf $(CLOCK_POWER_BROKEN)
	python3 tests/clock_power_break.py power $(CLOCK_POWER_SIGNOFF) $(CLOCK_POWER_DIR)/network.tsv \
	    $(CLOCK_POWER_BROKEN)/power
	! python3 flow/clock_power.py broken $(CLOCK_POWER_DIR)/network.tsv $(CLOCK_POWER_BROKEN)/power \
	    $(CLOCK_POWER_BROKEN)/power/out $(RTL) > $(CLOCK_POWER_BROKEN)/power.log 2>&1
	@grep -q '^FAIL the parts add up to' $(CLOCK_POWER_BROKEN)/power.log
	python3 tests/clock_power_break.py group $(CLOCK_POWER_SIGNOFF) $(CLOCK_POWER_DIR)/network.tsv \
	    $(CLOCK_POWER_BROKEN)/group
	! python3 flow/clock_power.py broken $(CLOCK_POWER_DIR)/network.tsv $(CLOCK_POWER_BROKEN)/group \
	    $(CLOCK_POWER_BROKEN)/group/out $(RTL) > $(CLOCK_POWER_BROKEN)/group.log 2>&1
	@grep -q "^FAIL the sign-off's clock group .* and the network 1 outside the group" \
	    $(CLOCK_POWER_BROKEN)/group.log
	@echo "clock-power-broken: PASS: the reconciliation fails on both broken copies"

# The power targets of the LMX design specification, section 7.4, which the
# sign-off command measures but holds to no bar: each level's power in the
# workload of its grade, and the registers that no clock gate serves (spare
# flip-flops apart) in the base at 140 MHz, from make clock-power's table.
# Power scales with the clock, so the 160 MHz grade's bars are the 140 MHz
# grade's times 160/140, rounded (LMX architecture plan, section 12): 40.0 mW
# for the base and its fixed level, 40.17 mW for the ECO revision and its
# fixed level. make power-targets-broken shows the check failing on a copy
# of the base's report with its power over the limit, on a table whose head
# line can't be read, and once, on the base's bar alone, on one power above
# the 160 MHz base's bar and under the ECO revision's.
POWER_LIMIT_BASE_MW      := 35.0
POWER_LIMIT_ECO_MW       := 35.15
POWER_LIMIT_S160_BASE_MW := 40.0
POWER_LIMIT_S160_ECO_MW  := 40.17
UNGATED_LIMIT_MW         := 4.0
# A level's entry: $(1) grade, $(2) level, $(3) limit in mW
power_level   = $(call grade_level,$(1),$(2)) build/signoff/$(call grade_level,$(1),$(2))/report.json $(3)
POWER_LEVELS  = $(call power_level,s140,base,$(POWER_LIMIT_BASE_MW)) \
                $(call power_level,s140,eco,$(POWER_LIMIT_ECO_MW)) \
                $(call power_level,s140,fix1,$(POWER_LIMIT_BASE_MW)) \
                $(call power_level,s140,eco_fix1,$(POWER_LIMIT_ECO_MW)) \
                $(call power_level,s160,base,$(POWER_LIMIT_S160_BASE_MW)) \
                $(call power_level,s160,eco,$(POWER_LIMIT_S160_ECO_MW)) \
                $(call power_level,s160,fix1,$(POWER_LIMIT_S160_BASE_MW)) \
                $(call power_level,s160,eco_fix1,$(POWER_LIMIT_S160_ECO_MW))
POWER_BROKEN := build/clock_power/power_broken
# The 160 MHz case: the base's report at 160 MHz with this power, given as
# the base's and as the ECO revision's
POWER_BROKEN_S160_MW := 40.10

.PHONY: power-targets power-targets-broken

power-targets:
	python3 flow/power_targets.py build/clock_power/$(DESIGN)/ungated_registers.txt $(UNGATED_LIMIT_MW) $(POWER_LEVELS)

power-targets-broken:
	@rm -rf $(POWER_BROKEN); mkdir -p $(POWER_BROKEN)
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["power_mw"] = 35.2; \
	    json.dump(r, open(sys.argv[2], "w"))' build/signoff/$(DESIGN)/report.json $(POWER_BROKEN)/report.json
	! python3 flow/power_targets.py build/clock_power/$(DESIGN)/ungated_registers.txt $(UNGATED_LIMIT_MW) \
	    $(DESIGN) $(POWER_BROKEN)/report.json $(POWER_LIMIT_BASE_MW) > $(POWER_BROKEN)/power.log 2>&1
	@grep -q "^FAIL $(DESIGN): 35.20 mW" $(POWER_BROKEN)/power.log
	sed 's/^Registers that no clock gate serves, /Registers without a gate, /' \
	    build/clock_power/$(DESIGN)/ungated_registers.txt > $(POWER_BROKEN)/ungated.txt
	! python3 flow/power_targets.py $(POWER_BROKEN)/ungated.txt $(UNGATED_LIMIT_MW) $(POWER_LEVELS) \
	    > $(POWER_BROKEN)/ungated.log 2>&1
	@grep -q "^power-targets: FAIL: .* 0 head lines" $(POWER_BROKEN)/ungated.log
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["power_mw"] = float(sys.argv[3]); \
	    json.dump(r, open(sys.argv[2], "w"))' build/signoff/$(DESIGN)_s160/report.json $(POWER_BROKEN)/s160.json \
	    $(POWER_BROKEN_S160_MW)
	! python3 flow/power_targets.py build/clock_power/$(DESIGN)/ungated_registers.txt $(UNGATED_LIMIT_MW) \
	    $(DESIGN)_s160 $(POWER_BROKEN)/s160.json $(POWER_LIMIT_S160_BASE_MW) \
	    $(DESIGN)_s160_eco $(POWER_BROKEN)/s160.json $(POWER_LIMIT_S160_ECO_MW) > $(POWER_BROKEN)/s160.log 2>&1
	@cat $(POWER_BROKEN)/s160.log
	@grep -q "^FAIL $(DESIGN)_s160: $(POWER_BROKEN_S160_MW) mW in the workload (at most 40.00 mW" $(POWER_BROKEN)/s160.log
	@grep -q "^PASS $(DESIGN)_s160_eco: $(POWER_BROKEN_S160_MW) mW in the workload (at most 40.17 mW" $(POWER_BROKEN)/s160.log
	@grep -q "^power-targets: FAIL: 1 target(s) missed" $(POWER_BROKEN)/s160.log
	@echo "power-targets-broken: PASS: the check fails on a power over its limit, on an unread table, and once on" \
	      "$(POWER_BROKEN_S160_MW) mW at 160 MHz, at the base's bar and not the ECO revision's"
