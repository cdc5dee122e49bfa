# ============================================================================
# txn_compare.mk: each stream's transactions against a release
# ============================================================================
# Included at the end of the Makefile. Each function is a design description:
# base is design.json, NAME is design_NAME.json (fix1: design_fix1.json, with
# LMX_RELOAD_CHECK). tests/txn_compare.py runs the present bench,
# tb/run_bench.sh verilator, unchanged, on two generated descriptions: TXN_REF's
# RTL (its own file list at that commit) and the current RTL, each in its own
# simulation with +txn, on every run of the description and on the
# fixed-count runs: +test=random with each seed of TXN_BEATS_SEEDS and
# +txn_beats=TXN_BEATS, in which every source stops after exactly TXN_BEATS
# accepted beats (or at the end of its part) and the drain lets every word of
# them leave before the run ends.
#
# make txn-compare: per run, reset epoch and stream, the link words and the
#   accepted beats of the two simulations are compared up to the shorter
#   list, and in full where the reference took a whole part of the model's
#   vectors; in the fixed-count runs every list is compared in full (same
#   length and content). A difference fails with "txn-compare: FAIL:
#   transactions differ: ...". build/txn/FUNCTION/ (runs.tsv: per run and
#   stream, words and beats compared and how).
# make txn-compare-broken: the same on faulty copies of the current RTL,
#   generated in build/txn/broken/current_N/, one per TXN_BREAKS entry (a
#   payload bit of link_data inverted; two header fields of link_data
#   exchanged; a stream's words from word K of each reset on taken from the
#   design but not shown on the link, so that every list of that stream is a
#   prefix of the correct one); passes only when each copy fails the
#   comparison. K = 177 is one word less than aud1 sends in a fixed-count run
#   of 500 beats (178 words): only a comparison in full can see it.

.PHONY: txn-compare txn-compare-broken

TXN_REF        ?= f70e388
TXN_REF_NAME   ?= release 1.3
TXN_FUNCTIONS  ?= base fix1
TXN_BREAKS     ?= payload:5 header:start,end tail:aud1,177
TXN_JOBS       ?= 4
TXN_BROKEN     := build/txn/broken
TXN_BEATS      ?= 500
TXN_BEATS_SEEDS ?= 1 2 3
TXN_FIXED_RUNS := $(foreach seed,$(TXN_BEATS_SEEDS),--fixed-run "+test=random +seed=$(seed) +txn_beats=$(TXN_BEATS)")
# The case of the region write against a beat is taken out of the runs
# compared with release 1.3, which loses the payload there
# (LOCKSTEP_LEAVE_OUT, tests/lockstep.mk)
TXN_LEAVE_OUT  ?= $(addprefix --leave-out ,$(LOCKSTEP_LEAVE_OUT))

txn-compare:
	@status=0; for function in $(TXN_FUNCTIONS); do \
	    start=$$(date +%s); \
	    design=$$( [ $$function = base ] && echo design.json || echo design_$$function.json ); \
	    python3 tests/txn_compare.py --design $$design --name $$function --out build/txn/$$function \
	        --ref $(TXN_REF) --ref-name "$(TXN_REF_NAME)" --jobs $(TXN_JOBS) $(TXN_FIXED_RUNS) $(TXN_LEAVE_OUT) || status=1; \
	    echo "txn-compare $$function: $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

txn-compare-broken:
	@mkdir -p $(TXN_BROKEN)
	python3 tests/txn_compare.py --design design.json --name broken --out $(TXN_BROKEN) \
	    --ref $(TXN_REF) --ref-name "$(TXN_REF_NAME)" --jobs $(TXN_JOBS) $(TXN_FIXED_RUNS) $(TXN_LEAVE_OUT) \
	    $(foreach fault,$(TXN_BREAKS),--break $(fault)) --expect-fail > $(TXN_BROKEN)/run.log 2>&1 \
	    || { tail -20 $(TXN_BROKEN)/run.log; echo "txn-compare-broken: FAIL: a faulty copy passed or the script failed"; exit 1; }
	@caught=$$(grep -c '^txn-compare: broken: fault caught (.*): txn-compare: FAIL: transactions differ' $(TXN_BROKEN)/run.log); \
	    if [ "$$caught" -ne $(words $(TXN_BREAKS)) ]; then \
	        tail -20 $(TXN_BROKEN)/run.log; \
	        echo "txn-compare-broken: FAIL: $$caught of $(words $(TXN_BREAKS)) faulty copies failed with the comparison's message"; \
	        exit 1; \
	    fi
	@grep '^txn-compare: broken: fault caught' $(TXN_BROKEN)/run.log
	@echo "txn-compare-broken: PASS: $(words $(TXN_BREAKS)) of $(words $(TXN_BREAKS)) faulty copies failed with the comparison's message"

# ----------------------------------------------------------------------------
# lmx_q1k against the base's fixed function
# ----------------------------------------------------------------------------
# make txn-compare-q1k: lmx_q1k (design_q1k.json) against lmx_fix1's RTL
#   (design_fix1.json at TXN_Q1K_REF, the current commit), each in its own
#   simulation of the present bench. The reference is built with its own
#   top, macros and defines (LMX_RELOAD_CHECK alone), so that the bench
#   drives lmx at the base's depths; the two descriptions may differ only by
#   LMX_MACROS_512. Both run the runs of design_q1k.json and the fixed-count
#   runs of make txn-compare. build/txn/q1k/ (runs.tsv).
#
#   The depths differ (a single-port queue of 1,024 entries against 512, the
#   shared queue of 512 against 256 and regions twice as large), so tready
#   falls at other beats and cycles wherever a queue or region fills. The
#   words that a stream sends do not depend on the depth, but how many have
#   been sent by a given cycle does. Compared in full:
#   - the fixed-count runs (+test=random, seeds TXN_BEATS_SEEDS,
#     +txn_beats=TXN_BEATS): every source stops at exactly TXN_BEATS
#     accepted beats and the drain lets every word leave, so the length of
#     each list is set by the model's vectors, whatever the depth;
#   - in the runs of the description, each group in which lmx_fix1's list is
#     one whole part of the model's vectors (the source reached the end of
#     its part), since its length is then also set by the vectors: in the
#     random runs every stream but one audio stream, vid0 to eth in one
#     epoch of +test=sched +first=4 +last=8, eth in one epoch of
#     +test=errors, and the beats of vid0 to eth in +test=sched +first=9
#     +last=14.
#   Every other group is compared up to the shorter list. Their sources stop
#   after a number of cycles, so their counts depend on the depth, and the
#   +fill epochs of +test=registers fill each queue to its own depth (1,047
#   beats a single-port stream in lmx_q1k, 535 in lmx_fix1).
#   With lmx_fix1's RTL of commit d545b64: 15 runs, 50,531 words (15,513
#   in full) and 87,637 beats (34,351 in full), each fixed-count run 2,108
#   words and 4,000 beats in full; 252 s.
# make txn-compare-q1k-broken: the same on faulty copies of lmx_q1k's RTL,
#   one per TXN_BREAKS entry, planted in lmx (which lmx_q1k holds as u_core,
#   connected by name); passes only when each copy fails the comparison.
#   With lmx_fix1's RTL of commit d545b64 the payload and header faults
#   failed 15 of 15 runs and tail:aud1,177 5 of 15 (the fixed-count runs
#   and the random runs of seeds 2 and 3, each on the length of a full
#   list); 533 s.

.PHONY: txn-compare-q1k txn-compare-q1k-broken

TXN_Q1K_REF      ?= HEAD
TXN_Q1K_REF_NAME ?= lmx_fix1
TXN_Q1K_OPTIONS   = --design design_q1k.json --ref $(TXN_Q1K_REF) --ref-name "$(TXN_Q1K_REF_NAME)" \
                    --ref-design design_fix1.json --depth-define LMX_MACROS_512 --jobs $(TXN_JOBS) $(TXN_FIXED_RUNS)
TXN_Q1K_BROKEN   := build/txn/q1k_broken

txn-compare-q1k:
	@start=$$(date +%s); \
	python3 tests/txn_compare.py $(TXN_Q1K_OPTIONS) --name q1k --out build/txn/q1k; status=$$?; \
	echo "txn-compare q1k: $$(( $$(date +%s) - start )) s"; exit $$status

txn-compare-q1k-broken:
	@mkdir -p $(TXN_Q1K_BROKEN)
	python3 tests/txn_compare.py $(TXN_Q1K_OPTIONS) --name q1k_broken --out $(TXN_Q1K_BROKEN) --break-module lmx \
	    $(foreach fault,$(TXN_BREAKS),--break $(fault)) --expect-fail > $(TXN_Q1K_BROKEN)/run.log 2>&1 \
	    || { tail -20 $(TXN_Q1K_BROKEN)/run.log; echo "txn-compare-q1k-broken: FAIL: a faulty copy passed or the script failed"; exit 1; }
	@caught=$$(grep -c '^txn-compare: q1k_broken: fault caught (.*): txn-compare: FAIL: transactions differ' $(TXN_Q1K_BROKEN)/run.log); \
	    if [ "$$caught" -ne $(words $(TXN_BREAKS)) ]; then \
	        tail -20 $(TXN_Q1K_BROKEN)/run.log; \
	        echo "txn-compare-q1k-broken: FAIL: $$caught of $(words $(TXN_BREAKS)) faulty copies failed with the comparison's message"; \
	        exit 1; \
	    fi
	@grep '^txn-compare: q1k_broken: fault caught' $(TXN_Q1K_BROKEN)/run.log
	@echo "txn-compare-q1k-broken: PASS: $(words $(TXN_BREAKS)) of $(words $(TXN_BREAKS)) faulty copies failed with the comparison's message"
