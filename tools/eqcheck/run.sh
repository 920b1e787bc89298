#!/usr/bin/env bash
# Words: netlist, work folder, result file, time budget in seconds, the
# synthesis stages folder, then the RTL files (package first).
set -u
netlist=$1
work=$2
result=$3
budget=$4
stages=$5
shift 5
here=$(pwd)
tools=$here/tools/eqcheck
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
mkdir -p "$(dirname "$result")"

fail() {
  { echo "equivalence, eqcheck"; echo "FAIL eqcheck: $1"; } > "$result"
  echo "FAIL eqcheck: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# LIBRARIES
# Standard cells and memories at the slow corner. The pads are modelled
# in this folder: the bidirectional pad's pin is taken as an input, which
# the reference writer needs to leave spi_io undriven inside the chip.
libs=()
lib_words=()
for lib in $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
           $platform/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
           $platform/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
           $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib; do
  [ -f "$lib" ] || fail "no library $lib"
  libs+=("$(realpath "$lib")")
  lib_words+=(--lib "$(realpath "$lib")")
done

# REFERENCE AND NETLIST
# The scan outputs come off both, as the netlist's chains have no twin in
# the RTL; scan_en is held at 0 in the job.
boxes=(sg13g2_IOPadInOut30mA sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss)
gatesyn ref --top meerkat_toe "${lib_words[@]}" --remove-port scan_out \
  $(printf -- '--blackbox %s ' "${boxes[@]}") --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  "$tools/pad_models.v" "$tools/pad_boxes.v" "$@" > "$work/ref.log" 2>&1 \
  || fail "no reference, see $work/ref.log"
python3 "$tools/remove_ports.py" "$netlist" "$work/in/net.v" meerkat_toe scan_out > "$work/ports.log" 2>&1 \
  || fail "$(cat "$work/ports.log")"
cp "$tools/pad_models.v" "$work/in/"

hints=""
if [ -n "$(ls -A "$stages" 2>/dev/null)" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi
quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|${quoted%, }|" -e "s|@HINTS@|$hints|" -e "s|@BUDGET@|$budget|" "$tools/job.yaml" > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof; 2 is no answer, which may hide a real fault.
cd "$work"
timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
cd "$here"
verdict=$(grep -m1 "Verdict:" "$work/eqcheck.log" 2>/dev/null | sed 's/.*Verdict: //')
case $status in
  0) line="PASS eqcheck $(basename "$netlist")" ;;
  1) line="FAIL eqcheck: not equivalent" ;;
  2) line="FAIL eqcheck: no answer" ;;
  124) line="FAIL eqcheck: no end within $((budget + 300)) s" ;;
  *) line="FAIL eqcheck: exit $status" ;;
esac
{
  echo "equivalence, eqcheck"
  echo "netlist     $netlist"
  echo "hints       ${hints:-none, synthesis wrote no stages}"
  echo "verdict     ${verdict:-none, see $work/run.log}"
  grep "diagnosis:" "$work/eqcheck.log" 2>/dev/null | sed 's/.*diagnosis: /diagnosis   /' | head -10
  echo "$line"
} > "$result"
echo "$line"
[ $status -eq 0 ]
