# ============================================================================
# views.mk: hand-off views of both revisions, read as the top level reads them
# ============================================================================
# Included by the Makefile behind its list of sign-off checks, which this
# file extends. Each target reads the views that
# make handoff or make eco-handoff left in build/handoff and fails when one
# is missing: handoff-read and eco-handoff-read read the 140 MHz grade's
# (build/handoff/lmx, lmx_eco), handoff-read-s160 and eco-handoff-read-s160
# the 160 MHz grade's (build/handoff/lmx_s160, lmx_s160_eco). A reading runs every part even after one fails, so one run
# lists every mismatch:
#   lef      abstract and pin order against the routed DEF, in openroad
#   liberty  timing model of each corner against the netlist, in sta
#   func     functional constraints, netlist and each corner's SPEF, in sta;
#            fails on a negative setup or hold slack at any corner
#   shift    scan shift constraints, netlist and each corner's SPEF, in sta;
#            fails on a negative slack as func does
#   gds      the GDS in KLayout
# handoff-read-broken runs the reader on faulty copies of the base views.
# views-gap splits the difference between the views' timing and the sign-off's
# by cause; views-gap-broken runs it on faulty copies of its inputs.
# The reader runs one session at a time, each with at most $(THREADS) threads;
# views-gap runs $(THREADS) sessions at a time, one thread each.

.PHONY: handoff-read eco-handoff-read handoff-read-s160 eco-handoff-read-s160 handoff-read-broken

# make signoff writes both revisions' views in both grades before its
# checks, so it reads them there too, behind the reader's own test, and then
# splits the views' timing difference from the sign-off's of the same run by
# cause
SIGNOFF_CHECKS += handoff-read-broken handoff-read eco-handoff-read handoff-read-s160 eco-handoff-read-s160 \
                  views-gap views-gap-broken

VIEWS_READ     := build/views_read
VIEWS_PARTS    := lef liberty func shift gds
VIEWS_TIMER    := sta -no_init -no_splash -threads $(THREADS) -exit
VIEWS_LAYOUT   := openroad -no_init -no_splash -threads $(THREADS) -exit
VIEWS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
VIEWS_SETTINGS  = DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) "MACRO_LEFS=$(MACRO_LEFS)" \
                  "SLOW_LIBS=$(SLOW_LIBS)" "TYP_LIBS=$(TYP_LIBS)" "FAST_LIBS=$(FAST_LIBS)"

# Shell function read_part REVISION VIEWS DEF WORK PART: one part of the
# reader, its log in WORK/PART.log and its report lines on the terminal. It
# returns 0 only where the reader exited with 0 and its last line is a PASS,
# so a crash or a cut-off run fails.
define VIEWS_READ_PART
read_part() { \
    revision=$$1; views=$$2; def=$$3; work=$$4; part=$$5; log=$$4/$$5.log; \
    reader() { env $(VIEWS_SETTINGS) VIEWS_REVISION=$$revision VIEWS_DIR=$$views VIEWS_DEF=$$def VIEWS_WORK=$$work "$$@"; }; \
    mkdir -p $$work; \
    case $$part in \
        lef)         reader VIEWS_PART=lef $(VIEWS_LAYOUT) flow/read_views.tcl ;; \
        liberty)     reader VIEWS_PART=liberty $(VIEWS_TIMER) flow/read_views.tcl ;; \
        func|shift)  reader VIEWS_PART=timing VIEWS_MODE=$$part $(VIEWS_TIMER) flow/read_views.tcl ;; \
        gds)         $(VIEWS_PYTHON) flow/read_gds.py $$revision $$views/$(DESIGN).gds $$def $(MACROS) ;; \
        *)           echo "handoff-read: $$revision: no part $$part"; false ;; \
    esac > $$log 2>&1; \
    status=$$?; \
    grep '^handoff-read: ' $$log; \
    if [ $$status -ne 0 ] || ! grep '^handoff-read: ' $$log | tail -1 | grep -q ': PASS$$'; then \
        echo "handoff-read: $$revision: $$part: FAIL (exit status $$status, $$log)"; \
        return 1; \
    fi; \
}
endef

# Every part of one revision: $(1) revision, $(2) hand-off folder, $(3) routed DEF
define read_views
	@$(VIEWS_READ_PART); \
	start=$$(date +%s); passed=0; failed=0; \
	for part in $(VIEWS_PARTS); do \
	    if read_part $(1) $(2) $(3) $(VIEWS_READ)/$(1) $$part; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "handoff-read: $(1): $$passed parts passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "handoff-read: $(1): PASS"; else echo "handoff-read: $(1): FAIL"; exit 1; fi
endef

handoff-read:
	$(call read_views,$(DESIGN),$(HANDOFF_DIR),$(FINAL_DIR)/$(DESIGN).def)

eco-handoff-read:
	$(call read_views,$(DESIGN)_eco,$(ECO_HANDOFF_DIR),$(ECO_FINAL_DIR)/$(DESIGN).def)

handoff-read-s160:
	$(call read_views,$(call grade_level,s160,base),$(call handoff_dir,s160,base),$(FINAL_DIR)/$(DESIGN).def)

eco-handoff-read-s160:
	$(call read_views,$(call grade_level,s160,eco),$(call handoff_dir,s160,eco),$(ECO_FINAL_DIR)/$(DESIGN).def)

# ----------------------------------------------------------------------------
# The reader's own test
# ----------------------------------------------------------------------------
# Copies of the base revision's views, each with one fault, beside links to
# its other views. A case passes only if the reader's part fails on it and
# prints the mismatch that the fault makes; the target passes only if every
# case does. Each copy is compared with its original, so a case whose fault
# no longer applies fails instead of passing unchanged views.
VIEWS_BROKEN   := $(VIEWS_READ)/broken
VIEWS_CASES    := lef-pin lef-obstruction liberty-pin liberty-corner liberty-cut sdc-port sdc-unconstrained \
                  sdc-clock sdc-hold sdc-missing spef-net gds-top

.PHONY: $(addprefix views-broken-,$(VIEWS_CASES))

# The abstract without the pin link_valid
VIEWS_FILE_lef-pin             := $(DESIGN).lef
VIEWS_BREAK_lef-pin             = sed '/^  PIN link_valid$$/,/^  END link_valid$$/d' $$good > $$bad
VIEWS_PART_lef-pin             := lef
VIEWS_EXPECT_lef-pin           := mismatch: DEF pin missing from the LEF: link_valid$$

# The abstract without its obstruction on Metal5
VIEWS_FILE_lef-obstruction     := $(DESIGN).lef
VIEWS_BREAK_lef-obstruction     = awk '/^  OBS/ { obs = 1 } obs && /LAYER Metal5 ;/ { skip = 1; next } \
                                       skip && /LAYER|END/ { skip = 0 } !skip' $$good > $$bad
VIEWS_PART_lef-obstruction     := lef
VIEWS_EXPECT_lef-obstruction   := mismatch: Metal5: the DEF has shapes in .*, the LEF no obstruction on it

# The fast model with the pin link_valid renamed
VIEWS_FILE_liberty-pin         := $(DESIGN).fast.lib
VIEWS_BREAK_liberty-pin         = sed 's/pin("link_valid")/pin("link_valid_n")/' $$good > $$bad
VIEWS_PART_liberty-pin         := liberty
VIEWS_EXPECT_liberty-pin       := mismatch: fast model port not in the netlist: link_valid_n

# The fast model written with the slow corner's clock-to-output, the fault
# of a model written with several corners loaded
VIEWS_FILE_liberty-corner      := $(DESIGN).fast.lib
VIEWS_BREAK_liberty-corner      = sed 's/^library ($(DESIGN)_slow)/library ($(DESIGN)_fast)/' $(HANDOFF_DIR)/$(DESIGN).slow.lib > $$bad
VIEWS_PART_liberty-corner      := liberty
VIEWS_EXPECT_liberty-corner    := mismatch: clock-to-output not fast < typical < slow: 

# The typical model cut off in its middle, which the reader cannot read
VIEWS_FILE_liberty-cut         := $(DESIGN).typ.lib
VIEWS_BREAK_liberty-cut         = head -c 1000000 $$good > $$bad
VIEWS_PART_liberty-cut         := liberty
VIEWS_EXPECT_liberty-cut       := cannot run: reading .*$(DESIGN)\.typ\.lib stopped

# The functional constraints with a delay on a port that the block lacks
VIEWS_FILE_sdc-port            := $(DESIGN).func.sdc
VIEWS_BREAK_sdc-port            = cat $$good tests/cases/handoff_missing_port.sdc > $$bad
VIEWS_PART_sdc-port            := func
VIEWS_EXPECT_sdc-port          := mismatch: reading .*$(DESIGN)\.func\.sdc: .*vid4_tvalid.* not found

# The functional constraints without the output delays of link_valid
VIEWS_FILE_sdc-unconstrained   := $(DESIGN).func.sdc
VIEWS_BREAK_sdc-unconstrained   = grep -v '^set_output_delay .*\[get_ports {link_valid}\]$$' $$good > $$bad
VIEWS_PART_sdc-unconstrained   := func
VIEWS_EXPECT_sdc-unconstrained := mismatch: 1 unconstrained endpoints

# The functional constraints with a second clock on the port clk
VIEWS_FILE_sdc-clock           := $(DESIGN).func.sdc
VIEWS_BREAK_sdc-clock           = cat $$good tests/cases/handoff_second_clock.sdc > $$bad
VIEWS_PART_sdc-clock           := func
VIEWS_EXPECT_sdc-clock         := mismatch: check_setup: There are [0-9]+ register/latch pins with multiple clocks

# The functional constraints with the earliest arrival at one video input
# 1 ns before the clock, a hold miss that a top level would see
VIEWS_FILE_sdc-hold            := $(DESIGN).func.sdc
VIEWS_BREAK_sdc-hold            = sed -E '/ -min .*\[get_ports \{vid3_tdata\[57\]\}\]$$/s/^set_input_delay [-0-9.]+ /set_input_delay -1.0000 /' $$good > $$bad
VIEWS_PART_sdc-hold            := func
VIEWS_EXPECT_sdc-hold          := mismatch: slow corner: negative hold slack -[0-9.]+ ns at 

# No scan shift constraints at all
VIEWS_FILE_sdc-missing         := $(DESIGN).shift.sdc
VIEWS_BREAK_sdc-missing         = true
VIEWS_PART_sdc-missing         := shift
VIEWS_EXPECT_sdc-missing       := cannot run: no .*$(DESIGN)\.shift\.sdc

# The slow SPEF without the net of link_valid
VIEWS_FILE_spef-net            := $(DESIGN).slow.spef
VIEWS_BREAK_spef-net            = awk '/^\*[0-9]+ link_valid$$/ { net = $$1 } $$1 == "*D_NET" && $$2 == net { skip = 1 } \
                                       !skip { print } skip && $$1 == "*END" { skip = 0 }' $$good > $$bad
VIEWS_PART_spef-net            := func
VIEWS_EXPECT_spef-net          := mismatch: slow corner: SPEF slow leaves out a driver with loads: .*net link_valid 

# The GDS with a second top cell
VIEWS_FILE_gds-top             := $(DESIGN).gds
VIEWS_BREAK_gds-top             = $(VIEWS_PYTHON) tests/gds_break.py $$good $$bad $(DESIGN)_spare
VIEWS_PART_gds-top             := gds
VIEWS_EXPECT_gds-top           := mismatch: 2 top cells, not one

$(addprefix views-broken-,$(VIEWS_CASES)): views-broken-%:
	@rm -rf $(VIEWS_BROKEN)/$* && mkdir -p $(VIEWS_BROKEN)/$*/views
	@for file in $(abspath $(HANDOFF_DIR))/*; do ln -s $$file $(VIEWS_BROKEN)/$*/views/; done
	@good=$(HANDOFF_DIR)/$(VIEWS_FILE_$*); bad=$(VIEWS_BROKEN)/$*/views/$(VIEWS_FILE_$*); \
	test -s $$good || { echo "handoff-read-broken: $*: FAIL: no $$good"; exit 1; }; \
	rm -f $$bad; $(VIEWS_BREAK_$*) || { echo "handoff-read-broken: $*: FAIL: no faulty copy"; exit 1; }; \
	! cmp -s $$good $$bad || { echo "handoff-read-broken: $*: FAIL: the copy equals $$good"; exit 1; }
	@$(VIEWS_READ_PART); \
	report=$(VIEWS_BROKEN)/$*/report.txt; \
	if read_part $(DESIGN) $(VIEWS_BROKEN)/$*/views $(FINAL_DIR)/$(DESIGN).def $(VIEWS_BROKEN)/$* \
	       $(VIEWS_PART_$*) > $$report; then \
	    cat $$report; echo "handoff-read-broken: $*: FAIL: the reader passed the faulty $(VIEWS_FILE_$*)"; exit 1; \
	fi; \
	if ! grep -Eq -- '$(VIEWS_EXPECT_$*)' $$report; then \
	    cat $$report; echo "handoff-read-broken: $*: FAIL: the reader failed without the line '$(VIEWS_EXPECT_$*)'"; exit 1; \
	fi; \
	grep -E -- '$(VIEWS_EXPECT_$*)' $$report | head -1; \
	echo "handoff-read-broken: $*: PASS: the reader fails on the faulty $(VIEWS_FILE_$*)"

handoff-read-broken:
	@passed=0; failed=0; \
	for case in $(VIEWS_CASES); do \
	    if $(MAKE) --no-print-directory views-broken-$$case; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "handoff-read-broken: $$passed cases passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# The views' timing against the sign-off's, by cause
# ----------------------------------------------------------------------------
# Times each revision's hand-off netlist, in each grade, in sta from the
# reader's session to the sign-off's, one input changed at a time (session, extraction, RC corner
# scale, constraints), and splits the difference between the reader's worst
# slacks and the sign-off command's into those parts and a remainder. Reads the
# views, the reader's logs (make handoff-read, make eco-handoff-read and
# their 160 MHz twins), the model sessions' logs beside each routed DEF
# (views_GRADE/), and the sign-off's outputs of the same layout and grade in
# VIEWS_GAP_SIGNOFF (make signoff-base, signoff-eco, signoff-base-s160 and
# signoff-eco-s160 write them to build/signoff). Fails on any input missing,
# stale or unread. $(THREADS) sessions at a time, one thread each: 64
# sessions for each grade, about 4 minutes a grade at THREADS=4 (release 1.3's
# run of the 140 MHz grade alone).
VIEWS_GAP         := build/views_gap
VIEWS_GAP_SIGNOFF ?= build/signoff
VIEWS_GAP_RUN      = $(VIEWS_PYTHON) flow/views_gap.py --design $(DESIGN) --jobs $(THREADS)
# One level in one grade: $(1) grade, $(2) level, $(3) final folder
views_gap_level    = $(call grade_level,$(1),$(2)) $(call handoff_dir,$(1),$(2)) $(3)/$(DESIGN).def $(3)/views_$(1) \
                     $(VIEWS_GAP_SIGNOFF)/$(call grade_level,$(1),$(2)) $(VIEWS_READ)/$(call grade_level,$(1),$(2))
VIEWS_GAP_LEVELS   = $(foreach grade,$(GRADES),--revision $(call views_gap_level,$(grade),base,$(FINAL_DIR)) \
                                               --revision $(call views_gap_level,$(grade),eco,$(ECO_FINAL_DIR)))

.PHONY: views-gap views-gap-broken

views-gap:
	env $(VIEWS_SETTINGS) $(VIEWS_GAP_RUN) --work $(VIEWS_GAP) \
	    --label "make views-gap at commit $$(git rev-parse --short HEAD), sign-off outputs of $(VIEWS_GAP_SIGNOFF)" \
	    $(VIEWS_GAP_LEVELS)

# The comparison's own test: copies of the base revision's inputs, each with
# one fault, beside links to the intact ones. A case passes only if the
# comparison fails on it with the line that the fault makes.
VIEWS_GAP_BROKEN := $(VIEWS_GAP)/broken
VIEWS_GAP_CASES  := effective-missing model-libs layout reader-figure spef-net

# No effective constraints of the functional mode at the slow corner
VIEWS_GAP_BREAK_effective-missing  = rm $$case/signoff/timing/func/slow_*/effective.sdc
VIEWS_GAP_EXPECT_effective-missing := cannot run: no .*/timing/func/slow_[^/]*/effective\.sdc
# The fast model's session log with a slow library read too
VIEWS_GAP_BREAK_model-libs         = file=$$case/logs/handoff_fast.log; good=$$(readlink -f $$file); rm $$file; \
                                     sed '/^read .*_fast_1p32V_m40C\.lib/{p;s/_fast_1p32V_m40C/_slow_1p08V_125C/}' \
                                         $$good > $$file
VIEWS_GAP_EXPECT_model-libs        := cannot run: model session fast .* of another corner or repeated
# The sign-off report with another checksum of the routed DEF
VIEWS_GAP_BREAK_layout             = file=$$case/signoff/report.json; good=$$(readlink -f $$file); rm $$file; \
                                     sed 's/"$(subst /,\/,$(FINAL_DIR))\/$(DESIGN).def": "[0-9a-f]\{8\}/&0/' $$good > $$file
VIEWS_GAP_EXPECT_layout            := cannot run: the sign-off timed another layout
# The reader's log with its slow functional setup slack 0.010 ns higher
VIEWS_GAP_BREAK_reader-figure      = file=$$case/read/func.log; good=$$(readlink -f $$file); rm $$file; \
                                     perl -pe 's/(timing func: slow corner: worst setup )([-+][0-9.]+)/$$1.sprintf("%+.3f", $$2 + 0.01)/e' \
                                         $$good > $$file
VIEWS_GAP_EXPECT_reader-figure     := cannot run: $(DESIGN) func slow setup: the reader.s session here gives
# The sign-off's slow SPEF without the net of link_valid
VIEWS_GAP_BREAK_spef-net           = file=$$(echo $$case/signoff/parasitics/slow_*.spef); good=$$(readlink -f $$file); rm $$file; \
                                     awk '/^\*[0-9]+ link_valid$$/ { net = $$1 } $$1 == "*D_NET" && $$2 == net { skip = 1 } \
                                          !skip { print } skip && $$1 == "*END" { skip = 0 }' $$good > $$file
VIEWS_GAP_EXPECT_spef-net          := cannot run: session .*: scene default: the SPEF leaves out the driver \S+ with [1-9]

.PHONY: $(addprefix views-gap-broken-,$(VIEWS_GAP_CASES))

$(addprefix views-gap-broken-,$(VIEWS_GAP_CASES)): views-gap-broken-%:
	@case=$(VIEWS_GAP_BROKEN)/$*; rm -rf $$case && mkdir -p $$case/signoff $$case/logs $$case/read; \
	signoff=$$(readlink -f $(VIEWS_GAP_SIGNOFF)/$(DESIGN)); \
	test -d $$signoff || { echo "views-gap-broken: $*: FAIL: no $(VIEWS_GAP_SIGNOFF)/$(DESIGN)"; exit 1; }; \
	ln -s $$signoff/report.json $$case/signoff/; \
	cp -rsL $$signoff/parasitics $$signoff/timing $$case/signoff/; \
	for corner in slow typ fast; do ln -s $(abspath $(FINAL_DIR))/views_s140/handoff_$$corner.log $$case/logs/; done; \
	for mode in func shift; do ln -s $(abspath $(VIEWS_READ))/$(DESIGN)/$$mode.log $$case/read/; done; \
	before=$$(find -L $$case -type f | sort | xargs md5sum | md5sum); \
	$(VIEWS_GAP_BREAK_$*) || { echo "views-gap-broken: $*: FAIL: no faulty copy"; exit 1; }; \
	after=$$(find -L $$case -type f | sort | xargs md5sum | md5sum); \
	test "$$before" != "$$after" || { echo "views-gap-broken: $*: FAIL: the copy equals its original"; exit 1; }; \
	if env $(VIEWS_SETTINGS) $(VIEWS_GAP_RUN) --work $$case/work --label "views-gap-broken $*" \
	       --revision $(DESIGN) $(HANDOFF_DIR) $(FINAL_DIR)/$(DESIGN).def $$case/logs $$case/signoff $$case/read \
	       > $$case/report.txt 2>&1; then \
	    tail -5 $$case/report.txt; echo "views-gap-broken: $*: FAIL: the comparison passed"; exit 1; \
	fi; \
	if ! grep -Eq -- '$(VIEWS_GAP_EXPECT_$*)' $$case/report.txt; then \
	    tail -5 $$case/report.txt; echo "views-gap-broken: $*: FAIL: no line '$(VIEWS_GAP_EXPECT_$*)'"; exit 1; \
	fi; \
	grep -E -- '$(VIEWS_GAP_EXPECT_$*)' $$case/report.txt | head -1 | cut -c1-200; \
	echo "views-gap-broken: $*: PASS: the comparison fails"

views-gap-broken:
	@passed=0; failed=0; \
	for case in $(VIEWS_GAP_CASES); do \
	    if $(MAKE) --no-print-directory views-gap-broken-$$case; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "views-gap-broken: $$passed cases passed, $$failed failed"; \
	test $$failed -eq 0
