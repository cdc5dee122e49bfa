#!/usr/bin/env bash
# ============================================================================
# run_models.sh: model-check the credit and pipeline models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root/model/murphi
build=$root/build/model
seconds=300

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build"

failures=0
summary=()

# Check one configuration. EXPECT is "pass", or the message that ends the
# counterexample of a switched-in fault. Settings replace constants by name.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local threads=2
  local edits=()
  local setting constant value

  # Faults run on one thread so that the trace is the same on every run
  if [ "$expect" != pass ]; then
    threads=1
  fi

  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant *: .*;" "$source_dir/$model.m"; then
      echo "run_models: $model.m has no constant $constant" >&2
      failures=$((failures + 1))
      summary+=("$(printf '%-34s %s' "$name" 'NOT RUN')")
      return
    fi
    edits+=(-e "s/^\(  $constant *:\) .*;/\1 $value;/")
  done
  if [ ${#edits[@]} -eq 0 ]; then
    cp "$source_dir/$model.m" "$build/$name.m"
  else
    sed "${edits[@]}" "$source_dir/$model.m" > "$build/$name.m"
  fi

  local result='NOT RUN'
  local start=$SECONDS
  if rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m" \
       > "$build/$name.log" 2>&1 &&
     gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       >> "$build/$name.log" 2>&1; then
    timeout "$seconds" "$build/$name" >> "$build/$name.log" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
      result="TIMEOUT after $seconds s"
    elif [ "$expect" = pass ]; then
      if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log" &&
         ! grep -q '^[[:space:]]*0 states' "$build/$name.log"; then
        result=pass
      else
        result=FAIL
      fi
    else
      if [ $status -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
        result='counterexample as expected'
      else
        result='FAIL, fault not caught'
      fi
    fi
  fi

  case $result in
    pass|counterexample*) ;;
    *) failures=$((failures + 1)) ;;
  esac

  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -n 1 | tr -dc 0-9)
  summary+=("$(printf '%-34s %-28s %10s states %5d s' "$name" "$result" "${states:-0}" $((SECONDS - start)))")
  echo "${summary[-1]}"
}

# Credit protocol
check credit                       credit pass
check credit_enable_loads          credit 'return beyond the limit'  ENABLE_LOADS=1
check credit_enable_loads_overflow credit 'receive buffer overflow'  ENABLE_LOADS=1 RETURN_CHECK=0
check credit_reload_in_flight      credit 'receive buffer overflow'  RELOAD_RULE=0 RETURN_CHECK=0
check credit_lost_return           credit 'invariant "no credit leak" failed' FAULT=1

# Release 1.2's reload check: software that reloads enabled streams at any
# time, with and without the check, and the drain rule left out for
# disabled streams
check credit_reload_check          credit pass                       RELOAD_CHECK=1 RELOAD_ENABLED=1
check credit_reload_enabled        credit 'receive buffer overflow'  RELOAD_ENABLED=1 RETURN_CHECK=0
check credit_reload_check_in_flight  credit 'receive buffer overflow' \
                                   RELOAD_CHECK=1 RELOAD_ENABLED=1 RELOAD_RULE=0 RETURN_CHECK=0

# Grant pipeline, each prefetch depth and queue read port
for depth in 1 2; do
  check pipeline_depth${depth}_own_queues  pipeline pass DEPTH=$depth PORT=0
  check pipeline_depth${depth}_ctl_audio   pipeline pass DEPTH=$depth PORT=1
  check pipeline_depth${depth}_audio_pair  pipeline pass DEPTH=$depth PORT=2
done
check pipeline_room_fault          pipeline 'invariant "output buffer and grant within the buffer" failed' FAULT=1
check pipeline_read_fault          pipeline 'prefetch overflow'                      FAULT=2
check pipeline_head_fault          pipeline 'head stage reads an empty slot'         FAULT=3
check pipeline_bypass_fault        pipeline 'grant of an entry that has not landed'  FAULT=4

echo
printf '%s\n' "${summary[@]}" > "$build/summary.txt"
if [ $failures -ne 0 ]; then
  echo "run_models: $failures check(s) failed, logs in $build" >&2
  exit 1
fi
echo "run_models: every check as expected, logs in $build"
