#!/usr/bin/env bash
# Landing checks: the specification lock, design, bench, mutants and
# coverage, the flow at full size through detailed routing, the router's DRC
# and slack, early sign-off on the placed layout, and equivalence of the
# routed netlist.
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

# A row of signoff/pending names a miss that may land
pending() {
  grep -Eq "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

# A whole run's verdict: OPEN (every miss listed) and PARTIAL pass, FAIL does not
verdict() {
  tail -n 1 "$1" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
  signoff run signoff/meerkat_toe.toml --only lock,design,bench,mutants,coverage -j "$THREADS" \
    --out build/signoff/ci_function > build/ci_function.log 2>&1
  local rc=$?
  cat build/ci_function.log
  [ $rc -eq 0 ] && verdict build/ci_function.log
}

early_checks() {
  signoff run signoff/meerkat_toe.toml --early build/flow/3_place.def -j "$THREADS" \
    --out build/signoff/ci_early > build/ci_early.log 2>&1
  local rc=$?
  cat build/ci_early.log
  [ $rc -eq 0 ] && verdict build/ci_early.log
}

# Router DRC markers and the flow's own worst slack after the ECO stage
router_results() {
  local report=build/flow/reports/final_slack.rpt
  local drc=build/flow/reports/9_eco_drc.rpt
  [ -s "$report" ] && [ -f "$drc" ] || { echo "missing $report or $drc"; return 1; }
  local setup hold markers ok=0
  setup=$(awk '/worst slack max/ {print $4}' "$report")
  hold=$(awk '/worst slack min/ {print $4}' "$report")
  markers=$(grep -c "violation type" "$drc")
  [ -n "$setup" ] && [ -n "$hold" ] || { echo "unparsed $report"; return 1; }
  echo "router: setup $setup ns, hold $hold ns, $markers DRC markers"
  if awk -v s="$setup" 'BEGIN {exit !(s < 0)}'; then
    pending flow_setup_slack && echo "setup miss listed in signoff/pending" || ok=1
  fi
  if awk -v h="$hold" 'BEGIN {exit !(h < 0)}'; then
    pending flow_hold_slack && echo "hold miss listed in signoff/pending" || ok=1
  fi
  if [ "$markers" -gt 0 ]; then
    pending flow_drc && echo "DRC markers listed in signoff/pending" || ok=1
  fi
  return $ok
}

# The routed netlist against the RTL; an unproved result lands only if listed
equivalence() {
  make equivalence EQ_NETLIST=build/flow/meerkat_toe.v EQ_BUDGET_S=900 && return 0
  pending equivalence && { echo "equivalence miss listed in signoff/pending"; return 0; }
  return 1
}

export THREADS=${THREADS:-8}
mkdir -p build
step function function_checks
step flow make synth place final
step router router_results
step early early_checks
step equivalence equivalence

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
