#!/usr/bin/env bash
# Words: check name, bench prefix, result file, log file, time limit in
# seconds, then the words for poppy sim.
set -u
check=$1
prefix=$2
result=$3
log=$4
limit=$5
shift 5
mkdir -p "$(dirname "$result")" "$(dirname "$log")"

timeout "$limit" poppy sim "$@" > "$log" 2>&1
status=$?

# Only a clean exit with the bench's own pass line passes.
if [ $status -eq 124 ]; then
  verdict="FAIL $check: no end within $limit s"
elif [ $status -ne 0 ]; then
  verdict="FAIL $check: simulator exit $status, see $log"
elif ! grep -q "^$prefix PASS$" "$log"; then
  verdict="FAIL $check: no pass line in $log"
elif grep -q "$prefix FAIL" "$log"; then
  verdict="FAIL $check: a failure in $log"
else
  verdict="PASS $check"
fi
{
  echo "$check, simulated by poppy"
  grep "^$prefix " "$log" | grep -v "^$prefix PASS$" | head -40
  grep -m5 -E "^(ERROR|error|Error)" "$log"
  echo "$verdict"
} > "$result"
echo "$verdict"
[ "${verdict%% *}" = PASS ]
