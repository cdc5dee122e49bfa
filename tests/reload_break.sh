#!/bin/bash
# ============================================================================
# reload_break.sh: the bench's reload checks fail on the wrong function
# ============================================================================
# The bench's own test of release 1.2's reload check. Each bad input is a
# copy of rtl/lmx_regs.sv under build/reload_break/NAME with one line
# changed, built with tb/run_bench.sh in Verilator from a copy of a design
# description whose register block is that copy:
#   unfixed  the fixed bench (design_fix1.json, LMX_RELOAD_CHECK) against a
#            block whose check is switched off: the register logic of
#            release 1.1 under the fixed function's expectations
#   base     the base bench (design.json, no define) against a block whose
#            check is switched on: release 1.2's logic under release 1.1's
#            expectations
#   blind    the fixed bench against a check that ignores STREAM_ENABLE and
#            refuses every reload that names a stream
# Each runs +test=reload, +test=credit and +test=sched +first=4 +last=8
# with +max_failures=200, so that one failed check does not hide the next.
#   alias    the fixed bench against a block whose CREDIT_RELOAD decode
#            ignores address bit 10, so that 0x408 reloads too (+test=reload
#            alone)
# A last run, short, takes the fixed bench and block unchanged and allows
# the random part of +test=reload 4 pairs, too few for its coverage goal.
# Every run must fail, and the logs must hold each message listed below on
# a BENCH FAIL line, one for each check that the bad input must trip. Exits
# 0 only then.

set -u
cd "$(dirname "$0")/.."

out=build/reload_break
status=0

# name, design description, sed expression on rtl/lmx_regs.sv (empty: no
# change), then the plusargs of the runs
make_copy() {
    local name=$1 design=$2 expression=$3
    shift 3
    mkdir -p "$out/$name"
    sed -e "$expression" rtl/lmx_regs.sv > "$out/$name/lmx_regs.sv"
    if [ -n "$expression" ] && cmp -s rtl/lmx_regs.sv "$out/$name/lmx_regs.sv"; then
        echo "reload-break: FAIL: $name: the edit did not change rtl/lmx_regs.sv"
        return 1
    fi
    python3 - "$design" "$out/$name" "$@" <<'EOF'
import json, sys
design, folder, plusargs = sys.argv[1], sys.argv[2], sys.argv[3:]
d = json.load(open(design))
d["files"] = [folder + "/lmx_regs.sv" if f == "rtl/lmx_regs.sv" else f for f in d["files"]]
if folder + "/lmx_regs.sv" not in d["files"]:
    raise SystemExit("reload-break: rtl/lmx_regs.sv is not among the design's files")
d["bench"]["plusargs"] = plusargs
json.dump(d, open(folder + "/design.json", "w"), indent=2)
EOF
}

# name, then the messages that the logs must hold
expect_fail() {
    local name=$1
    shift
    # the runs of every copy go to build/bench/design/verilator, so each
    # copy's logs are kept beside it
    local logs=build/bench/design/verilator
    if BENCH_DESIGN=$out/$name/design.json JOBS=${JOBS:-4} tb/run_bench.sh verilator > "$out/$name/bench.txt" 2>&1; then
        echo "reload-break: FAIL: $name: every run passed"
        status=1
        return
    fi
    rm -rf "$out/$name/logs"
    cp -r "$logs/logs" "$out/$name/logs"
    local message
    for message in "$@"; do
        if ! grep -hF -- "$message" "$out/$name"/logs/test=*.log | grep -q '^BENCH FAIL'; then
            echo "reload-break: FAIL: $name: no failure '$message'"
            status=1
        else
            echo "reload-break: $name: failed as expected: $message"
        fi
    done
}

runs=("+test=reload +max_failures=200" "+test=credit +max_failures=200"
      "+test=sched +first=4 +last=8 +max_failures=200")

make_copy unfixed design_fix1.json "s/localparam bit RELOAD_CHECK = 1'b1;/localparam bit RELOAD_CHECK = 1'b0;/" \
    "${runs[@]}" || exit 1
make_copy base design.json "s/localparam bit RELOAD_CHECK = 1'b0;/localparam bit RELOAD_CHECK = 1'b1;/" \
    "${runs[@]}" || exit 1
make_copy blind design_fix1.json "s/hit_reload & |(wr_data\[7:0\] & enable);/hit_reload \& |wr_data[7:0];/" \
    "${runs[@]}" || exit 1
make_copy alias design_fix1.json \
    "s/assign hit_reload  = wr_word == ADDR_CREDIT_RELOAD;/assign hit_reload  = {wr_word[9], 1'b0, wr_word[7:0]} == ADDR_CREDIT_RELOAD;/" \
    "+test=reload +max_failures=200" || exit 1
make_copy short design_fix1.json "" "+test=reload +reload_pairs=4" || exit 1

expect_fail unfixed \
    "write 008 = 00000002 strobe 1111 answered OKAY, expected SLVERR" \
    "idle enabled vid1: count of vid1 after a refused reload of 02" \
    "idle enabled vid1 after the reload: vid1 sent 9 words, expected 5" \
    "expected its limit of 40" \
    "aud0 enabled, vid2 disabled: count of vid2 after a refused reload of 24" \
    "vid2 after a reload of a mixed mask: vid2 sent 12 words, expected 0" \
    "reload at once after the enable of eth: count of eth after a refused reload of 10" \
    "random pair 0: count of" \
    "reload of enabled vid0: count of vid0 after a refused reload" \
    "after reset, reload of enabled vid0: count of vid0 after a refused reload" \
    "expected the limit of 100" \
    "case 4: count of vid0 after a refused reload"

expect_fail base \
    "write 008 = 00000002 strobe 1111 answered SLVERR, expected OKAY" \
    "idle enabled vid1: count of vid1 after a taken reload of 02" \
    "reload in mid-traffic: " \
    "aud0 enabled, vid2 disabled: count of vid2 after a taken reload of 24" \
    "reload at once after the enable of eth: count of eth after a taken reload of 10" \
    "credit limit 10: vid0 sent 0 words, expected 10" \
    "after reset, reload: vid0 sent 0 words, expected 10" \
    "reload while granted: " \
    "of the model's grants seen after 8000 cycles"

expect_fail blind \
    "disabled streams: count of vid0 after a taken reload of 03" \
    "write 008 = 00000003 strobe 1111 answered SLVERR, expected OKAY" \
    "vid1 sent 0 words from 3 beats, expected 1 to 8" \
    "vid0 sent 0 words in 400 cycles with 40 credits" \
    "vid3 count once drained" \
    "restart of vid3: count of vid3 after a taken reload of 08" \
    "vid3 after its restart: vid3 sent 0 words, expected 24" \
    "reload at once after the disable of eth: count of eth after a taken reload of 10"

expect_fail alias \
    "write 408 = 000000fe strobe 1111 answered OKAY, expected SLVERR" \
    "count of vid1 after writes one address bit away from CREDIT_RELOAD"

expect_fail short \
    "coverage bins not reached in 4 pairs"

if [ $status -ne 0 ]; then
    echo "reload-break: FAIL: a bad input passed a check that it must fail; logs in $out"
    exit 1
fi
echo "reload-break: PASS: the reload checks fail on the unfixed, the base, the blind and the alias" \
     "register block, and the coverage goal on 4 random pairs"
