#!/usr/bin/env bash
# ============================================================================
# run_models.sh: model-check the credit and pipeline models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root/model/murphi
build=$root/build/model
seconds=300

for tool in rumur gcc timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build"

failures=0
summary=()

# Check one configuration. EXPECT is "pass", or the message that ends the
# counterexample of a switched-in fault. Settings replace constants by name;
# a setting that starts with -- goes to rumur.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local threads=2
  local edits=()
  local flags=()
  local setting constant value

  # Faults run on one thread so that the trace is the same on every run
  if [ "$expect" != pass ]; then
    threads=1
  fi

  for setting in "$@"; do
    if [ "${setting#--}" != "$setting" ]; then
      flags+=("$setting")
      continue
    fi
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
  if rumur --quiet --threads "$threads" "${flags[@]}" --output "$build/$name.c" "$build/$name.m" \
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

# Credit protocol, release 1.4's timing, and release 1.3's (returns counted
# as sampled, reloads acting at once) beside it
check credit                       credit pass
check credit_release13             credit pass                       RETURN_REG=0 RELOAD_DELAY=0 RELOAD_IDLE=0
check credit_reload_window         credit 'receive buffer overflow'  RELOAD_IDLE=0 RETURN_CHECK=0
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
for depth in 1 2 3 4; do
  check pipeline_depth${depth}_own_queues  pipeline pass DEPTH=$depth PORT=0
  check pipeline_depth${depth}_ctl_audio   pipeline pass DEPTH=$depth PORT=1
  check pipeline_depth${depth}_audio_pair  pipeline pass DEPTH=$depth PORT=2
done

# A lone backlogged stream, granted in every cycle once the pipeline is
# full. Its steady state repeats itself from cycle to cycle, so only a state
# without any next state counts as a deadlock here.
lone=(LONE=1 --deadlock-detection=stuck)
check pipeline_lone_depth3_own_queue pipeline pass                  "${lone[@]}" DEPTH=3 PORT=0
check pipeline_lone_depth3_port_b    pipeline pass                  "${lone[@]}" DEPTH=3 PORT=1

# Faults: depth 2 and a stricter room rule starve the lone stream, a looser
# one overflows the output buffer (with and without the invariant on the
# words owned), and three pipeline errors
starved='invariant "lone stream granted in every cycle" failed'
check pipeline_lone_depth2         pipeline "$starved"               "${lone[@]}" DEPTH=2
check pipeline_room_strict         pipeline "$starved"               "${lone[@]}" ROOM_MAX=2
check pipeline_room_loose          pipeline 'invariant "words owned within the output buffer" failed' ROOM_MAX=4
check pipeline_room_loose_overflow pipeline 'output buffer overflow'  ROOM_MAX=4 OWNED_CHECK=0
check pipeline_read_fault          pipeline 'invariant "prefetch and reads within the depth" failed' FAULT=2
check pipeline_head_fault          pipeline 'head select reads an empty slot'         FAULT=3
check pipeline_bypass_fault        pipeline 'grant of an entry that has not landed'   FAULT=4

# Reference model's self check (lone-stream shares of the three-cycle
# refill loop among its rules), and a copy with release 1.3's two-cycle loop,
# which it must reject
reference() {
  local name=$1 expect=$2 loop=$3
  local result='NOT RUN'
  local start=$SECONDS

  sed "s/^REFILL_CYCLES = [0-9]*$/REFILL_CYCLES = $loop/" "$root/model/lmx_model.py" > "$build/$name.py"
  if grep -q "^REFILL_CYCLES = $loop$" "$build/$name.py"; then
    timeout "$seconds" python3 "$build/$name.py" check > "$build/$name.log" 2>&1
    local status=$?
    if [ "$expect" = pass ]; then
      if [ $status -eq 0 ] && grep -q 'model self check passed' "$build/$name.log"; then
        result=pass
      else
        result=FAIL
      fi
    elif [ $status -ne 0 ] && grep -q 'AssertionError' "$build/$name.log"; then
      result='fault caught as expected'
    else
      result='FAIL, fault not caught'
    fi
  else
    echo "run_models: lmx_model.py has no REFILL_CYCLES setting" >&2
  fi

  case $result in
    pass|fault*) ;;
    *) failures=$((failures + 1)) ;;
  esac
  summary+=("$(printf '%-34s %-28s %17s %5d s' "$name" "$result" '' $((SECONDS - start)))")
  echo "${summary[-1]}"
}

reference reference_model          pass 3
reference reference_model_loop2    fault 2

echo
printf '%s\n' "${summary[@]}" > "$build/summary.txt"
if [ $failures -ne 0 ]; then
  echo "run_models: $failures check(s) failed, logs in $build" >&2
  exit 1
fi
echo "run_models: every check as expected, logs in $build"
