# ============================================================================
# mutant_checks.mk: lmx_axil's enable mutants side by side, and planted mutants
# ============================================================================
# Included at the end of the Makefile, after tests/lockstep.mk (whose
# LOCKSTEP_JOBS it uses). Mutant numbers are those of make enable-mutants
# (build/enable_mutants/FUNCTION/mutants.tsv).
#
# make axil-side: rtl/lmx_axil.sv beside one renamed copy per AXI4-Lite
#   enable mutant and a copy without one, under one random AXI4-Lite master
#   (tests/axil_side_tb.sv, tests/axil_side.py), for AXIL_SIDE_CYCLES aclk
#   cycles; fails unless AXIL_SIDE_EQUIVALENT show no difference at the
#   outputs that the design and the master read, and AXIL_SIDE_DIFFERENT
#   show one (design review, section 9.3). build/axil_side/
# make axil-side-broken: the same with one function-changing mutant listed
#   as equivalent; passes only when the script fails on that mutant.
# make plant-mutants: tests/plant_mutants.py: fifteen mutants (eleven enable
#   mutants and four text changes), each planted in a copy of a description
#   and run on the bench, for each of PLANT_DESIGNS; writes
#   build/plant_mutants/table.tsv. Survivors are listed, not failed.
# make plant-mutants-broken: planting a text mutant on a description that
#   already holds it must fail (its text matches 0 times).

.PHONY: axil-side axil-side-broken plant-mutants plant-mutants-broken

AXIL_SIDE_EQUIVALENT ?= 108,113,116,118,119
AXIL_SIDE_DIFFERENT  ?= 106,107,109,111,112,114,117,121
AXIL_SIDE_CYCLES     ?= 200000
AXIL_SIDE_SEED       ?= 1
# the function-changing mutant that axil-side-broken claims equivalent
AXIL_SIDE_BROKEN     ?= 106

axil-side:
	@rm -rf build/axil_side; mkdir -p build/axil_side
	python3 tests/axil_side.py --out build/axil_side --equivalent $(AXIL_SIDE_EQUIVALENT) \
	    --different $(AXIL_SIDE_DIFFERENT) --cycles $(AXIL_SIDE_CYCLES) --seed $(AXIL_SIDE_SEED) \
	    --jobs $(LOCKSTEP_JOBS)

AXIL_SIDE_BROKEN_DIR := build/axil_side_broken

axil-side-broken:
	@rm -rf $(AXIL_SIDE_BROKEN_DIR); mkdir -p $(AXIL_SIDE_BROKEN_DIR)
	! python3 tests/axil_side.py --out $(AXIL_SIDE_BROKEN_DIR) \
	    --equivalent $(AXIL_SIDE_EQUIVALENT),$(AXIL_SIDE_BROKEN) \
	    --different $$(echo $(AXIL_SIDE_DIFFERENT) | tr , '\n' | grep -vx $(AXIL_SIDE_BROKEN) | paste -sd,) \
	    --cycles $(AXIL_SIDE_CYCLES) --seed $(AXIL_SIDE_SEED) --jobs $(LOCKSTEP_JOBS) \
	    > $(AXIL_SIDE_BROKEN_DIR)/run.log 2>&1
	@grep -q '^axil-side: mutant $(AXIL_SIDE_BROKEN) (.*): expected no difference, found: first difference' \
	    $(AXIL_SIDE_BROKEN_DIR)/run.log && grep -q '^axil-side: FAIL: 1 expectations not met' $(AXIL_SIDE_BROKEN_DIR)/run.log \
	    || { tail -5 $(AXIL_SIDE_BROKEN_DIR)/run.log; echo "axil-side-broken: FAIL: not failed on mutant $(AXIL_SIDE_BROKEN) alone"; exit 1; }
	@echo "axil-side-broken: PASS: $$(grep '^axil-side: mutant $(AXIL_SIDE_BROKEN) (.*): expected' $(AXIL_SIDE_BROKEN_DIR)/run.log)"

PLANT_DESIGNS ?= design.json,design_fix1.json,design_s160.json,design_fix1_s160.json
PLANT_ONLY    ?=

plant-mutants:
	@mkdir -p build/plant_mutants
	python3 tests/plant_mutants.py --out build/plant_mutants --designs $(PLANT_DESIGNS) \
	    $(if $(PLANT_ONLY),--only $(PLANT_ONLY)) --jobs $(LOCKSTEP_JOBS)

PLANT_BROKEN_DIR := build/plant_mutants_broken

plant-mutants-broken:
	@rm -rf $(PLANT_BROKEN_DIR); mkdir -p $(PLANT_BROKEN_DIR)
	python3 tests/plant_mutants.py --out $(PLANT_BROKEN_DIR)/first --designs design.json --only a --plant-only \
	    > $(PLANT_BROKEN_DIR)/first.log 2>&1 || { cat $(PLANT_BROKEN_DIR)/first.log; exit 1; }
	! python3 tests/plant_mutants.py --out $(PLANT_BROKEN_DIR)/again --only a --plant-only \
	    --designs $(PLANT_BROKEN_DIR)/first/base/a/plant_base_a.json > $(PLANT_BROKEN_DIR)/again.log 2>&1
	@grep -q "^plant-mutants: FAIL: .* matched 0 times, expected exactly once" $(PLANT_BROKEN_DIR)/again.log \
	    || { cat $(PLANT_BROKEN_DIR)/again.log; echo "plant-mutants-broken: FAIL: not failed on the text match"; exit 1; }
	@echo "plant-mutants-broken: PASS: $$(grep '^plant-mutants: FAIL' $(PLANT_BROKEN_DIR)/again.log)"
