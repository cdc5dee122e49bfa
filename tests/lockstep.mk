# ============================================================================
# lockstep.mk: the current RTL against a release, and mutants on clock gate enables
# ============================================================================
# Included at the end of the Makefile. Each function is a design description:
# base is design.json, NAME is design_NAME.json (fix1: design_fix1.json, with
# LMX_RELOAD_CHECK). Every check runs the bench, tb/run_bench.sh
# verilator, unchanged, on a generated description, and reads its results.
#
# make lockstep: the current RTL in lockstep with LOCKSTEP_REF's RTL (every
#   module renamed ref_*, its own parameter defaults) on every run of the
#   description; the outputs named by LOCKSTEP_COMPARE are compared at each
#   falling clk edge from the first reset on. A difference fails the run with
#   "BENCH FAIL lockstep: ...". Fails when a run fails or was not run, or
#   compared no cycle. build/lockstep/FUNCTION/
# make lockstep-broken: the same on a copy of the current RTL in which
#   LOCKSTEP_BREAK (FILE:GATE-INSTANCE:TERM) drops one term of a clock gate's
#   enable; passes only when the bench fails with the lockstep message.
# make enable-mutants: stuck-at 0, stuck-at 1, inverted and each AND/OR
#   term dropped, on the enable of every lmx_clkgate instance of the RTL,
#   one build per function, the mutant chosen by +mutant=N; writes
#   build/enable_mutants/FUNCTION/mutants.tsv and summary.txt. Survivors are
#   listed; it fails when it can't run or the no-mutant case fails.
# make enable-mutants-broken: the mutant run with LOCKSTEP_BREAK planted in
#   its build, whose no-mutant case must then fail the script.

.PHONY: lockstep lockstep-broken enable-mutants enable-mutants-broken

LOCKSTEP_REF              ?= f70e388
LOCKSTEP_REF_NAME         ?= release 1.3
LOCKSTEP_FUNCTIONS        ?= base fix1
# Release 1.4's pipelines move the link words, the stream ready outputs and
# most read data in time, so only the outputs of the AXI4-Lite handshake and
# responses, and the scan outputs, are compared (design review, section 9)
LOCKSTEP_COMPARE          ?= s_axil_awready,s_axil_wready,s_axil_bvalid,s_axil_bresp,s_axil_arready,s_axil_rvalid,s_axil_rresp,scan_out
# The control group's gate without the enable write: STREAM_ENABLE keeps 0, so
# the reload check answers OKAY where the bench expects SLVERR (fixed function)
LOCKSTEP_BREAK            ?= rtl/lmx_regs.sv:u_control_gate:hit_enable
LOCKSTEP_BROKEN_FUNCTIONS ?= fix1
ENABLE_MUTANT_FUNCTIONS   ?= base fix1
LOCKSTEP_JOBS             ?= 4
# Release 1.3 takes a region write at the edge at which port A writes a
# codeword of the stream from the old region base, and loses the payload;
# the current region check answers SLVERR there (LMX interface
# specification, section 6.1). The bench's case of that write, which
# +region_edge adds to the registers run, is therefore taken out of the
# runs compared with release 1.3.
LOCKSTEP_LEAVE_OUT        ?= region_edge

# Description of a function: base is design.json, NAME is design_NAME.json
lockstep_json = $$( [ $(1) = base ] && echo design.json || echo design_$(1).json )

# Run a command for each function; every function runs, the status is the worst
define each_function
	@status=0; for function in $(1); do \
	    start=$$(date +%s); \
	    $(2) || status=1; \
	    echo "$(3) $$function: $$(( $$(date +%s) - start )) s"; \
	done; exit $$status
endef

lockstep:
	$(call each_function,$(LOCKSTEP_FUNCTIONS),python3 tests/lockstep.py --design $(call lockstep_json,$$function) \
	    --name $$function --out build/lockstep/$$function --ref $(LOCKSTEP_REF) --ref-name "$(LOCKSTEP_REF_NAME)" \
	    --compare $(LOCKSTEP_COMPARE) --jobs $(LOCKSTEP_JOBS) \
	    $(addprefix --leave-out ,$(LOCKSTEP_LEAVE_OUT)),lockstep)

lockstep-broken:
	$(call each_function,$(LOCKSTEP_BROKEN_FUNCTIONS),python3 tests/lockstep.py --design $(call lockstep_json,$$function) \
	    --name broken_$$function --out build/lockstep/broken_$$function --ref $(LOCKSTEP_REF) \
	    --ref-name "$(LOCKSTEP_REF_NAME)" --compare $(LOCKSTEP_COMPARE) --jobs $(LOCKSTEP_JOBS) \
	    $(addprefix --leave-out ,$(LOCKSTEP_LEAVE_OUT)) --break $(LOCKSTEP_BREAK) --expect-fail,lockstep-broken)

enable-mutants:
	$(call each_function,$(ENABLE_MUTANT_FUNCTIONS),python3 tests/enable_mutants.py --design $(call lockstep_json,$$function) \
	    --name $$function --out build/enable_mutants/$$function --jobs $(LOCKSTEP_JOBS),enable-mutants)

ENABLE_MUTANTS_BROKEN := build/enable_mutants/broken

enable-mutants-broken:
	@mkdir -p $(ENABLE_MUTANTS_BROKEN)
	! python3 tests/enable_mutants.py --design design.json --name broken --out $(ENABLE_MUTANTS_BROKEN) \
	    --jobs $(LOCKSTEP_JOBS) --break $(LOCKSTEP_BREAK) > $(ENABLE_MUTANTS_BROKEN)/run.log 2>&1
	@grep -q '^enable-mutants: FAIL: the no-mutant case (+mutant=0) failed' $(ENABLE_MUTANTS_BROKEN)/run.log \
	    || { tail -5 $(ENABLE_MUTANTS_BROKEN)/run.log; echo "enable-mutants-broken: FAIL: not failed on the no-mutant case"; exit 1; }
	@echo "enable-mutants-broken: PASS: $$(grep '^enable-mutants: FAIL' $(ENABLE_MUTANTS_BROKEN)/run.log)"
