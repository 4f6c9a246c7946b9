#!/usr/bin/env bash
# Comal-MXU integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
declare -A background_pids

# Count one finished step
count() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED after $seconds s"
  fi
}

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  local status=0
  "$@" || status=$?
  count "$name" "$status" $((SECONDS - start))
}

# Start one named step in the background, with its output in a log of its own
start_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: step $name started in the background, log $log: $*"
  (
    start=$SECONDS
    "$@" > "$log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "build/ci/$name.seconds"
    exit $status
  ) &
  background_pids[$name]=$!
}

# Wait for a background step, print its log and count it by its own exit status
finish_step() {
  local name=$1
  local log=build/ci/$name.log
  local status=0
  echo "ci: waiting for step $name"
  wait "${background_pids[$name]}" || status=$?
  echo "ci: log of step $name ($log)"
  cat "$log"
  local seconds
  seconds=$(cat "build/ci/$name.seconds" 2>/dev/null) || seconds="?"
  count "$name" "$status" "$seconds"
}

# Pass output on line by line, and fail without a sign-off verdict that leaves nothing failed
verdict_filter() {
  local line
  local status=1
  while IFS= read -r line || [ -n "$line" ]; do
    echo "$line"
    if [[ $line =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN) ]]; then
      status=0
    fi
  done
  return $status
}

# Run the sign-off command on a level, which must exit 0 with such a verdict
signoff_step() {
  local level=$1
  shift
  signoff run "signoff/$level.toml" "$@" 2>&1 | verdict_filter
  local statuses=("${PIPESTATUS[@]}")
  if [ "${statuses[0]}" -ne 0 ]; then
    echo "ci: the sign-off command exited with ${statuses[0]}"
  fi
  if [ "${statuses[1]}" -ne 0 ]; then
    echo "ci: no sign-off verdict that leaves nothing failed"
  fi
  [ "${statuses[0]}" -eq 0 ] && [ "${statuses[1]}" -eq 0 ]
}

rm -rf build/ci
mkdir -p build/ci
ci_start=$SECONDS

step model python3 -m pytest -q tests

# Two function checks run at a time on four cores each, one of them in the background, so CI needs about
# eight cores, and twelve while the base revision B0 is placed beside its own. The released levels keep only the
# steps that a change could break: function checks, the four-state reset run and an unchanged synthesized netlist.
# comal_mxu_dense shares the netlist and RTL of comal_mxu, and the base revision comal_mxu_a0 those of the speed
# grade comal_mxu_1100.

# Check release 1.0's function in the background
start_step function signoff_step comal_mxu --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function -j 4

# Check the speed grade's function
step 1100-function signoff_step comal_mxu_1100 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-1100-function -j 4

# Check the low-power level's function next
finish_step function
start_step lp-function signoff_step comal_mxu_lp --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-lp-function -j 4

# Check A1's function on its patched copy, with the rounding-mode bench
step a1-source make LEVEL=comal_mxu_a1 eco-source
step a1-function signoff_step comal_mxu_a1 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-a1-function -j 4

# Check B0's function in the background, with the rounding-mode bench
finish_step lp-function
start_step b0-function signoff_step comal_mxu_b0 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-b0-function -j 4

# Make B1's patched copy
step b1-source make LEVEL=comal_mxu_b1 eco-source
step b1-model python3 -m pytest -q build/comal_mxu_b1/source/tests/rounding

# Simulate each RTL's resets
step xprop make xprop-check
step lp-xprop make LEVEL=comal_mxu_lp xprop-check
step 1100-xprop make LEVEL=comal_mxu_1100 xprop-check
step a1-xprop make LEVEL=comal_mxu_a1 xprop-check
step b0-xprop make LEVEL=comal_mxu_b0 xprop-check
step b1-xprop make LEVEL=comal_mxu_b1 xprop-check

# Run each RTL through the reset corners: power-up from random starts, a descriptor write that ends in a
# fabric reset, and one-cycle core resets across the end of fabric resets
step resets make reset-check
step lp-resets make LEVEL=comal_mxu_lp reset-check
step 1100-resets make LEVEL=comal_mxu_1100 reset-check
step a1-resets make LEVEL=comal_mxu_a1 reset-check
step b0-resets make LEVEL=comal_mxu_b0 reset-check
step b1-resets make LEVEL=comal_mxu_b1 reset-check

# Check B1's function in the background once B0's is done, with the directed rounding bench
finish_step b0-function
start_step b1-function signoff_step comal_mxu_b1 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-b1-function -j 4

# Synthesize the released netlists, B0's among them, and compare them with their hashes
step netlists make netlist-check

# Synthesize A1's patched copy and prove it equal to its RTL
step a1-synthesis make LEVEL=comal_mxu_a1 synth
step a1-equivalence make LEVEL=comal_mxu_a1 equiv-synth

# Synthesize B1's patched copy and prove it equal to its RTL
step b1-synthesis make LEVEL=comal_mxu_b1 synth
step b1-equivalence make LEVEL=comal_mxu_b1 equiv-synth

# Synthesize B0 and place it, with its spare cells and the floorplan check
step b0-synthesis make LEVEL=comal_mxu_b0 synth
step b0-placement make LEVEL=comal_mxu_b0 place

# Check its placed netlist
step b0-scan make LEVEL=comal_mxu_b0 scan-check SCAN_NETLIST=build/comal_mxu_b0/layout/place.v
step b0-equivalence make LEVEL=comal_mxu_b0 equiv-layout
step b0-early signoff_step comal_mxu_b0 --early build/comal_mxu_b0/layout/place.def \
  --out build/signoff/ci-b0-early -j 4

# Collect B1's function checks
finish_step b1-function

# Summarize
echo "ci: finished in $((SECONDS - ci_start)) s"
for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
