# ============================================================================
# config.mk: design, kit views and stage settings of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The released base, lmx, by default; the derivative with deeper queues
# (LMX architecture plan, section 14) with DESIGN=lmx_q1k on make's command
# line. Each reads its design description for its sources and defines, and
# takes its own memories.
DESIGN         := lmx
DESIGNS        := lmx lmx_q1k
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
$(error DESIGN=$(DESIGN) is not a design of this flow; the designs are $(DESIGNS))
endif
DESIGN_JSON_lmx     := design.json
DESIGN_JSON_lmx_q1k := design_q1k.json
DESIGN_JSON    := $(DESIGN_JSON_$(DESIGN))
# Designs with an ECO revision and metal-only fixed levels: lmx alone
ECO_DESIGNS    := lmx
# Speed grades of each design's hand-off views (constraints/grades.mk)
HANDOFF_GRADES_lmx     := s140 s160
HANDOFF_GRADES_lmx_q1k := s140
THREADS        := 8
PREFETCH_DEPTH ?= 3
SDC_FUNC       := constraints/lmx_func.sdc
SDC_SHIFT      := constraints/lmx_shift.sdc
SDC_HELPER_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The sign-off reads the flow platform's copy of a view where it has one, and
# the kit's otherwise, so the flow takes the same files. The SRAM Liberty is
# the exception: the platform's copy gives the data outputs a load limit of
# 6.4e-14 pF (the kit's 0.064 pF written in farads), which no buffer meets.
# The flow and the sign-off configuration both take the kit's own files.
KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
view            = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(3)) $(KIT)/$(2)/$(1)/$(3))
MACROS_lmx     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACROS_lmx_q1k := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
MACROS         := $(MACROS_$(DESIGN))
TECH_LEF       := $(call view,lef,sg13g2_stdcell,sg13g2_tech.lef)
CELL_LEF       := $(call view,lef,sg13g2_stdcell,sg13g2_stdcell.lef)
CELL_GDS       := $(call view,gds,sg13g2_stdcell,sg13g2_stdcell.gds)
MACRO_LEFS     := $(foreach m,$(MACROS),$(call view,lef,sg13g2_sram,$(m).lef))
MACRO_GDS      := $(foreach m,$(MACROS),$(call view,gds,sg13g2_sram,$(m).gds))
SLOW_LIBS      := $(call view,lib,sg13g2_stdcell,sg13g2_stdcell_slow_1p08V_125C.lib) \
                  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS      := $(call view,lib,sg13g2_stdcell,sg13g2_stdcell_fast_1p32V_m40C.lib) \
                  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
TYP_LIBS       := $(call view,lib,sg13g2_stdcell,sg13g2_stdcell_typ_1p20V_25C.lib) \
                  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
RCX_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
# RC corners: the factor on the nominal extraction's capacitance at each
# corner, as the sign-off times them (maximum RC at the slow corner, minimum
# at the fast one; the spread of the kit's other extraction rule sets)
RC_SCALES      := slow 1.12 typ 1.0 fast 0.88

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Cells kept out of synthesis: pads, scan flip-flops (the scan swap places
# them), latches, three-state drivers, spare clock gates and cells the kit
# bars. The instantiated sg13g2_slgcp_1 stays, though the kit bars it.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_dl[hl]* sg13g2_ebufn_* sg13g2_einvn_* \
                  sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# ----------------------------------------------------------------------------
# Placement, clock tree and routing
# ----------------------------------------------------------------------------
PNR_DONT_USE   := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
PLACE_DENSITY  := 0.45
# The kit's 2.5 ns over the largest growth of a slew from its placement
# estimate to the sign-off's extraction, 1.64 (flow/place.tcl)
MAX_TRANSITION := 1.5
SETUP_MARGIN   := 0.30

# Aims of the repair on the extracted routed layout (route.tcl, and the
# recovery stage's mending). That repair extracts the nominal process; the
# sign-off times the slow corner at maximum RC and the fast one at minimum RC
# (RC_SCALES), and the flow's final timing and hold tables read those corners
# as well. On a build of make final with the flow of commit d13a16a but the
# earlier aims (setup 0.05 ns, hold 0.03 ns), the first with the technology
# LEF's via resistances and the RC corners:
# - setup: the worst slow-corner path, from an aclk register through a weak
#   slew buffer to a macro's A_WEN, read +0.616 ns nominal and +0.424 ns at
#   maximum RC, 0.19 ns apart, so setup aims ROUTED_SETUP_MARGIN past zero on
#   the nominal extraction. With the clock gates of release 1.3 the trees
#   are about 0.5 ns deeper, and the worst path, from an aclk register of
#   the register file to the head's no_room flip-flop, read +0.520 ns
#   nominal and +0.297 ns at maximum RC, 0.22 ns apart, with a margin of
#   0.45 ns; a margin of 0.75 ns gave +0.519 ns at maximum RC (builds of
#   the gated RTL);
# - hold, past the constraints' 0.05 ns uncertainty: per hold delay cell's
#   worst path, the minimum-RC fast corner read register and port ends at
#   most 0.006 ns below nominal and the macros' data and address pins at most
#   0.038 ns below, so hold aims HOLD_MARGIN at every end and
#   MACRO_HOLD_MARGIN at the macros' pins (flow/hold_margin.tcl).
# At release 1.0 hold aimed 0.05 ns on wire estimates after the clock trees
# and at global route, and 0.05 ns on the extraction, and 1,679 of the 2,515
# hold delay cells lay on paths that met hold without them.
# - hold at the registers that the data input ports feed: the hand-off views
#   time the port paths from one reference register a clock, picked over all
#   corners, where the sign-off picks the register nearest the mean arrival
#   at each corner. In release run r13 (make views-gap) the views read hold
#   0.016 ns below the sign-off at the fast corner and 0.014 ns at the
#   typical one (base revision), 0.012 ns of it from the reference register.
#   Those ends aim PORT_HOLD_MARGIN, HOLD_MARGIN and that gap rounded up.
# - at the 160 MHz grade, which the flow closes, the sign-off bar is 0 and
#   the 140 MHz grade has 0.892 ns more. On the first build of release
#   1.4's RTL with the margin of 0.75 ns, the repair stopped at +0.374 ns
#   nominal (+0.212 ns at maximum RC) and, with setup under its aim at
#   1,610 ends, kept only 0.007 ns of hold at some ends: the fast corner at
#   minimum RC then read -0.003 ns from the Ethernet data inputs. Setup
#   aims 0.35 ns, over the 0.22 ns gap from nominal to maximum RC.
ROUTED_SETUP_MARGIN := 0.35
HOLD_MARGIN         := 0.01
MACRO_HOLD_MARGIN   := 0.06
# On the first build of release 1.4's RTL the Ethernet data inputs read
# -0.003 ns at the fast corner at minimum RC with 0.03 ns: the repair had
# read the constraints before any extraction and timed the port budgets
# from a reference register 0.107 ns off the mean (flow/hold_margin.tcl
# now reads them again on the extraction). With that mended, port ends
# keep their 0.03 ns.
PORT_HOLD_MARGIN    := 0.03

# Macro clock window (LMX specification, speed grade 160 MHz): every macro
# input comes from a flip-flop beside its channel, so the macros are clocked
# MACRO_LEAD ahead of their channel's mean arrival, and the clock report
# holds each lead to CLOCK_MIN_LEAD to CLOCK_MAX_LEAD at the slow corner.
# Release 1.3's routed layout, re-timed at 6.25 ns (runs/r15_paths_s160.txt):
# the worst read, from a macro clocked 0.19 ns ahead of its prefetch entry,
# missed by 0.131 ns; a lead of 0.85 ns leaves it about 0.5 ns, and the
# registered inputs then have 6.25 - 0.85 ns less their setup (at most
# 0.97 ns, slow Liberty) to reach the pins from beside the channel.
# The tree's estimate is read on placement wires: on the routed layout the
# channels' registers came 0.10 to 0.25 ns later and the macro taps, chains
# of strong buffers, hardly later, so a lead of 0.85 ns at the tree read
# 0.955 to 1.100 ns at the final stage (build of commit aac9827); an aim of
# 0.68 ns gave 0.70 to 0.89 ns on the single-port macros and 0.61 to
# 0.78 ns on the two-port ones (build of commit ef7298f); 0.74 ns gave
# 0.69 to 0.88 ns single-port, and each single-port macro's write data
# then needed about 60 hold delay cells (616 in all, against 69 with the
# leads of 0.95 to 1.10 ns), which took the cells other than spares over
# their area bar (build of commit 63f904d). The tree aims 0.80 ns.
MACRO_LEAD_lmx     := 0.80
CLOCK_MIN_LEAD_lmx := 0.75
CLOCK_MAX_LEAD_lmx := 0.95
# The plan's floors for the read into the channel: about 0.75 ns on the
# single-port macros (release 1.0's worst read, run r10) and 0.55 ns on a
# two-port macro's read port. A two-port macro's write port feeds no
# channel register; it keeps release 1.3's lead of 0.41 ns as its floor,
# at which its registered inputs kept their hold.
CLOCK_MIN_LEAD_TWO_PORT_lmx := 0.55
CLOCK_MIN_LEAD_WRITE_lmx    := 0.41

# lmx_q1k (LMX architecture plan, section 14): the 512-word macros' clock
# to output is 1.33 to 1.37 ns longer than the 256-word ones' at the slow
# corner with the 5% derate, so a read into the channel keeps about the
# lead less 1.07 ns, and the level's setup margin of 0.20 ns needs a lead
# of at least about 1.27 ns. The window is 1.30 to 1.60 ns on the
# single-port macros and the two-port read ports, and the tree aims at its
# middle. The two-port write ports feed no channel register; their floor
# stays the base's 0.41 ns, at which their registered inputs kept hold.
# Release 1.4's tree could not give such a lead under the 3.0 ns insertion
# cap, so the register trees are delayed at the clock root to a mean of
# CLOCK_ROOT_MEAN on placement wires and the macro taps branch above that
# delay (flow/cts.tcl); lmx leaves CLOCK_ROOT_MEAN empty.
MACRO_LEAD_lmx_q1k              := 1.38
CLOCK_MIN_LEAD_lmx_q1k          := 1.30
CLOCK_MAX_LEAD_lmx_q1k          := 1.60
CLOCK_MIN_LEAD_TWO_PORT_lmx_q1k := 1.30
CLOCK_MIN_LEAD_WRITE_lmx_q1k    := 0.41
CLOCK_ROOT_MEAN_lmx             :=
CLOCK_ROOT_MEAN_lmx_q1k         := 2.47
MACRO_TAP_RANGE_lmx             := 2000
MACRO_TAP_RANGE_lmx_q1k         := 4500
MACRO_TAP_SPINE_lmx             := 0
MACRO_TAP_SPINE_lmx_q1k         := 1
MACRO_TAP_REACH_lmx             := 350
MACRO_TAP_REACH_lmx_q1k         := 600

MACRO_LEAD                     := $(MACRO_LEAD_$(DESIGN))
CLOCK_ROOT_MEAN                := $(CLOCK_ROOT_MEAN_$(DESIGN))
MACRO_TAP_RANGE                := $(MACRO_TAP_RANGE_$(DESIGN))
MACRO_TAP_SPINE                := $(MACRO_TAP_SPINE_$(DESIGN))
MACRO_TAP_REACH                := $(MACRO_TAP_REACH_$(DESIGN))
export CLOCK_MIN_LEAD          := $(CLOCK_MIN_LEAD_$(DESIGN))
export CLOCK_MAX_LEAD          := $(CLOCK_MAX_LEAD_$(DESIGN))
export CLOCK_MIN_LEAD_TWO_PORT := $(CLOCK_MIN_LEAD_TWO_PORT_$(DESIGN))
export CLOCK_MIN_LEAD_WRITE    := $(CLOCK_MIN_LEAD_WRITE_$(DESIGN))

# Clock ECO on the routed layout (flow/clock_eco.tcl)
# The build of commit a06b60c left nine clock tree pins over the clock
# report's 0.150 ns at the typical corner, the worst a prefetch entry gate
# 480 um from its leaf buffer (0.197 ns), most of them on wires that go round
# the end of a macro row; and one single-port macro with a lead of 1.006 ns
# (window 0.75 to 0.95 ns). The stage holds the pins to CLOCK_ECO_SLEW_MAX,
# 5 ps inside the report's limit, aiming resizes at CLOCK_ECO_SLEW, and
# feeds a pin from a net of its branch in sight of it that is clocked at most
# CLOCK_ECO_FEED_WINDOW ahead, within CLOCK_ECO_REACH. The slew rounds
# come first, since their edits move the channels' registers and so the
# leads. A lead within CLOCK_ECO_LEAD_MARGIN of its window's ends or outside
# it is brought to CLOCK_ECO_LEAD, near the window's top, and any other is
# left: a macro clocked later takes hold from its write data, which the
# SRAM's 0.35 to 0.40 ns hold time at the fast corner makes dear. With
# leads held 0.02 ns inside the window and aimed at 0.85 ns, the window's
# centre, the repair after the edits took 101 hold delay cells, 73 of them
# on one single-port queue's write data; with no margin, a two-port read
# lead left at 0.949 ns read 0.950 ns once the stage was done (builds of
# this stage's drafts). New buffers are CLOCK_ECO_BUFFER.
export CLOCK_MAX_SLEW := 0.150
CLOCK_ECO_ROUNDS      := slew slew lead
CLOCK_ECO_SLEW        := 0.120
CLOCK_ECO_SLEW_MAX    := 0.145
CLOCK_ECO_REACH       := 400
CLOCK_ECO_FEED_WINDOW := 0.30
# The lead aim is near each design's window top: 0.93 ns for lmx, 1.55 ns
# for lmx_q1k (window 1.30 to 1.60 ns).
CLOCK_ECO_LEAD_lmx     := 0.93
CLOCK_ECO_LEAD_lmx_q1k := 1.55
CLOCK_ECO_LEAD        := $(CLOCK_ECO_LEAD_$(DESIGN))
CLOCK_ECO_LEAD_MARGIN := 0.01
CLOCK_ECO_SIZES       := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CLOCK_ECO_BUFFER      := sg13g2_buf_8
