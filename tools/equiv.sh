#!/bin/bash
# ============================================================================
# equiv.sh: eqcheck of a scan-stitched netlist against the RTL
# ============================================================================
# Words: netlist, work folder, then NAME=VALUE settings (see tools/checks.mk).
# Only exit 0 of eqcheck passes: 2, no answer, fails like a difference.

set -euo pipefail
netlist=$1
work=$2
shift 2
for word in "$@"; do
    declare "setting_${word%%=*}=${word#*=}"
done

fail() {
    echo "equiv: FAIL: $*"
    exit 1
}

for tool in gatesyn eqcheck python3; do
    command -v $tool > /dev/null || fail "$tool is not on the path"
done
[ -s "$netlist" ] || fail "no netlist $netlist"

# eqcheck refuses symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
netlist=$(readlink -f "$netlist")
tools_dir=$(readlink -f "$(dirname "$0")")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log"

# Reference without the scan outputs
lib_words=()
lib_list=()
for lib in $setting_LIBS; do
    [ -s "$lib" ] || fail "no library $lib"
    lib_words+=(--lib "$lib")
    lib_list+=("'$lib'")
done
parameter_words=()
for parameter in $setting_PARAMETERS; do
    parameter_words+=(-G "$parameter")
done
# Defines that select a function of the RTL (DEFINES, optional)
define_words=()
for define in ${setting_DEFINES:-}; do
    define_words+=(-D "$define")
done
gatesyn ref --top "$setting_TOP" "${parameter_words[@]}" "${define_words[@]}" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $setting_RTL > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "no reference"; }

# Netlist copy without the scan outputs
python3 "$tools_dir/drop_output.py" "$netlist" "$work/in/net.v" scan_out || fail "no netlist copy"

# Synthesis stages as search hints
hints=""
if [ -d "$setting_HINTS" ]; then
    cp -r "$setting_HINTS" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# Job
clock_list=$(printf "'%s', " $setting_CLOCKS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$setting_TOP'
verilog_design2_top: '$setting_TOP'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
$hints
budget_wall_s: $setting_WALL
threads: $setting_THREADS
report_json: report.json
log_file: eqcheck.log
EOF

# Check, with a hard stop behind the wall budget
cd "$work"
status=0
timeout $((setting_WALL + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(sed -n 's/.*Verdict: //p' eqcheck.out | tail -1)
echo "equiv: eqcheck exit $status: ${verdict:-no verdict}"
[ $status -eq 124 ] && fail "time-out after $((setting_WALL + 300)) s"
[ $status -eq 0 ] || fail "not proved equivalent (see $work/eqcheck.out)"
python3 -c 'import json, sys; sys.exit(json.load(open("report.json"))["verdict"] != "EQUIVALENT")' 2> /dev/null \
    || fail "no EQUIVALENT verdict in report.json"
echo "equiv: PASS"
