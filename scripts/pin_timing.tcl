# PORT BUDGETS
# The external delays are kept as the constraints set them, for each port,
# direction and clock: the earliest and latest, and the clock edge they
# count from.
set budgets [dict create]

proc record_budget {command words} {
  set clock ""
  set edge rise
  set bounds {min max}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { incr index }
      -clock_fall { set edge fall }
      -min { set bounds min }
      -max { set bounds max }
      -rise - -fall - -add_delay - -source_latency_included - -network_latency_included {}
      default { lappend positional $word }
    }
  }
  if {$clock eq "" || [llength $positional] != 2} {
    error "$command [join $words]: no clock, delay and ports to record"
  }
  lassign $positional delay objects
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  foreach object $objects {
    set port [get_full_name $object]
    foreach bound $bounds {
      dict set ::budgets [list $port $direction] $clock edge $edge
      dict set ::budgets [list $port $direction] $clock $bound $delay
    }
  }
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::budget_plain_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    record_budget COMMAND $args
    ::budget_plain_COMMAND {*}$args
  }]
}

source scripts/load_corner.tcl
set report_file $::env(CHECK_REPORT)

# Budgets count from a pad clock or from its copy at the pins (NAME_board).
# The asynchronous copy pins_async bounds only the synchronisers, by
# set_max_delay, and has no budget.
proc pad_clock {clock} {
  set name [regsub {_board$} $clock ""]
  if {[llength [get_ports -quiet $name]] == 0} {
    return ""
  }
  return $name
}

proc ns {time} {
  return [sta::time_sta_ui $time]
}

# Two decimals, and no negative zero
proc figure {value} {
  set text [format %.2f $value]
  if {$text eq "-0.00"} {
    set text 0.00
  }
  return $text
}

# Ports of one interface share the start of their name (phy, spi, scan).
proc interface_of {port} {
  return [lindex [split $port _] 0]
}

# Worst slack of the port's paths of the given delay bound that end on the
# clock: the capturing pad clock for an input, the budget clock for an
# output. Paths bounded by set_max_delay are crossings, not budgets. Empty
# where no such path is timed.
proc worst_slack {port direction clock bound} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $bound -group_path_count 50 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $bound -group_path_count 50 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {[$end is_path_delay] || [$end is_unconstrained]} {
      continue
    }
    if {$direction eq "output" && ![$end is_output_delay]} {
      continue
    }
    set capture [$end target_clk]
    if {$capture eq "NULL" || $capture eq "" || [get_name $capture] ne $clock} {
      continue
    }
    set slack [ns [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# FIGURES OF EACH PORT
# Inputs: the setup and hold that the pin needs, against the window that
# the budget leaves. Outputs: the latest time at which the pin is valid
# and the earliest at which it changes, after the clock edge. The layout's
# figure is the budget less the slack, so it holds the uncertainty, the
# derates and the board's driver and load of the constraints.
set rows [dict create]
foreach port_direction [lsort -dictionary [dict keys $budgets]] {
  lassign $port_direction port direction
  dict for {clock budget} [dict get $budgets $port_direction] {
    set reference [pad_clock $clock]
    if {$reference eq ""} {
      continue
    }
    set edge [dict get $budget edge]
    set period [ns [[sta::find_clock $clock] period]]
    set late [dict get $budget max]
    set early [dict get $budget min]
    set capture [expr {$direction eq "input" ? $reference : $clock}]
    set setup_slack [worst_slack $port $direction $capture max]
    set hold_slack [worst_slack $port $direction $capture min]
    if {$direction eq "input"} {
      set checks [list setup [expr {$period - $late}] $setup_slack -1 hold $early $hold_slack -1]
    } else {
      set checks [list "valid by" [expr {$period - $late}] $setup_slack -1 "held for" [expr {-$early}] $hold_slack 1]
    }
    set key [list [interface_of $port] $direction $reference $edge]
    foreach {check target slack sign} $checks {
      set entry [list $port $target $slack $sign]
      if {![dict exists $rows $key $check]} {
        dict set rows $key $check [list $entry]
      } else {
        dict set rows $key $check [concat [dict get $rows $key $check] [list $entry]]
      }
    }
    dict set rows $key ports [concat [expr {[dict exists $rows $key ports] ? [dict get $rows $key ports] : {}}] [list $port]]
  }
}

# Bus bits in one name, such as phy_rxd[3:0]
proc port_list {ports} {
  set buses [dict create]
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> bus bit]} {
      if {![dict exists $buses $bus]} {
        lappend names $bus
      }
      dict lappend buses $bus $bit
    } else {
      lappend names $port
    }
  }
  set words {}
  foreach name $names {
    if {[dict exists $buses $name]} {
      set bits [lsort -integer [dict get $buses $name]]
      lappend words "$name\[[lindex $bits end]:[lindex $bits 0]\]"
    } else {
      lappend words $name
    }
  }
  return [join $words " "]
}

# ROWS
# The worst port of each group and check. A port with a budget and no
# timed path in this mode is named as such.
set lines {}
set untimed 0
foreach key [lsort [dict keys $rows]] {
  lassign $key interface direction reference edge
  set ports [port_list [dict get $rows $key ports]]
  foreach check [expr {$direction eq "input" ? {setup hold} : {{valid by} {held for}}}] {
    set worst ""
    set missing {}
    foreach entry [dict get $rows $key $check] {
      lassign $entry port target slack sign
      if {$slack eq ""} {
        lappend missing $port
        continue
      }
      if {$worst eq "" || $slack < [lindex $worst 2]} {
        set worst $entry
      }
    }
    if {$worst eq ""} {
      lappend lines [format "%-10s %-16s %-9s %-33s %-14s %-9s %7s %7s %7s  %s" \
        $check_mode $check_corner $direction $ports "$reference $edge" $check [figure [lindex [dict get $rows $key $check] 0 1]] - - "not timed"]
      incr untimed
      continue
    }
    lassign $worst port target slack sign
    set layout [expr {$target + $sign * $slack}]
    set note $port
    if {[llength $missing] > 0} {
      append note ", not timed: [port_list $missing]"
    }
    lappend lines [format "%-10s %-16s %-9s %-33s %-14s %-9s %7s %7s %7s  %s" \
      $check_mode $check_corner $direction $ports "$reference $edge" $check [figure $target] [figure $layout] [figure $slack] $note]
  }
}
if {[llength $lines] == 0} {
  error "no port budget read in mode $check_mode"
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts "pin timing $check_mode $check_corner: [llength $lines] rows, $untimed not timed"
