# ============================================================================
# spares.mk: the spare cells of both revisions' final layouts
# ============================================================================
# Included at the end of the Makefile, behind eco/eco.mk. make spares runs
# flow/spare_report.py on the final DEF of the base and of the ECO
# revision (a design without an ECO revision, lmx_q1k, has the base's
# alone): the spare cells by type, their share of the standard-cell area,
# the farthest standard cell from a spare cell, and the checks of the
# groups, their tied inputs, open outputs and clocks (LMX design
# specification, section 10.7). It reruns no stage; a missing DEF fails.
#
# make spares-broken runs the report on faulty copies of the base's final
# DEF (tests/spare_break.py) and passes only if each fails with its own
# line: a copy without the group whose removal leaves a cell farthest from
# the spares, one with a spare input left unconnected, one with that input
# on a net of the design, and a DEF that is not there.

.PHONY: spares spares-broken

SPARE_LEFS   = $(CELL_LEF) $(MACRO_LEFS)
SPARE_BROKEN = $(FINAL_DIR)/spares_broken
# The cell bars of lmx_q1k: its first full pass (run r22)
# had 38,227 cells other than spares on 746,945 um2 and 769,870 um2 of all
# cells; the bars keep about 0.4% above them (LMX architecture plan,
# section 14; the base keeps release 1.4's bars, flow/spare_report.py)
SPARE_BARS_lmx_q1k := 45000 750000 773000
spare_report = $(if $(SPARE_BARS_$(DESIGN)),SPARE_BARS="$(SPARE_BARS_$(DESIGN))") python3 flow/spare_report.py \
               "$(1) at commit $$(git rev-parse --short HEAD)" $(2) $(SPARE_LEFS)

spares:
	@status=0; \
	$(call spare_report,$(DESIGN) base,$(FINAL_DIR)/$(DESIGN).def) > $(FINAL_DIR)/spares.txt || status=1; \
	cat $(FINAL_DIR)/spares.txt; echo; \
	$(if $(filter $(DESIGN),$(ECO_DESIGNS)),mkdir -p $(ECO_FINAL_DIR); \
	$(call spare_report,$(DESIGN) ECO revision,$(ECO_FINAL_DIR)/$(DESIGN).def) > $(ECO_FINAL_DIR)/spares.txt || status=1; \
	cat $(ECO_FINAL_DIR)/spares.txt;) \
	exit $$status

spares-broken:
	@rm -rf $(SPARE_BROKEN); mkdir -p $(SPARE_BROKEN)
	@test -s $(FINAL_DIR)/$(DESIGN).def || { echo "spares-broken: FAIL: no $(FINAL_DIR)/$(DESIGN).def"; exit 1; }
	@for kind in group open logic; do \
	    python3 tests/spare_break.py $(FINAL_DIR)/$(DESIGN).def $(SPARE_BROKEN)/$$kind.def $$kind $(SPARE_LEFS) \
	        || { echo "spares-broken: FAIL: no $$kind copy"; exit 1; }; \
	done
	@for case in "group:^spares: FAIL: reach: .* over 250 um" "open:^spares: FAIL: inputs: .* is not connected" \
	             "logic:^spares: FAIL: inputs: .* not by a spare tie cell" "missing:^spares: FAIL: input: can't read"; do \
	    kind=$${case%%:*}; line=$${case#*:}; \
	    if $(call spare_report,broken $$kind,$(SPARE_BROKEN)/$$kind.def) > $(SPARE_BROKEN)/$$kind.log 2>&1; then \
	        echo "spares-broken: FAIL: the report passes the $$kind copy"; exit 1; \
	    fi; \
	    grep "$$line" $(SPARE_BROKEN)/$$kind.log || \
	        { echo "spares-broken: FAIL: the report on the $$kind copy lacks '$$line'"; tail -3 $(SPARE_BROKEN)/$$kind.log; exit 1; }; \
	done
	@echo "spares-broken: PASS: the report fails on a missing group, an open and a driven spare input, and a missing DEF"
