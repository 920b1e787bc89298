#!/usr/bin/env bash
# Words: netlist, SDF folder (CORNER.sdf for each of MSW_CORNERS), result
# file, log folder, time limit in seconds a corner, then the words for poppy
# sim that name the sources (models, netlist, bench). MSW_JOBS runs go at once.
# MSW_RUN=speed10 runs the main bench's speed10 run (one switch) in the same
# bench instead of the five switches, under the same judgement.
set -u
netlist=$1
sdf_dir=$2
result=$3
log_dir=$4
limit=$5
shift 5
mkdir -p "$(dirname "$result")" "$log_dir"
rm -f "$result"

memories=RM_IHPSG13_1P_512x64_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist
corners=${MSW_CORNERS:-slow fast}
jobs=${MSW_JOBS:-2}
run=${MSW_RUN:-mode_switch}
case $run in
  mode_switch) switches=5; run_words=(); title="mode switch" ;;
  speed10) switches=1; run_words=(+speed10); title="speed10 run" ;;
  *) echo "FAIL: unknown MSW_RUN $run"; exit 1 ;;
esac
lines=()
reason=""

fail() {
  [ -n "$reason" ] || reason=$1
  lines+=("FAIL $1")
}

finish() {
  local verdict
  if [ -n "$reason" ]; then
    verdict="FAIL $run: $reason${1:+; $1}"
  else
    verdict="PASS $run: $1"
  fi
  {
    echo "$title on the routed netlist with delays, simulated by poppy"
    printf '%s\n' "${lines[@]}"
    echo "$verdict"
  } > "$result"
  echo "$verdict"
  [ -z "$reason" ]
  exit $?
}

# INPUTS
[ -s "$netlist" ] || fail "no netlist $netlist"
for corner in $corners; do
  [ -s "$sdf_dir/$corner.sdf" ] || fail "no SDF $sdf_dir/$corner.sdf"
done
[ -z "$reason" ] || finish ""

# SINK FLOPS
# One flop at the end of each MAC tree, named as synthesis named it
tx_sink=$(grep -o -m1 '\\u_core\.u_mac_tx\.divider\[0\]\$_[A-Za-z0-9_]*' "$netlist")
rx_sink=$(grep -o -m1 '\\u_core\.u_mac_rx\.dv_q\$_[A-Za-z0-9_]*' "$netlist")
[ -n "$tx_sink" ] && [ -n "$rx_sink" ] || { fail "no MAC sink flops in $netlist"; finish ""; }
printf 'assign mux_clk[2] = dut.%s .CLK;\nassign mux_clk[3] = dut.%s .CLK;\n' "$tx_sink" "$rx_sink" \
  > "$log_dir/mode_switch_sinks.svh"

# FLOPS OF THE CORE-SIDE CROSSING RESETS
# Every flop whose RESET_B the transmit or receive crossing's core-side reset
# drives, through the buffers of its tree from the output of the reset's test
# bypass mux. The bench watches each flop's own reset pin.
mapfile -t held_flops < <(awk '
  {
    statement = statement " " $0
    if ($0 !~ /;[ \t]*$/) next
    text = statement
    statement = ""
    if (split(text, word, " ") < 2) next
    inst = word[2]
    sub(/^\\/, "", inst)
    cell_of[inst] = word[1]
    rest = text
    while (match(rest, /\.[A-Za-z0-9_]+\([^)]*\)/)) {
      conn = substr(rest, RSTART + 1, RLENGTH - 2)
      rest = substr(rest, RSTART + RLENGTH)
      pin = conn
      sub(/\(.*/, "", pin)
      net = conn
      sub(/^[^(]*\(/, "", net)
      gsub(/^[ \t]+|[ \t]+$/, "", net)
      if (net == "") continue
      if (pin == "X" || pin == "Y" || pin == "Q" || pin == "Q_N") output_of[inst] = net
      else loads[net] = loads[net] " " inst "|" pin
    }
  }
  END {
    for (inst in cell_of) {
      if (inst !~ /^u_core\.u_mode_ctrl\.u_(tx|rx)_side_reset_bypass\.u_mux$/) continue
      roots++
      queue[++tail] = output_of[inst]
    }
    while (head < tail) {
      count = split(loads[queue[++head]], load, " ")
      for (i = 1; i <= count; i++) {
        split(load[i], part, "|")
        if (cell_of[part[1]] ~ /^sg13g2_(buf|dlygate)/ && part[2] == "A") {
          if (!(output_of[part[1]] in seen)) { seen[output_of[part[1]]] = 1; queue[++tail] = output_of[part[1]] }
        } else if (part[2] == "RESET_B") {
          print part[1]
        }
      }
    }
    if (roots != 2) print "ROOTS " roots
  }' "$netlist" | sort)
if [ "${#held_flops[@]}" -eq 0 ] || printf '%s\n' "${held_flops[@]}" | grep -q '^ROOTS '; then
  fail "not both core-side crossing resets with their flops in $netlist"
  finish ""
fi
{
  echo "localparam int HELD_FLOPS = ${#held_flops[@]};"
  echo "wire [HELD_FLOPS-1:0] held_reset_n;"
  printf 'string held_name[HELD_FLOPS] = '"'"'{'
  for i in "${!held_flops[@]}"; do
    [ "$i" -eq 0 ] || printf ', '
    printf '"%s"' "${held_flops[$i]}"
  done
  echo '};'
  for i in "${!held_flops[@]}"; do
    printf 'assign held_reset_n[%d] = dut.\\%s .RESET_B;\n' "$i" "${held_flops[$i]}"
  done
} > "$log_dir/mode_switch_held.svh"

# RUNS
# A fast SDF is read at its minimum and the others at their maximum.
# Notifiers rest, since the synchronisers' first stages see asynchronous
# data by design; every violation is still written out. MSW_SCORE_ONLY=1
# scores the logs already in the log folder again, without new runs.
for corner in $corners; do
  [ -z "${MSW_SCORE_ONLY:-}" ] || break
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  mtm=max
  [[ $corner == fast* ]] && mtm=min
  rm -f "$log_dir/$corner.log" "$log_dir/$corner.tchk" "$log_dir/$corner.status"
  (
    start=$(date +%s)
    timeout "$limit" poppy sim -DFUNCTIONAL --timescale 1ns/1ps -I "$log_dir" "$@" "${run_words[@]}" --top mode_switch_tb --seed 1 \
      -sdf "$mtm:mode_switch_tb.dut=$sdf_dir/$corner.sdf" -sdf_macro "$memories" \
      +no_notifier -tchk_report "$log_dir/$corner.tchk" > "$log_dir/$corner.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$log_dir/$corner.status"
  ) &
done
wait

# RESULTS
summary=""
for corner in $corners; do
  log=$log_dir/$corner.log
  read -r status seconds < "$log_dir/$corner.status" || { fail "$corner: no exit status"; continue; }
  if [ "$status" -eq 124 ]; then
    fail "$corner: no end within $limit s"
    continue
  elif [ "$status" -ne 0 ]; then
    fail "$corner: simulator exit $status, see $log"
  fi

  # Annotation: every cell found, nothing unparsed
  sdf_line=$(grep -m1 '^\[sdf\]' "$log")
  if [[ $sdf_line =~ cells\ ([0-9]+)/([0-9]+)\ matched\ \(([0-9]+)\ not\ found,\ ([0-9]+)\ CELLTYPE\ mismatch\).*IOPATH\ ([0-9]+)\ \(([0-9]+)\ applied\).*TIMINGCHECK\ ([0-9]+)\ \(([0-9]+)\ applied\).*parse\ errors\ ([0-9]+) ]]; then
    lines+=("$corner: ${BASH_REMATCH[1]} of ${BASH_REMATCH[2]} cells annotated, IOPATH ${BASH_REMATCH[6]} of ${BASH_REMATCH[5]}, timing checks ${BASH_REMATCH[8]} of ${BASH_REMATCH[7]}, $seconds s")
    if [ "${BASH_REMATCH[1]}" != "${BASH_REMATCH[2]}" ] || [ "${BASH_REMATCH[3]}" != 0 ] \
       || [ "${BASH_REMATCH[4]}" != 0 ] || [ "${BASH_REMATCH[9]}" != 0 ]; then
      fail "$corner: the SDF was not annotated whole: $sdf_line"
    fi
  else
    fail "$corner: no annotation summary in $log"
  fi

  # The bench's verdict and figures
  mapfile -t notes < <(grep -E '^\[.*(switch [0-9]|MISS)' "$log" | head -n 20 | sed "s/^/$corner: /")
  lines+=("${notes[@]}")
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  [ -n "$bench" ] || fail "$corner: no bench verdict in $log"
  [ "$bench" = "BENCH PASS" ] || fail "$corner: ${bench#BENCH FAIL ${run}_netlist: }"

  watch=$(sed -n 's/^MSW pulse watch from \([0-9.]*\) us$/\1/p' "$log")
  widths=""
  for clock in mac_tx_clk mac_rx_clk mac_tx_sink mac_rx_sink; do
    line=$(grep -m1 "^MSW $clock " "$log")
    if [[ $line =~ narrowest\ high\ ([0-9.]+)\ ns.*low\ ([0-9.]+)\ ns ]]; then
      lines+=("$corner: ${line#MSW }")
      narrowest=$(printf '%s\n%s\n' "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" | sort -g | head -n 1)
      widths="$widths $clock $narrowest"
    else
      fail "$corner: no pulse widths of $clock in $log"
    fi
  done
  # The speed10 run checks its frames itself; only the five switches print figures
  frames=$(grep -m1 '^MSW frames ' "$log")
  if [ "$run" = speed10 ]; then
    frames="frames checked by the run"
  elif [[ $frames =~ sent\ ([0-9]+)\ received\ ([0-9]+)\ dropped\ ([0-9]+)\ counted\ ([0-9]+) ]]; then
    lines+=("$corner: ${frames#MSW }")
    frames="${BASH_REMATCH[1]} sent, ${BASH_REMATCH[2]} received, ${BASH_REMATCH[3]} dropped, ${BASH_REMATCH[4]} counted"
  else
    fail "$corner: no frame figures in $log"
    frames=""
  fi

  # Timing-check violations after the reset release. The first stages of
  # synchronisers take asynchronous data, and so do the PHY input flops from
  # a switch until the last frame on the old interface has ended. A MAC
  # flop is held by its domain's reset from the fall of the synchroniser's
  # input to the rise of its output, and the synchroniser's second stage
  # until the input rises, so what they sample at a clock edge ($5) then is
  # lost. The kit's flop models check setup and hold whatever RESET_B is. Any
  # other violation breaks the check, since the run then holds a value that
  # the layout need not. The host SPI output flops are reset by CS, and the
  # host raises CS at the last SCLK fall, so the flops' edge there races the
  # reset; a violation at them counts as held only from a CS rise at the pin
  # to the next CS fall, while the reset keeps them and the pads off. The
  # core-side crossing resets assert at a core edge, and the synchronisers
  # they clear change the decode behind them within the cycle; a violation
  # at a flop of those resets counts as held only while that flop's own
  # reset pin is low at the edge ($5), as the bench saw it.
  tchk=$log_dir/$corner.tchk
  windows=$(sed -n 's/^MSW switch [0-9]* from \([0-9.]*\) to [0-9.]* us, old interface on the line until \([0-9.]*\) us$/\1 \2/p' "$log" | tr '\n' ' ')
  rx_resets=$(sed -n 's/^MSW mac_rx reset from \([0-9.]*\) to \([0-9.]*\) us, output released at \([0-9.]*\) us$/\1 \2 \3/p' "$log" | tr '\n' ' ')
  tx_resets=$(sed -n 's/^MSW mac_tx reset from \([0-9.]*\) to \([0-9.]*\) us, output released at \([0-9.]*\) us$/\1 \2 \3/p' "$log" | tr '\n' ' ')
  cs_windows=$(grep -c '^MSW spi_cs_n high from [0-9.]* to [0-9.]* us$' "$log")
  pin_windows=$(grep -c '^MSW reset pin low at [^ ]* from [0-9.]* to [0-9.]* us$' "$log")
  if [ -z "$watch" ]; then
    fail "$corner: no start of the pulse watch in $log"
  elif [ "$cs_windows" -eq 0 ]; then
    fail "$corner: no CS high windows in $log"
  elif [ "$pin_windows" -eq 0 ]; then
    fail "$corner: no reset-pin windows of the core-side crossing flops in $log"
  elif [ "$(wc -w <<< "$windows")" -ne $((2 * switches)) ]; then
    fail "$corner: not $switches switch windows in $log"
  elif [ "$(wc -w <<< "$rx_resets")" -lt $((3 * switches)) ] || [ "$(wc -w <<< "$tx_resets")" -lt $((3 * switches)) ]; then
    fail "$corner: fewer than $switches resets of each MAC domain in $log"
  elif [ ! -f "$tchk" ] || ! head -n 1 "$tchk" | grep -q $'^t\tinstance'; then
    fail "$corner: no timing-check report $tchk"
  else
    awk -F'\t' -v from="$watch" -v corner="$corner" -v windows="$windows" \
        -v rx_resets="$rx_resets" -v tx_resets="$tx_resets" '
      BEGIN {
        count_windows = split(windows, edge, " ")
        count_rx = split(rx_resets, rx_edge, " ")
        count_tx = split(tx_resets, tx_edge, " ")
      }
      FILENAME == ARGV[1] {
        if (match($0, /clk_sys period [0-9.]+ ns/)) {
          split(substr($0, RSTART, RLENGTH), word, " ")
          period = word[3] / 1000
        }
        if ($0 ~ /^MSW spi_cs_n high from [0-9.]+ to [0-9.]+ us$/) {
          split($0, word, " ")
          count_cs++
          cs_from[count_cs] = word[5]
          cs_to[count_cs] = word[7]
        }
        if ($0 ~ /^MSW reset pin low at [^ ]+ from [0-9.]+ to [0-9.]+ us$/) {
          split($0, word, " ")
          pin_count[word[6]]++
          pin_from[word[6], pin_count[word[6]]] = word[8]
          pin_to[word[6], pin_count[word[6]]] = word[10]
        }
        next
      }
      FNR == 1 { next }
      NF < 8 || $1 !~ /^[0-9]+$/ { bad++; next }
      $1 / 1e6 < from { next }
      {
        name = $2
        edge_at = $5 / 1e6
        sub(/^mode_switch_tb\.dut\./, "", name)
        if (name ~ /sync_q1/) { synchroniser++; next }
        if (name in pin_count) {
          for (i = 1; i <= pin_count[name]; i++) {
            if (edge_at > pin_from[name, i] && edge_at < pin_to[name, i]) { side_held++; held_count[name " " $4]++; next }
          }
        }
        if (name ~ /^u_core\.u_tx_builder\.used\[[0-9]+\]/ && period > 0) {
          for (key in pin_count) {
            if (key !~ /^u_core\.u_tx_builder\.(wr_ptr|rd_bin)\[/) continue
            for (i = 1; i <= pin_count[key]; i++) {
              if (edge_at > pin_from[key, i] && edge_at <= pin_from[key, i] + period) { side_read++; held_count[name " " $4]++; next }
            }
          }
        }
        if (name ~ /^u_core\.u_mac_rx\.(rxd_q|dv_q|er_q)/) {
          for (i = 1; i < count_windows; i += 2) {
            if ($1 / 1e6 >= edge[i] && $1 / 1e6 <= edge[i + 1] + 0.5) { phy++; next }
          }
        }
        if (name ~ /^u_core\.u_mac_rx\./) {
          for (i = 1; i < count_rx; i += 3) {
            if (edge_at >= rx_edge[i] && edge_at < rx_edge[i + 2]) { held++; held_count[name " " $4]++; next }
          }
        }
        if (name ~ /^u_core\.u_mac_tx\./) {
          for (i = 1; i < count_tx; i += 3) {
            if (edge_at >= tx_edge[i] && edge_at < tx_edge[i + 2]) { held++; held_count[name " " $4]++; next }
          }
        }
        if (name ~ /^u_core\.u_host\.u_spi\.spi_io_(oe|out)\[[0-9]\]/) {
          for (i = 1; i <= count_cs; i++) {
            if (edge_at >= cs_from[i] && edge_at < cs_to[i]) { cs_held++; held_count[name " " $4]++; next }
          }
        }
        if (name ~ /^u_core\.u_rst_macrx\.sync_q2/) {
          for (i = 1; i < count_rx; i += 3) {
            if (edge_at >= rx_edge[i] && edge_at < rx_edge[i + 1]) { held++; held_count[name " " $4]++; next }
          }
        }
        if (name ~ /^u_core\.u_rst_mactx\.sync_q2/) {
          for (i = 1; i < count_tx; i += 3) {
            if (edge_at >= tx_edge[i] && edge_at < tx_edge[i + 1]) { held++; held_count[name " " $4]++; next }
          }
        }
        other++
        count[name " " $4]++
      }
      END {
        printf "%s: timing-check violations after reset: %d at synchroniser inputs, %d at the PHY inputs while the old interface ran, %d at flops held by a MAC reset, %d at flops held by a core-side crossing reset, %d at ring-room flops at the first core edge after the transmit crossing reset, %d at SPI output flops held by CS, %d elsewhere\n", corner, synchroniser, phy, held, side_held, side_read, cs_held, other
        if (!period) print "UNREAD no clk_sys period in the log"
        for (key in held_count) printf "%s:   held %d %s\n", corner, held_count[key], key | "sort -k3,3nr -k4 | head -n 12"
        close("sort -k3,3nr -k4 | head -n 12")
        for (key in count) printf "%s:   %d %s\n", corner, count[key], key | "sort -k2,2nr -k3 | head -n 12"
        close("sort -k2,2nr -k3 | head -n 12")
        if (bad) printf "UNREAD %d\n", bad
        if (other) printf "OTHER %d\n", other
      }' "$log" "$tchk" > "$log_dir/$corner.tchk.txt"
    mapfile -t checks < <(grep -v -E '^(UNREAD|OTHER) ' "$log_dir/$corner.tchk.txt")
    lines+=("${checks[@]}")
    grep -q '^UNREAD ' "$log_dir/$corner.tchk.txt" && fail "$corner: unread rows in $tchk"
    other=$(sed -n 's/^OTHER //p' "$log_dir/$corner.tchk.txt")
    [ -z "$other" ] || fail "$corner: $other timing-check violations outside the synchronisers and PHY inputs"
  fi
  summary="$summary; $corner:$widths ns, $frames"
done

finish "narrowest pulse${summary#;}"
