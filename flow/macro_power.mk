# ============================================================================
# macro_power.mk: power by part in the workload, the SRAM macros' share and
# their power from the kit's Liberty, lmx_q1k against the base
# ============================================================================
# make macro-power reads the sign-off command's power output of the base
# (MACRO_POWER_BASE) and of lmx_q1k (MACRO_POWER_LEVEL), each from a run
# that included the power group, for example
#   signoff run signoff/lmx.toml --only power -j 4 --out build/signoff/lmx
# and writes flow/macro_power.py's tables to MACRO_POWER_OUT: each level's
# power by part, lmx_q1k less the base part by part, the macros' Liberty
# energies at the power run's corner, each macro's accesses in the workload
# and its internal power worked out from the Liberty against the sign-off's.
# It reruns nothing; a missing file or an unreadable line fails, and the
# output is written only when nothing failed. MACRO_POWER_RELEASED is the
# run record whose power_mw of lmx is printed beside the base's.
# The target needs no variable of the Makefile and runs from the project's
# root, included or alone (make -f flow/macro_power.mk macro-power).

.PHONY: macro-power macro-power-broken

MACRO_POWER_BASE     ?= build/signoff/lmx
MACRO_POWER_LEVEL    ?= build/signoff/lmx_q1k
MACRO_POWER_RELEASED ?= runs/r18_signoff.txt
MACRO_POWER_OUT      ?= build/macro_power/power.txt
MACRO_POWER_WORK     ?= build/macro_power
MACRO_POWER_SCRIPT   ?= flow/macro_power.py
MACRO_POWER_TITLE    ?= lmx_q1k against lmx at 140 MHz in the workload; make macro-power at commit \
                        $(shell git rev-parse --short HEAD)

macro-power:
	@mkdir -p $(dir $(MACRO_POWER_OUT))
	python3 $(MACRO_POWER_SCRIPT) --title "$(MACRO_POWER_TITLE)" --released lmx=$(MACRO_POWER_RELEASED) \
	    --out $(MACRO_POWER_OUT) lmx=$(MACRO_POWER_BASE) lmx_q1k=$(MACRO_POWER_LEVEL)

# flow/macro_power.py on copies of lmx_q1k's sign-off output in
# MACRO_POWER_WORK/broken: the intact copy (links to the five files read)
# must pass; a copy whose instances.tsv has the first macro's line cut inside
# its leakage column, and a copy without activity/activity.tcl, must each
# fail with its own message. MACRO_POWER_SCRIPT names the script that both
# targets run.
MACRO_POWER_FILES  := report.json power/instances.tsv power/power.tcl activity/activity.tcl activity/run.log
MACRO_POWER_BROKEN := $(MACRO_POWER_WORK)/broken

# $(1) the copy's folder, $(2) the files linked into it
macro_power_copy = mkdir -p $(1)/power $(1)/activity && \
	for file in $(2); do ln -s $(abspath $(MACRO_POWER_LEVEL))/$$file $(1)/$$file || exit 1; done

macro-power-broken:
	@rm -rf $(MACRO_POWER_BROKEN)
	@for file in $(MACRO_POWER_FILES); do test -f $(MACRO_POWER_LEVEL)/$$file \
	    || { echo "macro-power-broken: FAIL: no $(MACRO_POWER_LEVEL)/$$file"; exit 1; }; done
	$(call macro_power_copy,$(MACRO_POWER_BROKEN)/intact,$(MACRO_POWER_FILES))
	python3 $(MACRO_POWER_SCRIPT) lmx_q1k=$(MACRO_POWER_BROKEN)/intact > $(MACRO_POWER_BROKEN)/intact.log 2>&1 \
	    || { tail -3 $(MACRO_POWER_BROKEN)/intact.log; echo "macro-power-broken: FAIL: the intact copy fails"; exit 1; }
	$(call macro_power_copy,$(MACRO_POWER_BROKEN)/truncated,$(filter-out power/instances.tsv,$(MACRO_POWER_FILES)))
	awk 'BEGIN { FS = OFS = "\t" } $$2 ~ /^RM_/ && !cut { print $$1, $$2, $$3, $$4, substr($$5, 1, 6); cut = 1; next } \
	    { print } END { exit !cut }' $(MACRO_POWER_LEVEL)/power/instances.tsv > $(MACRO_POWER_BROKEN)/truncated/power/instances.tsv
	! python3 $(MACRO_POWER_SCRIPT) lmx_q1k=$(MACRO_POWER_BROKEN)/truncated > $(MACRO_POWER_BROKEN)/truncated.log 2>&1
	@grep -q '^macro-power: FAIL: .*/truncated/power/instances.tsv:[0-9]*: unreadable line, 5 fields, not 6: u_core[.]' \
	    $(MACRO_POWER_BROKEN)/truncated.log || { cat $(MACRO_POWER_BROKEN)/truncated.log; exit 1; }
	$(call macro_power_copy,$(MACRO_POWER_BROKEN)/missing,$(filter-out activity/activity.tcl,$(MACRO_POWER_FILES)))
	! python3 $(MACRO_POWER_SCRIPT) lmx_q1k=$(MACRO_POWER_BROKEN)/missing > $(MACRO_POWER_BROKEN)/missing.log 2>&1
	@grep -q '^macro-power: FAIL: cannot read .*/missing/activity/activity.tcl: No such file or directory$$' \
	    $(MACRO_POWER_BROKEN)/missing.log || { cat $(MACRO_POWER_BROKEN)/missing.log; exit 1; }
	@echo "macro-power-broken: PASS: the intact copy passes; the truncated line and the missing activity fail"
