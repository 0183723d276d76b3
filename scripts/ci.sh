#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

# run one named check and count it
check() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# judge a sign-off run by its verdict line
signoff_step() {
  local out=$1
  shift
  local log
  log=$(mktemp)
  signoff run "$@" -j "$jobs" --out "$out" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# model and its vectors
check "model and vectors" python3 -m pytest -q tests/test_model.py

# bench, mutants and lock at both levels
check "signoff function frl_chan" signoff_step build/signoff/ci_frl_chan signoff/frl_chan.toml --only lock,design,bench,mutants
check "signoff function frl_cluster" signoff_step build/signoff/ci_frl_cluster signoff/frl_cluster.toml --only lock,design,bench,mutants

# partition through placement, its floorplan and its equivalence
check "flow frl_chan to placement" make place_frl_chan
check "floorplan frl_chan" make check_floorplan_frl_chan
check "equivalence frl_chan" bash tools/eqcheck.sh frl_chan build/frl_chan/place.v

# constraints of both levels before routing
check "early frl_chan" signoff_step build/signoff/ci_early_frl_chan signoff/frl_chan.toml --early build/frl_chan/place.def
check "synthesis frl_cluster" make synth_frl_cluster_early
check "early frl_cluster" signoff_step build/signoff/ci_early_frl_cluster signoff/frl_cluster.toml -D views=build/frl_chan/early --early build/frl_cluster_early/synth.v

# summary
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
