# ============================================================================
# grade_check.mk: the speed grades' figures, the same in every file
# ============================================================================
# Included at the end of the Makefile, behind constraints/grades.mk.
#
# make grades: tests/grades.py compares each grade's clock periods and reset
#   release bound in constraints/grades.mk (as make evaluates it) with the
#   grade's locked limits, the mode variables of its configurations, its
#   design descriptions' clocks and every bench run's period, and checks
#   that each configuration includes its grade's limits, modes and design
#   descriptions, a power workload that names the description's workload
#   run, and the same shared files as its twin in the other grade. A
#   derivative level (DERIVATIVES, lmx_q1k) is held to its one grade's
#   figures with its own limits and design description.
# make grades-broken: the check on copies of those files, each with one
#   fault; a case passes only if the check passes on the intact copy and
#   fails on the faulty one with the line that the fault makes. Each faulty
#   file is compared with its original, so a fault that no longer applies
#   fails the case.

.PHONY: grades grades-broken

GRADES_BROKEN := build/grades_broken
# The files the check reads, copied for each case
GRADES_FILES   = flow/config.mk constraints/grades.mk $(wildcard signoff/*.toml) $(wildcard design*.json) \
                 tb/run_bench.sh
GRADES_CASES  := mode-vars run-period aclk workload design-clock function derivative-clock

grades:
	python3 tests/grades.py

# The 160 MHz ECO revision's modes with the 140 MHz reset release bound
GRADES_FILE_mode-vars      := signoff/lmx_s160_eco.modes.toml
GRADES_BREAK_mode-vars     := s/LMX_RST_MAX_DELAY = "3.1"/LMX_RST_MAX_DELAY = "3.5"/
GRADES_EXPECT_mode-vars    := signoff/lmx_s160_eco.toml: mode func: LMX_RST_MAX_DELAY 3.5, the grade s160 gives 3.1
# A 160 MHz fixed-function run without its period, which the bench script
# would then run at 140 MHz
GRADES_FILE_run-period     := design_fix1_s160.json
GRADES_BREAK_run-period    := s/"+test=reload +period_ns=6.25"/"+test=reload"/
GRADES_EXPECT_run-period   := design_fix1_s160.json: run test=reload runs at 7.142 ns .*, the grade s160 gives 6.25
# aclk at 70 MHz beside clk at 160 MHz
GRADES_FILE_aclk           := constraints/grades.mk
GRADES_BREAK_aclk          := s/^GRADE_ACLK_s160 *:= 12.5$$/GRADE_ACLK_s160   := 14.284/
GRADES_EXPECT_aclk         := grade s160: aclk 14.284 ns is not twice clk 6.25 ns
# The 140 MHz workload's run name in the 160 MHz base's modes
GRADES_FILE_workload       := signoff/lmx_s160.modes.toml
GRADES_BREAK_workload      := s/^workload = "test=workload,period_ns=6.25"$$/workload = "test=workload"/
GRADES_EXPECT_workload     := signoff/lmx_s160.toml: power workload .test=workload. names no run of design_s160.json
# The 160 MHz design description with the 140 MHz clk period
GRADES_FILE_design-clock   := design_s160.json
GRADES_BREAK_design-clock  := 0,/"period_ns": 6.25,/s//"period_ns": 7.142,/
GRADES_EXPECT_design-clock := design_s160.json: clk period_ns 7.142, the grade s160 gives 6.25
# lmx_q1k's design description with the 160 MHz clk period, at its one
# grade of 140 MHz
GRADES_FILE_derivative-clock   := design_q1k.json
GRADES_BREAK_derivative-clock  := 0,/"period_ns": 7.142,/s//"period_ns": 6.25,/
GRADES_EXPECT_derivative-clock := design_q1k.json: clk period_ns 6.25, the grade s140 gives 7.142
# The 160 MHz design description without one RTL file of design.json
GRADES_FILE_function       := design_s160.json
GRADES_BREAK_function      := /"rtl\/lmx_head.sv",/d
GRADES_EXPECT_function     := design_s160.json: apart from clock periods and the runs. \+period_ns, differs from design.json

.PHONY: $(addprefix grades-broken-,$(GRADES_CASES))

$(addprefix grades-broken-,$(GRADES_CASES)): grades-broken-%:
	@case=$(GRADES_BROKEN)/$*; rm -rf $$case && mkdir -p $$case; \
	for file in $(GRADES_FILES); do mkdir -p $$case/$$(dirname $$file) && cp $$file $$case/$$file || exit 1; done; \
	python3 tests/grades.py --root $$case > $$case/intact.log 2>&1 || \
	    { tail -5 $$case/intact.log; echo "grades-broken: $*: FAIL: the check fails on the intact copy"; exit 1; }; \
	good=$(GRADES_FILE_$*); bad=$$case/$(GRADES_FILE_$*); \
	sed -i -e '$(GRADES_BREAK_$*)' $$bad || { echo "grades-broken: $*: FAIL: no faulty copy"; exit 1; }; \
	! cmp -s $$good $$bad || { echo "grades-broken: $*: FAIL: the copy of $$good equals it"; exit 1; }; \
	if python3 tests/grades.py --root $$case > $$case/report.txt 2>&1; then \
	    cat $$case/report.txt; echo "grades-broken: $*: FAIL: the check passed the faulty $$good"; exit 1; \
	fi; \
	if ! grep -Eq -- '$(GRADES_EXPECT_$*)' $$case/report.txt; then \
	    cat $$case/report.txt; echo "grades-broken: $*: FAIL: the check failed without the line '$(GRADES_EXPECT_$*)'"; exit 1; \
	fi; \
	grep -E -- '$(GRADES_EXPECT_$*)' $$case/report.txt | head -1; \
	echo "grades-broken: $*: PASS: the check fails on the faulty $$good"

grades-broken:
	@passed=0; failed=0; \
	for case in $(GRADES_CASES); do \
	    if $(MAKE) --no-print-directory grades-broken-$$case; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "grades-broken: $$passed cases passed, $$failed failed"; \
	test $$failed -eq 0
