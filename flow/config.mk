# ============================================================================
# config.mk: design, kit views and stage settings of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
DESIGN         := lmx
THREADS        := 8
PREFETCH_DEPTH ?= 2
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
MACROS         := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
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

# Hold aims of the repair on the extracted routed layout (route.tcl, and
# the recovery stage's mending), past the constraints' 0.05 ns hold
# uncertainty: HOLD_MARGIN at every end, and MACRO_HOLD_MARGIN at the
# macros' data and address pins (flow/hold_margin.tcl). Every corner of the
# flow reads one extraction, with nominal wire capacitance and the via
# resistances that setRC.tcl sets; the sign-off extracts its fast corner
# with 0.88 of that capacitance and the kit's via resistances, and reads
# hold lower there. The build of make final at commit 780b3cb, timed at each
# corner once on the flow's SPEF and once on the SPEF of the sign-off's
# slack run of it: of the hold ends under 0.1 ns on the flow's extraction at
# the fast corner, register and port ends read at most 0.022 ns lower in
# the sign-off's, the macros' pins at most 0.051 ns lower (0.056 ns on ends
# under 0.2 ns). That run's worst hold was +0.021 ns, at the fast corner on
# an input-port path, where the flow's tables read +0.035 ns.
HOLD_MARGIN       := 0.03
MACRO_HOLD_MARGIN := 0.06
MACRO_LEAD     := 0.41
