#!/usr/bin/env bash
# Words: stitched netlist, stitch report, result file, log file, then the
# kit's simulation models.
set -u
netlist=$1
report=$2
result=$3
log=$4
shift 4
mkdir -p "$(dirname "$result")"

fail() {
  { echo "scan shift"; echo "FAIL scan_shift: $1"; } > "$result"
  echo "FAIL scan_shift: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no stitch report $report"

# CHAIN LENGTHS
# Flops per chain from the report's own lines; lockup latches add no stage.
read -r -a lengths <<< "$(awk '
  $1 == "chain" { chain = $2; count[chain] = 0; chains++; next }
  $1 == "lockup" || $1 == "retime" { next }
  NF == 3 && ($3 == "rising" || $3 == "falling") { count[chain]++; next }
  $2 == "flops," { if ($1 != count[chain]) bad = 1; next }
  NF > 0 { bad = 1 }
  END { if (bad || chains != 4) print "unread"; else print count[0], count[1], count[2], count[3] }
' "$report")"
[ "${lengths[0]}" != unread ] || fail "the stitch report $report can't be read as four chains"
listed=$(( lengths[0] + lengths[1] + lengths[2] + lengths[3] ))
# Spare flops (flow/spares.tcl) join no chain; their scan input is their
# group's tie net, spare_*_low.
scan_flops=$(grep '\.SCD(' "$netlist" | grep -vc '\.SCD(spare_')
[ "$listed" -eq "$scan_flops" ] || fail "the report lists $listed flops, the netlist has $scan_flops scan flops"

$(dirname "$0")/sim_check.sh scan_shift SCAN "$result" "$log" 1800 \
  -DFUNCTIONAL --timescale 1ns/1ps -nospecify "$@" "$netlist" tests/scan_shift_tb.sv \
  --top scan_shift_tb -G CHAIN0=${lengths[0]} -G CHAIN1=${lengths[1]} -G CHAIN2=${lengths[2]} -G CHAIN3=${lengths[3]} \
  --seed 1
