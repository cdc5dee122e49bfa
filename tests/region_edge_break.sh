#!/bin/bash
# ============================================================================
# region_edge_break.sh: the bench's region write against a beat fails on a
# region check that misses the encoder's codeword
# ============================================================================
# The bench's +region_edge (in the registers run of every design
# description) sweeps a region write of aud0, aud1 and ctl
# against a beat of the stream at each edge from E-8 to E+6, E being the
# edge at which the register file takes the write (LMX interface
# specification, sections 6.1 and 6.2). The bad input is a copy of
# rtl/lmx_regs.sv under build/region_edge_break/NAME with one line changed:
#   held     the region check counts the stream as busy only while it is
#            enabled or not empty, not while its encoder holds a codeword
#            (region_word_held), so a write is taken at the edge at which
#            port A loads the address of a codeword granted from the old
#            base; the stream's prefetch buffer then reads the first entry
#            of the new region, which holds an old payload
# built with tb/run_bench.sh in Verilator from a copy of design.json
# (held_base) and of design_q1k.json (held_q1k) whose register block is
# that copy, and run as +test=registers +region_edge +max_failures=200, so
# that one failed check does not hide the next. Each run must fail, and its log must
# hold each message listed below on a BENCH FAIL line: one stale word on
# each of the three streams, from the trial whose beat transfers at E-3.
# The unchanged RTL, on the same two descriptions (base, q1k), must pass
# +test=registers +region_edge. Exits 0 only then.

set -u
cd "$(dirname "$0")/.."

out=build/region_edge_break
status=0

# name, design description, sed expression on rtl/lmx_regs.sv (empty: the
# unchanged RTL), then the plusargs of the run
make_copy() {
    local name=$1 design=$2 expression=$3 plusargs=$4
    mkdir -p "$out/$name"
    if [ -n "$expression" ]; then
        sed -e "$expression" rtl/lmx_regs.sv > "$out/$name/lmx_regs.sv"
        if cmp -s rtl/lmx_regs.sv "$out/$name/lmx_regs.sv"; then
            echo "region-edge-break: FAIL: $name: the edit did not change rtl/lmx_regs.sv"
            return 1
        fi
    fi
    python3 - "$design" "$out/$name" "region_edge_break_$name" "$expression" "$plusargs" <<'EOF'
import json, os, sys
design, folder, name, expression, plusargs = sys.argv[1:]
d = json.load(open(design))
if "rtl/lmx_regs.sv" not in d["files"]:
    raise SystemExit(f"region-edge-break: rtl/lmx_regs.sv is not among the files of {design}")
if expression:
    d["files"] = [os.path.join(folder, "lmx_regs.sv") if f == "rtl/lmx_regs.sv" else f for f in d["files"]]
d["bench"]["plusargs"] = [plusargs]
json.dump(d, open(os.path.join(folder, name + ".json"), "w"), indent=2)
EOF
}

# name, then the messages that the log must hold
expect_fail() {
    local name=$1
    shift
    local log=build/bench/region_edge_break_$name/verilator/logs/test=registers,region_edge,max_failures=200.log
    if BENCH_DESIGN=$out/$name/region_edge_break_$name.json JOBS=${JOBS:-4} tb/run_bench.sh verilator \
            > "$out/$name/bench.txt" 2>&1; then
        echo "region-edge-break: FAIL: $name: the run passed"
        status=1
        return
    fi
    if [ ! -f "$log" ]; then
        tail -5 "$out/$name/bench.txt"
        echo "region-edge-break: FAIL: $name: no log of the run"
        status=1
        return
    fi
    local message
    for message in "$@"; do
        if ! grep -F -- "$message" "$log" | grep -q '^BENCH FAIL'; then
            echo "region-edge-break: FAIL: $name: no failure '$message'"
            status=1
        else
            echo "region-edge-break: $name: failed as expected: $message"
        fi
    done
}

expect_pass() {
    local name=$1
    if ! BENCH_DESIGN=$out/$name/region_edge_break_$name.json JOBS=${JOBS:-4} tb/run_bench.sh verilator \
            > "$out/$name/bench.txt" 2>&1; then
        tail -5 "$out/$name/bench.txt"
        echo "region-edge-break: FAIL: $name: the unchanged RTL failed"
        status=1
        return
    fi
    echo "region-edge-break: $name: the unchanged RTL passed: $(grep '^PASS' "$out/$name/bench.txt")"
}

held="s/region_busy = enable\[5+r\] | ~stream_empty\[5+r\] | region_word_held\[r\];/region_busy = enable[5+r] | ~stream_empty[5+r];/"
make_copy held_base design.json "$held" "+test=registers +region_edge +max_failures=200" || exit 1
make_copy held_q1k design_q1k.json "$held" "+test=registers +region_edge +max_failures=200" || exit 1
make_copy base design.json "" "+test=registers +region_edge" || exit 1
make_copy q1k design_q1k.json "" "+test=registers +region_edge" || exit 1

for name in held_base held_q1k; do
    expect_fail $name \
        "aud0 word 37 differs from the model, a stale word with the payload of word 0" \
        "aud1 word 37 differs from the model, a stale word with the payload of word 0" \
        "ctl word 37 differs from the model, a stale word with the payload of word 0"
done
expect_pass base
expect_pass q1k

if [ $status -ne 0 ]; then
    echo "region-edge-break: FAIL: a faulty copy passed a check that it must fail, or the unchanged RTL failed;" \
         "logs in $out and build/bench/region_edge_break_*"
    exit 1
fi
echo "region-edge-break: PASS: the region write against a beat finds a stale word on aud0, aud1 and ctl of" \
     "lmx and lmx_q1k with a region check that misses the encoder's codeword, and passes on the unchanged RTL"
