#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "-- $name FAILED ($((SECONDS - start)) s)"
  fi
}

# verdicts that count as a pass here: PASS, OPEN (all misses listed) and PARTIAL (--only, --early)
signoff_step() {
  local log=$1
  shift
  signoff run "$@" -j "$threads" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step model python3 model/test_model.py

step function signoff_step build/ci/function.log signoff/tbd_integrator.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

step four_state bash scripts/four_state_sim.sh --self-test

step window_mutant bash tests/formal/window_mutant.sh --self-test

step place make ci-place NUM_THREADS="$threads"

step early signoff_step build/ci/early.log signoff/tbd_integrator.toml \
  --early build/flow/5_place_global.odb --out build/signoff/ci_early

step targets python3 scripts/check_targets.py build/flow/5_place_global.odb

step targets_negative python3 scripts/check_targets.py --self-test build/flow/5_place_global.odb

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
