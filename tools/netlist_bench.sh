#!/bin/bash
# ============================================================================
# netlist_bench.sh: one run of the bench on a netlist, and the workload's figures
# ============================================================================
# Words: check name, revision, netlist, run folder, then NAME=VALUE settings
# (see tools/netlist_bench.mk). The run goes through tools/sim_check.sh, in
# poppy with the kit's cell and SRAM models. It passes when the run ends
# BENCH PASS and, in the workload run, both figures are present and within
# their limits. The figures, the wall time and the verdict go to figures.txt
# in the run folder. MACROS names the design's macros, whose kit models
# the run reads (the design description's "macros"). Optional settings:
# TEST, the bench's run (workload unless given: the test's name, then its
# other plusargs, joined by commas as in the bench's run names, such as
# random,seed=1), and DEFINES, the bench's defines (the reload check of the
# fixed levels; the reload check and the 512-word macros of lmx_q1k).

set -uo pipefail
name=$1
revision=$2
netlist=$3
dir=$4
shift 4
for word in "$@"; do
    declare "setting_${word%%=*}=${word#*=}"
done
run_name=${setting_TEST:-workload}
test_name=${run_name%%,*}
run_words=("+test=$test_name")
if [ "$run_name" != "$test_name" ]; then
    IFS=, read -r -a run_rest <<< "${run_name#*,}"
    for word in "${run_rest[@]}"; do
        run_words+=("+$word")
    done
fi
define_words=()
for define in ${setting_DEFINES:-}; do
    define_words+=("-D$define")
done

log=$dir/sim.log
figures=$dir/figures.txt
latency=""
grant_loop=""
cycles=""
wall=""
problems=()

report() {
    echo "$name: $revision: $*"
}

# The figures file, written on every outcome
write_figures() {
    {
        echo "# $name: ${run_words[*]} of ${setting_BENCH:-missing} on $netlist${setting_DEFINES:+, with ${setting_DEFINES}}"
        echo "revision             $revision"
        echo "netlist              $netlist"
        echo "netlist_md5          $( (md5sum "$netlist" 2> /dev/null || echo missing) | cut -d' ' -f1)"
        echo "simulator            $(poppy --version 2> /dev/null || echo missing), kit cell and SRAM models," \
             "no specify blocks, ${setting_THREADS:-missing} threads"
        echo "sram_models          ${setting_MACROS:-missing}"
        echo "ctrl_latency_cycles  ${latency:-missing}"
        echo "ctrl_latency_limit   at most ${setting_LATENCY_MAX:-missing}"
        echo "grant_loop_cycles    ${grant_loop:-missing}"
        echo "grant_loop_limit     exactly ${setting_GRANT_LOOP:-missing}"
        echo "bench_cycles         ${cycles:-missing}"
        echo "wall_s               ${wall:-missing} (hard stop ${setting_WALL:-missing} s)"
        echo "verdict              $1"
    } > "$figures"
}

fail() {
    echo "$name: FAIL: $revision: $*"
    write_figures FAIL
    exit 1
}

mkdir -p "$dir"
rm -f "$log" "$figures" "$dir/sim_check.txt"
for setting in TOP BENCH PERIOD_NS THREADS WALL LATENCY_MAX GRANT_LOOP MACROS; do
    variable=setting_$setting
    [ -n "${!variable:-}" ] || fail "no $setting setting"
done
[ -s "$netlist" ] || fail "no netlist $netlist"

# The bench's own verdict line is the pass line of the run
bench_files=()
read -r -a bench_files <<< "$setting_BENCH"
start=$(date +%s%N)
SIM_PASS='^BENCH PASS$' SIM_WALL=$setting_WALL SIM_MACROS=$setting_MACROS "$(dirname "$0")/sim_check.sh" "$dir" "$setting_TOP" "$name" \
    "$netlist" "${bench_files[@]}" -- --threads "$setting_THREADS" --build-threads "$setting_THREADS" \
    "${define_words[@]}" "${run_words[@]}" +period_ns="$setting_PERIOD_NS" > "$dir/sim_check.txt" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
wall="$((tenths / 10)).$((tenths % 10))"

# The bench's verdict: the last line other than figures and the simulator's
# trailer is BENCH PASS, and no line reports a failure
bench_verdict=""
if [ -s "$log" ]; then
    first_failure=$(grep -m 1 '^BENCH FAIL' "$log" | sed 's/:$//')
    last=$(grep -v -e '^FIGURE ' -e '^- ' "$log" | grep -v '^ *$' | tail -1)
    latency=$(sed -n 's/^FIGURE ctrl_latency_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
    grant_loop=$(sed -n 's/^FIGURE grant_loop_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
    cycles=$(sed -n 's/^FIGURE cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
    if [ -n "$first_failure" ]; then
        bench_verdict="the run ended $first_failure"
    elif [ "$last" != "BENCH PASS" ]; then
        bench_verdict="the run did not end BENCH PASS (last line: ${last:-none})"
    fi
fi

# A failed simulation check adds its own reason (no file, time-out, exit
# status), unless it is only the missing pass line explained above
if [ $status -ne 0 ]; then
    reason=$(sed -n "s/^$name: FAIL: //p" "$dir/sim_check.txt" | tail -1)
    case "$reason" in
        "no PASS line"*) [ -n "$bench_verdict" ] || problems+=("$reason") ;;
        "") problems+=("the simulation check failed (see $dir/sim_check.txt)") ;;
        *) problems+=("$reason") ;;
    esac
fi
[ -n "$bench_verdict" ] && problems+=("$bench_verdict")

# The figures against the limits of the specification, from the workload run
if [ "$test_name" != workload ]; then
    :
elif [ -z "$latency" ]; then
    problems+=("no figure ctrl_latency_cycles")
elif [ "$latency" -gt "$setting_LATENCY_MAX" ]; then
    problems+=("ctrl_latency_cycles $latency above $setting_LATENCY_MAX")
fi
if [ "$test_name" != workload ]; then
    :
elif [ -z "$grant_loop" ]; then
    problems+=("no figure grant_loop_cycles")
elif [ "$grant_loop" -ne "$setting_GRANT_LOOP" ]; then
    problems+=("grant_loop_cycles $grant_loop, not $setting_GRANT_LOOP")
fi

if [ "$test_name" = workload ]; then
    report "ctrl_latency_cycles ${latency:-missing}, grant_loop_cycles ${grant_loop:-missing}"
fi
report "$run_name run: ${cycles:-no} bench cycles, $wall s wall"
if [ ${#problems[@]} -gt 0 ]; then
    fail "$(printf '%s; ' "${problems[@]}" | sed 's/; $//')"
fi
write_figures PASS
echo "$name: PASS"
