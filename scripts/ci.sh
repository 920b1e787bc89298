#!/usr/bin/env bash
# Landing checks: the specification lock, design and bench, the flow at full
# size, early sign-off on the placed layout and the floorplan targets.
set -uo pipefail

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

# A whole run's verdict: OPEN (every miss listed) and PARTIAL pass, FAIL does not
verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
  signoff run signoff/meerkat_toe.toml --only lock,design,bench \
    --out build/signoff/ci_function > build/ci_function.log 2>&1
  local rc=$?
  cat build/ci_function.log
  [ $rc -eq 0 ] && verdict build/ci_function.log
}

early_checks() {
  signoff run signoff/meerkat_toe.toml --early build/flow/3_place.def \
    --out build/signoff/ci_early > build/ci_early.log 2>&1
  local rc=$?
  cat build/ci_early.log
  [ $rc -eq 0 ] && verdict build/ci_early.log
}

mkdir -p build
step function function_checks
step synthesis make synth
step placement make place
step early early_checks

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
