#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-6}
function_jobs=${CI_FUNCTION_JOBS:-4}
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
  local cores=$1
  local out=$2
  shift 2
  local log
  log=$(mktemp)
  signoff run "$@" -j "$cores" --out "$out" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# model and its vectors
check "model and vectors" python3 -m pytest -q tests/test_model.py

# start bench, mutants, coverage and lock at both levels
# These two runs need only the sources, so they go on beside the flow, each
# with a share of the cores and a log of its own.
mkdir -p build/ci
function_checks=lock,design,bench,mutants,coverage
signoff_step "$function_jobs" build/signoff/ci_frl_chan signoff/frl_chan.toml --only "$function_checks" \
  >build/ci/function_frl_chan.log 2>&1 &
chan_function=$!
signoff_step "$function_jobs" build/signoff/ci_frl_cluster signoff/frl_cluster.toml --only "$function_checks" \
  >build/ci/function_frl_cluster.log 2>&1 &
cluster_function=$!

# partition through placement, its floorplan and its equivalence
check "flow frl_chan to placement" make place_frl_chan
check "floorplan frl_chan" make check_floorplan_frl_chan
check "equivalence frl_chan" bash tools/equivalence.sh frl_chan build/frl_chan/place.v

# constraints of both levels before routing
check "early frl_chan" signoff_step "$jobs" build/signoff/ci_early_frl_chan signoff/frl_chan.toml --early build/frl_chan/place.def
check "synthesis frl_cluster" make synth_frl_cluster_early
check "early frl_cluster" signoff_step "$jobs" build/signoff/ci_early_frl_cluster signoff/frl_cluster.toml -D views=build/frl_chan/early --early build/frl_cluster_early/synth.v

# collect the background runs
collect() {
  local name=$1
  local job=$2
  local log=$3
  wait "$job"
  local status=$?
  echo "== $name"
  cat "$log"
  check "$name" test "$status" -eq 0
}
collect "signoff function frl_chan" $chan_function build/ci/function_frl_chan.log
collect "signoff function frl_cluster" $cluster_function build/ci/function_frl_cluster.log

# summary
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
