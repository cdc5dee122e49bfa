#!/bin/bash
# ============================================================================
# q1k_break.sh: the bench's depth cases fail on faulty copies of lmx_q1k
# ============================================================================
# Each bad input is a copy of lmx_q1k's RTL (design_q1k.json) under
# build/q1k_break/NAME with one line of one file changed, built with
# tb/run_bench.sh in Verilator and run as +test=registers +fill with
# +max_failures=200, so that one failed check does not hide the next:
#   id       lmx_q1k.sv sets the base's ID value, 0x4C4D5801
#   narrow   lmx_regs.sv takes a region size of nine bits, as the base's
#            field, so bit 25 of a write is dropped
#   limit    lmx_regs.sv refuses a region whose base plus size is above 256,
#            the base's rule
#   regions  lmx_regs.sv resets aud0 and aud1 to three sixteenths of the
#            shared queue each (96 entries, the base's regions)
#   depth    lmx_queue_sp.sv drops tready at 512 words, half the queue
#   room     lmx_queue_tp.sv finds a region's room from the low eight bits
#            of its size, as wide as the base's addresses, so a region above
#            255 entries holds 256 fewer
# The run must fail, and its log must hold each message listed below on a
# BENCH FAIL line. Exits 0 only then.

set -u
cd "$(dirname "$0")/.."

out=build/q1k_break
status=0

# name, RTL file, sed expression on it
make_copy() {
    local name=$1 file=$2 expression=$3
    mkdir -p "$out/$name"
    sed -e "$expression" "$file" > "$out/$name/$(basename "$file")"
    if cmp -s "$file" "$out/$name/$(basename "$file")"; then
        echo "q1k-break: FAIL: $name: the edit did not change $file"
        return 1
    fi
    python3 - design_q1k.json "$out/$name" "$file" "q1k_break_$name" <<'EOF'
import json, os, sys
design, folder, changed, name = sys.argv[1:]
d = json.load(open(design))
if changed not in d["files"]:
    raise SystemExit(f"q1k-break: {changed} is not among the files of {design}")
d["files"] = [os.path.join(folder, os.path.basename(f)) if f == changed else f for f in d["files"]]
d["bench"]["plusargs"] = ["+test=registers +fill +max_failures=200"]
json.dump(d, open(os.path.join(folder, name + ".json"), "w"), indent=2)
EOF
}

# name, then the messages that the log must hold
expect_fail() {
    local name=$1
    shift
    local logs=build/bench/q1k_break_$name/verilator/logs
    if BENCH_DESIGN=$out/$name/q1k_break_$name.json JOBS=${JOBS:-4} tb/run_bench.sh verilator > "$out/$name/bench.txt" 2>&1; then
        echo "q1k-break: FAIL: $name: the run passed"
        status=1
        return
    fi
    if [ ! -f "$logs/test=registers,fill,max_failures=200.log" ]; then
        tail -5 "$out/$name/bench.txt"
        echo "q1k-break: FAIL: $name: no log of the run"
        status=1
        return
    fi
    local message
    for message in "$@"; do
        if ! grep -F -- "$message" "$logs/test=registers,fill,max_failures=200.log" | grep -q '^BENCH FAIL'; then
            echo "q1k-break: FAIL: $name: no failure '$message'"
            status=1
        else
            echo "q1k-break: $name: failed as expected: $message"
        fi
    done
}

make_copy id rtl/lmx_q1k.sv "s/(32'h4C4D_5131)/(32'h4C4D_5801)/" || exit 1
make_copy narrow rtl/lmx_regs.sv \
    "s/assign new_size    = wr_data\[16+SIZE_W-1:16\];/assign new_size    = {1'b0, wr_data[16+SIZE_W-2:16]};/" || exit 1
make_copy limit rtl/lmx_regs.sv "s/new_end > END_W'(TP_ENTRIES)/new_end > END_W'(TP_ENTRIES \/ 2)/" || exit 1
make_copy regions rtl/lmx_regs.sv "s/localparam int AUD_SIZE = TP_ENTRIES \* 3 \/ 8;/localparam int AUD_SIZE = TP_ENTRIES * 3 \/ 16;/" \
    || exit 1
make_copy depth rtl/lmx_queue_sp.sv "s/wr_ready   <= occupied_after != COUNT_W'(ENTRIES);/wr_ready   <= occupied_after != COUNT_W'(ENTRIES \/ 2);/" \
    || exit 1
make_copy room rtl/lmx_queue_tp.sv \
    "s/has_room\[i\]      = count\[i\] < region_size\[i\];/has_room[i]      = count[i] < {2'b0, region_size[i][ADDR_W-2:0]};/" \
    || exit 1

expect_fail id \
    "ID: register 000 reads 4c4d5801, expected 4c4d5131" \
    "ID after a write: register 000 reads 4c4d5801, expected 4c4d5131"

expect_fail narrow \
    "write 0a8 = 021001f0 strobe 1111 answered OKAY, expected SLVERR"

expect_fail limit \
    "write 0a8 = fc10fff0 strobe 1111 answered SLVERR, expected OKAY" \
    "REGION_CTL moved to 496-511 (base plus size 512): register 0a8 reads 00800180, expected 001001f0"

expect_fail regions \
    "REGION_AUD0 reset: register 0a0 reads 00600000, expected 00c00000" \
    "REGION_AUD1 reset: register 0a4 reads 00600060, expected 00c000c0"

expect_fail depth \
    "single-port queues of 1024 entries: vid0 tready fell after 519 beats, expected 1031"

expect_fail room \
    "shared queue of 512 entries, regions 200, 300 and 12: aud1 tready fell after 51 beats, expected 307"

if [ $status -ne 0 ]; then
    echo "q1k-break: FAIL: a faulty copy passed a check that it must fail; logs in $out and build/bench/q1k_break_*"
    exit 1
fi
echo "q1k-break: PASS: the bench's depth cases fail on lmx_q1k with the base's ID, region size field, region" \
     "limit, reset regions, single-port depth and region room"
