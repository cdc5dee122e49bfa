#!/bin/bash
# ============================================================================
# sim_check.sh: one four-state bench run of the checks in poppy
# ============================================================================
# Words: run folder, bench top, check name, sources, then -- and plusargs.
# The kit's cell and SRAM models run without their specify blocks. A run
# passes on exit 0 with the line "NAME: PASS" in its log, or with a line that
# matches SIM_PASS (a grep pattern) where the bench has a verdict of its own.
# SIM_WALL sets the hard stop, 900 s unless given. SIM_MACROS names the
# design's macros (a design description's "macros"), the macros of
# design.json, the base's, unless given; the run reads the kit's model of
# each, after the behavioral core model of its kind (single-port or
# two-port, with BIST). A macro of another kind fails the run. SIM_DEFINES
# names defines for the sources (lmx_q1k's LMX_MACROS_512, under which the
# project's benches take lmx_q1k as their design), none unless given.

set -uo pipefail
dir=$1
top=$2
name=$3
shift 3
pass_line=${SIM_PASS:-"^$name: PASS"}
wall=${SIM_WALL:-900}
sources=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    sources+=("$1")
    shift
done
[ $# -gt 0 ] && shift

fail() {
    echo "$name: FAIL: $*"
    exit 1
}

command -v poppy > /dev/null || fail "poppy is not on the path"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
if [ -n "${SIM_MACROS+set}" ]; then
    macros=$SIM_MACROS
else
    description=$(dirname "$0")/../design.json
    macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("macros") or []))' \
        "$description") || fail "no macros read from $description"
fi
[ -n "${macros// }" ] || fail "no macros named"
for macro in $macros; do
    case $macro in
        RM_IHPSG13_1P_*_bm_bist) core=RM_IHPSG13_1P_core_behavioral_bm_bist ;;
        RM_IHPSG13_2P_*_bm_bist) core=RM_IHPSG13_2P_core_behavioral_bm_bist_ideal ;;
        *) fail "$macro is not a single-port or two-port macro of the kit with BIST" ;;
    esac
    for sram in $core $macro; do
        case " ${models[*]} " in
            *" $kit/sg13g2_sram/verilog/$sram.v "*) ;;
            *) models+=("$kit/sg13g2_sram/verilog/$sram.v") ;;
        esac
    done
done
for file in "${models[@]}" "${sources[@]}"; do
    [ -s "$file" ] || fail "no file $file"
done

# File list
mkdir -p "$dir"
{
    echo "-DFUNCTIONAL"
    for define in ${SIM_DEFINES:-}; do
        echo "+define+$define"
    done
    printf '%s\n' "${models[@]}" "${sources[@]}"
} > "$dir/files.f"

# Run, with a hard stop
status=0
timeout "$wall" "$(dirname "$0")/sim.sh" "$dir/files.f" "$top" -nospecify --timescale 1ns/1ps "$@" \
    > "$dir/sim.log" 2>&1 || status=$?
grep "^$name: " "$dir/sim.log" | grep -v "^$name: \(PASS\|FAIL\)" | head -24
[ $status -eq 124 ] && fail "time-out after $wall s"
if [ $status -ne 0 ]; then
    grep -m 3 -E "^(FATAL|ERROR|error|$name: FAIL)" "$dir/sim.log"
    fail "simulation exit $status (see $dir/sim.log)"
fi
grep -q "$pass_line" "$dir/sim.log" || fail "no PASS line in $dir/sim.log"
echo "$name: PASS"
