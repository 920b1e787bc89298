source scripts/load_corner.tcl

set report_file $::env(CHECK_REPORT)
set insertion_limit 3.5
set skew_limits [dict create clk_sys 0.6]
set default_skew_limit 0.5
set failures {}

# TREES BUILT
# Before the tree is built a clock net drives its sinks straight from the pad
# or mux, far beyond the library's fanout limit, and latencies mean nothing.
# An antenna diode that the router put on a clock net is a load but no
# sink, and the fanout limit does not count it.
set unbuilt {}
foreach net [sta::find_all_clk_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads > $max_fanout} {
    lappend unbuilt [list [$net getName] $loads]
  }
}
set unbuilt [lsort -integer -decreasing -index 1 $unbuilt]
if {[llength $unbuilt] > 0} {
  lassign [lindex $unbuilt 0] net loads
  lappend failures "trees not built or incomplete: [llength $unbuilt] clock nets drive more than $max_fanout sinks ($net drives $loads)"
}

# ACTIVE EDGE OF EACH SINK KIND
# A sink is timed on the pin edge of its setup check, so a flop behind an
# inverter counts from the falling pad edge, and a lockup latch from its
# closing edge.
proc active_edge {lib_port} {
  set cell [[$lib_port cell] liberty_cell]
  set key "[$cell name]/[$lib_port name]"
  if {[info exists ::edge_of($key)]} {
    return $::edge_of($key)
  }
  set edge ""
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] ne "setup" || [[$arc_set from] name] ne [$lib_port name]} {
      continue
    }
    set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
    break
  }
  set ::edge_of($key) $edge
  return $edge
}

# SINK ARRIVALS
# Arrivals come per clock edge as early:late pairs and include the edge's
# own time, which is taken off so that each figure counts from the pad.
set arrivals [dict create]
set sinks 0
set memory_sinks 0
set held 0
set unclocked {}
set unparsed {}
foreach pin [all_registers -clock_pins] {
  set lib_port [$pin liberty_port]
  set edge [active_edge $lib_port]
  if {$edge eq ""} {
    lappend unparsed "[get_full_name $pin]: no setup check on this pin"
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr held
    continue
  }
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock source early_rise late_rise early_fall late_fall]} {
      lappend unparsed "[get_full_name $pin]: $line"
      continue
    }
    if {$edge eq "rise"} {
      set early $early_rise
      set late $late_rise
    } else {
      set early $early_fall
      set late $late_fall
    }
    if {$early eq "---" || $late eq "---"} {
      continue
    }
    set waveform [[sta::find_clock $clock] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$source eq "^" ? 0 : 1}]]]
    dict lappend arrivals $clock [list [expr {$early - $edge_time}] [expr {$late - $edge_time}] $source [get_full_name $pin]]
    set found 1
  }
  if {$found} {
    incr sinks
    if {[[[$lib_port cell] liberty_cell] name] in $sram_masters} {
      incr memory_sinks
    }
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unparsed] > 0} {
  lappend failures "[llength $unparsed] sinks could not be read, first: [lindex $unparsed 0]"
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] sinks get no clock, first: [lindex $unclocked 0]"
}
if {$sinks == 0} {
  lappend failures "no sink is clocked"
}

# FIGURES BY CLOCK
set rows {}
set worst_sinks {}
foreach clock [lsort [dict keys $arrivals]] {
  set entries [dict get $arrivals $clock]
  set by_late [lsort -real -index 1 $entries]
  set by_early [lsort -real -index 0 $entries]
  set earliest [lindex $by_early 0 0]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  set latest [lindex $last 1]
  set skew [expr {$latest - [lindex $first 1]}]
  set falling [llength [lsearch -all -exact -index 2 $entries v]]
  set skew_limit $default_skew_limit
  if {[dict exists $skew_limits $clock]} {
    set skew_limit [dict get $skew_limits $clock]
  }
  set verdict PASS
  if {$latest > $insertion_limit} {
    set verdict FAIL
    lappend failures [format "%s: insertion %.3f ns at %s, over %.1f ns" $clock $latest [lindex $last 3] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend failures [format "%s: skew %.3f ns, over %.1f ns" $clock $skew $skew_limit]
  }
  lappend rows [format "%-12s %6d %7d %9.3f %9.3f %9.3f %9.3f %7.1f %6.1f  %s" \
    $clock [llength $entries] $falling $earliest [lindex $first 1] $latest $skew $insertion_limit $skew_limit $verdict]
  lappend worst_sinks [format "%-12s earliest %8.3f ns  %s" $clock [lindex $first 1] [lindex $first 3]]
  lappend worst_sinks [format "%-12s latest   %8.3f ns  %s" $clock $latest [lindex $last 3]]
}

# REPORT
set result [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set channel [open $report_file w]
puts $channel "clock trees, mode $check_mode, corner $check_corner"
puts $channel "layout      $layout_def"
puts $channel "parasitics  $parasitics"
puts $channel "sinks       $sinks clocked ($memory_sinks of them memory clock pins), $held held constant"
puts $channel "Insertion counts from the pad edge to the sink's active edge; skew is the spread of late arrivals."
puts $channel ""
puts $channel [format "%-12s %6s %7s %9s %9s %9s %9s %7s %6s  %s" clock sinks falling early_min late_min late_max skew limit skew_lim result]
foreach row $rows {
  puts $channel $row
}
puts $channel ""
foreach line $worst_sinks {
  puts $channel $line
}
foreach entry [lrange $unbuilt 0 9] {
  puts $channel "unbuilt net [lindex $entry 0] drives [lindex $entry 1] sinks"
}
foreach line [lrange $unparsed 0 9] {
  puts $channel "unread $line"
}
foreach pin [lrange $unclocked 0 9] {
  puts $channel "unclocked $pin"
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel "$result clock_trees $check_mode $check_corner"
close $channel
puts "$result clock_trees $check_mode $check_corner"
if {$result ne "PASS"} {
  exit 1
}
