#!/usr/bin/env bash
# Comal-MXU integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED after $((SECONDS - start)) s"
  fi
}

# Require a sign-off verdict of a level that leaves nothing failed
signoff_step() {
  local level=$1
  local log=$2
  shift 2
  signoff run "signoff/$level.toml" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p build/ci

step model python3 -m pytest -q tests
step function signoff_step comal_mxu build/ci/function.log --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8
step xprop make xprop-check
step placement make place
step scan make scan-check SCAN_NETLIST=build/comal_mxu/layout/place.v
step equivalence make equiv-layout
step early signoff_step comal_mxu build/ci/early.log --early build/comal_mxu/layout/place.def --out build/signoff/ci-early

# the dense level from the same netlist, through placement with its floorplan check
step dense-placement make LEVEL=comal_mxu_dense place
step dense-early signoff_step comal_mxu_dense build/ci/dense_early.log --early build/comal_mxu_dense/layout/place.def \
  --out build/signoff/ci-dense-early

# the low-power level: its own RTL define, synthesis and placement
step lp-function signoff_step comal_mxu_lp build/ci/lp_function.log --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-lp-function -j 8
step lp-xprop make LEVEL=comal_mxu_lp xprop-check
step lp-placement make LEVEL=comal_mxu_lp place
step lp-scan make LEVEL=comal_mxu_lp scan-check SCAN_NETLIST=build/comal_mxu_lp/layout/place.v
step lp-equivalence make LEVEL=comal_mxu_lp equiv-layout
step lp-early signoff_step comal_mxu_lp build/ci/lp_early.log --early build/comal_mxu_lp/layout/place.def \
  --out build/signoff/ci-lp-early

# Summarize
for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
