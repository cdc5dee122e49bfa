# ============================================================================
# views.mk: hand-off views of both revisions, read as the top level reads them
# ============================================================================
# Included at the end of the Makefile. Each target reads the views that
# make handoff or make eco-handoff left in build/handoff and fails when one
# is missing. A reading runs every part even after one fails, so one run
# lists every mismatch:
#   lef      abstract and pin order against the routed DEF, in openroad
#   liberty  timing model of each corner against the netlist, in sta
#   func     functional constraints, netlist and each corner's SPEF, in sta
#   shift    scan shift constraints, netlist and each corner's SPEF, in sta
#   gds      the GDS in KLayout
# One session at a time, each with at most $(THREADS) threads.

.PHONY: handoff-read eco-handoff-read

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

