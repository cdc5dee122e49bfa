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
