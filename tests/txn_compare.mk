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

txn-compare:
	@status=0; for function in $(TXN_FUNCTIONS); do \
	    start=$$(date +%s); \
	    design=$$( [ $$function = base ] && echo design.json || echo design_$$function.json ); \
	    python3 tests/txn_compare.py --design $$design --name $$function --out build/txn/$$function \
	        --ref $(TXN_REF) --ref-name "$(TXN_REF_NAME)" --jobs $(TXN_JOBS) $(TXN_FIXED_RUNS) || status=1; \
	    echo "txn-compare $$function: $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

txn-compare-broken:
	@mkdir -p $(TXN_BROKEN)
	python3 tests/txn_compare.py --design design.json --name broken --out $(TXN_BROKEN) \
	    --ref $(TXN_REF) --ref-name "$(TXN_REF_NAME)" --jobs $(TXN_JOBS) $(TXN_FIXED_RUNS) \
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
