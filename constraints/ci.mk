# ============================================================================
# ci.mk: checks run on every landing
# ============================================================================
# Every step runs even after an earlier one fails, so one run shows all that
# is broken; the target fails if any step failed.

CI_STEPS        := bench lockstep grades grades-broken ci-signoff ci-signoff-s160 place check-place early early-s160 \
                   ci-early-levels equiv ci-targets
CI_MAKEFILE     := $(firstword $(MAKEFILE_LIST))
CI_SIGNOFF_OUT  := build/signoff/ci
CI_S160_OUT     := build/signoff/ci_s160
TARGETS_DEF     := $(PLACE_DIR)/$(DESIGN).def
TARGETS_FLOW    := $(wildcard flow/*.tcl flow/*.mk)

.PHONY: ci ci-signoff ci-signoff-s160 ci-targets

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory -f $(CI_MAKEFILE) $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design description, bench, coverage and mutants on the RTL
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_SIGNOFF_OUT)

# The 160 MHz grade's design description and the bench at its period; the
# function, coverage and mutants are the same as at 140 MHz
ci-signoff-s160:
	signoff run signoff/$(call grade_level,s160,base).toml --only design,bench -j 4 --out $(CI_S160_OUT)

# The early constraint check of the levels that CI does not place as the
# base: the ECO revision in both grades on the base's placed layout, and
# lmx_q1k on its own placement; three runs of about 70 s side by side, each
# run's output kept together (-O), every run made even after one fails
.PHONY: ci-early-levels
ci-early-levels:
	$(MAKE) --no-print-directory -k -j3 -O -f $(CI_MAKEFILE) early-eco early-eco-s160 early-q1k

# The target check's own test, then the targets on the placed layout
ci-targets:
	python3 tests/test_check_targets.py
	python3 flow/check_targets.py $(TARGETS_DEF) $(TARGETS_FLOW)
