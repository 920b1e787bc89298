# Worst path of each unit in the synthesis path report, with its count of
# failing endpoints. A unit is the first level under u_core, else the top.
/^Endpoint / {
  end = $2
  sub(/,$/, "", end)
  slack = $4
  getline
  start = $2
  sub(/,$/, "", start)
  unit = "(ports)"
  if (match(end, /^u_core\.u_[a-z_0-9]+/) || match(end, /^u_[a-z_0-9]+/)) {
    unit = substr(end, RSTART, RLENGTH)
  }
  if (!(unit in worst) || slack + 0 < worst[unit] + 0) {
    worst[unit] = slack
    path[unit] = start " -> " end
  }
  if (slack + 0 < 0) {
    failing[unit]++
  }
}

END {
  for (unit in worst) {
    printf "%-24s %9.3f %6d  %s\n", unit, worst[unit], failing[unit], path[unit]
  }
}
