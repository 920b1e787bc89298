source flow/settings.tcl
source flow/common.tcl
source flow/clock_common.tcl
set_thread_count $thread_count
read_layout_modes $flow_dir/8_route.odb $repair_modes
set_dont_use $dont_use_cells
set_flow_layers
memory_hold_margin $repair_modes
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# ROUTED EDITS
# Every edit happens between an incremental global route's start and end.
# The new cells are legalised, the nets whose pins changed or moved lose
# their wires, and the router redoes only those; then the timer gets the
# routed wires again. The fill cells make way first and come back last.
proc snapshot {} {
  set ::placed [dict create]
  foreach inst [$::block getInsts] {
    dict set ::placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# The router may stop while the count of markers still falls; a further
# call goes on from its wires.
proc route_until_clean {} {
  for {set call 0} {$call < 4} {incr call} {
    detailed_route -output_drc $::report_dir/9_eco_drc.rpt -or_seed $::route_seed -verbose 1
    set channel [open $::report_dir/9_eco_drc.rpt]
    set markers [regexp -all -line {violation type} [read $channel]]
    close $channel
    if {$markers == 0} {
      return
    }
    puts "router markers left: $markers, routing again"
  }
}

proc reroute_edits {{last 0}} {
  set touched [dict create]
  if {[dict size $::clock_touched] > 0 || $last} {
    detailed_placement
  }
  dict for {name flag} $::clock_touched {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed $name] && [dict get $::placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {[dict size $touched] > 0 || $last} {
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::report_dir/9_eco_congestion.rpt
    if {$last} {
      filler_placement $::fill_cells
      global_connect
    }
    route_until_clean
    incr ::rerouted [dict size $touched]
    if {!$last} {
      global_route -start_incremental
    }
  }
  set ::clock_touched [dict create]
  snapshot
  extract_for_timing $::flow_dir/9_eco.spef
}

clock_setup
set rerouted 0
remove_fillers
snapshot
global_route -start_incremental

# CLOCK TREES ON THE ROUTED WIRES
# The trees were evened out on the placement's wires; the routes move
# their latencies apart again, so the delay cells at the heads of each
# family are set once more, both ways, in the flow mode at the slow
# corner, with a route of the edits between rounds.
set_mode $flow_mode
set balance_scene ${flow_mode}_slow
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend tree_cells [$inst getName]
  }
}
file delete {*}[glob -nocomplain $report_dir/clock_balance_*.rpt]
set families [clock_families]
set core_latency [balance clk_sys [dict get $families clk_sys] $clock_delay_cells 1 reroute_edits 3]
set mac_latency [balance mac [dict get $families mac] $clock_even_cells 1 reroute_edits 3]
set spi_latency [balance spi [dict get $families spi] $clock_even_cells 1 reroute_edits 3]
balance_branch clk_scan_west u_clocks.u_tm_rmii_refclk $mac_latency $core_latency $clock_delay_cells 1 reroute_edits 2
balance_branch clk_scan_east u_clocks.u_tm_sclk $spi_latency $core_latency $clock_delay_cells 1 reroute_edits 2
set_dont_touch [get_cells [lmap name [lsort -unique $tree_cells] {
  if {[$block findInst $name] eq "NULL"} continue
  set name
}]]

# REPAIR
# Setup and hold by sizing and buffering where the routed wires miss, on
# the parasitics that sign-off extracts. The router's own extraction, which
# the trees are balanced on, read hold at the fast corner 40 ps better than
# sign-off, and setup at slow 0.14 ns worse.
reroute_edits
write_def $flow_dir/9_eco_repair.def
extract_like_signoff $flow_dir/9_eco_repair.def $flow_dir/9_eco_repair.spef $flow_dir/logs/9_eco_extract.log
set report [open $report_dir/9_eco.rpt w]
puts $report [format "routed, trees balanced: setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_hold $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

# A delay cell right ahead of a memory input can pass an edge slower than
# the memory's slew limit; repair_design strengthens the driver there.
repair_design
reroute_edits 1

# SLEW ON THE FINAL WIRES
# A net that the repairs changed had no extracted wires when repair_design
# ran, and one such net reached 3.1 ns of slew at sign-off against 2.5. Its
# driver is strengthened on the routed layout's own extraction, and the
# edits routed again.
write_def $flow_dir/9_eco_slew.def
extract_like_signoff $flow_dir/9_eco_slew.def $flow_dir/9_eco_slew.spef $flow_dir/logs/9_eco_slew_extract.log
remove_fillers
snapshot
global_route -start_incremental
repair_design
reroute_edits 1

# EARLY CLOCK LEAVES
# The taps were evened out by their latest sinks on the router's
# extraction, and a tap's leaves near its root can still arrive more than
# the core's skew target ahead of the latest sink on sign-off's. Each leaf
# whose sinks all lie that early gets buffers ahead of its own, one for
# each 0.1 ns that it is short. Buffers rather than delay cells, because the
# hold-cell target counts every delay cell.
write_def $flow_dir/9_eco_leaves.def
extract_like_signoff $flow_dir/9_eco_leaves.def $flow_dir/9_eco_leaves.spef $flow_dir/logs/9_eco_leaves_extract.log
set leaf_latest [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $leaf_latest [$net getName]] && [dict get $leaf_latest [$net getName]] eq "other"} {
    continue
  }
  sta::redirect_string_begin
  report_arrival -scene $balance_scene $pin
  set matches [regexp -all -inline -line {^\((\S+) } [sta::redirect_string_end]]
  set clocks [lsort -unique [lmap {whole name} $matches {set name}]]
  if {$clocks ne "clk_sys"} {
    dict set leaf_latest [$net getName] other
    continue
  }
  set late [late_arrival $pin [active_edge $pin]]
  if {$late eq ""} {
    continue
  }
  if {![dict exists $leaf_latest [$net getName]] || $late > [dict get $leaf_latest [$net getName]]} {
    dict set leaf_latest [$net getName] $late
  }
}
set core_latest 0.0
dict for {name late} $leaf_latest {
  if {$late ne "other" && $late > $core_latest} {
    set core_latest $late
  }
}
set clock_skew_target 0.6
set clock_leaf_margin 0.1
set early_limit [expr {$core_latest - $clock_skew_target + $clock_leaf_margin}]
remove_fillers
snapshot
global_route -start_incremental
set delayed 0
set leaf_buffers 0
dict for {name late} $leaf_latest {
  if {$late eq "other" || $late >= $early_limit} {
    continue
  }
  set buffer [member_buffer $name]
  if {$buffer eq "" || ![string match clk_* [$buffer getName]]} {
    continue
  }
  set branches [lmap iterm [loads_of [$block findNet $name]] {
    if {![string match clk_* [[$iterm getInst] getName]]} continue
    set iterm
  }]
  if {[llength $branches] > 0} {
    continue
  }
  $buffer setDoNotTouch 0
  for {set step 0} {$step < int(ceil(($early_limit - $late) / 0.1))} {incr step} {
    delay_member $name sg13g2_buf_2 {}
    incr leaf_buffers
  }
  $buffer setDoNotTouch 1
  incr delayed
}
puts $report [format "clk_sys latest sink %.3f ns; %d leaves with every sink before %.3f ns delayed by %d buffers" \
  $core_latest $delayed $early_limit $leaf_buffers]
reroute_edits 1

# LOADS ON THE FINAL WIRES
# The reroutes of the edits above can lengthen a net that was within its
# limits, and one flop's output reached 307 fF at sign-off against 300. The
# repair runs once more on the extraction of the result, keeping 10% of
# each slew and capacitance limit in hand, so that its own reroute stays
# within them.
write_def $flow_dir/9_eco_load.def
extract_like_signoff $flow_dir/9_eco_load.def $flow_dir/9_eco_load.spef $flow_dir/logs/9_eco_load_extract.log
puts $report "over a load limit before the last repair: [sta::max_capacitance_violation_count] capacitance, [sta::max_slew_violation_count] slew"
remove_fillers
snapshot
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
reroute_edits 1

# LIMITS AT EVERY CORNER
# The load repair judges each slew limit at the slow corner alone, and the
# receive staging memory's address pins take 0.38 ns at the fast corner
# against 0.5952 at slow: one of them, fed over a long wire by a strong
# buffer, reached 0.3818 ns at fast on sign-off's extraction. Each round
# reads every scene's slew and capacitance checks on the extraction of the
# layout, keeping 5% of each limit in hand, and mends each pin that breaks
# one: a driver whose own edge or load is too much grows to the next drive
# of its kind; a load whose edge the wire slows gets a buffer of its own
# beside it. Pads and the memories' outputs are left out, as sign-off
# judges them by the board's and the memories' own figures. Rounds go on
# until one finds nothing, at most three.
set limit_margin 0.05
proc limit_rows {scene} {
  sta::redirect_string_begin
  report_check_types -scenes $scene -max_slew -max_capacitance -max_count 2000 -digits 4
  set text [sta::redirect_string_end]
  set rows {}
  set kind ""
  foreach line [split $text \n] {
    if {[string match "max slew*" $line]} {
      set kind slew
      continue
    }
    if {[string match "max capacitance*" $line]} {
      set kind capacitance
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit value slack]} {
      continue
    }
    if {$limit > 0 && $value > $limit * (1.0 - $::limit_margin)} {
      lappend rows [list $kind $pin $limit $value]
    }
  }
  return $rows
}

proc next_drive {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
    return ""
  }
  foreach step {2 4 8 16} {
    if {$step <= $drive} {
      continue
    }
    set cell [get_lib_cells -quiet */$stem$step]
    if {[llength $cell] == 0} {
      continue
    }
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $stem$step]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $stem$step
    }
  }
  return ""
}

proc outside_block {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set step [expr {3 * $::dbu}]
  set gaps [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y]]
  set best ""
  foreach {gap point} $gaps {
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $point]
    }
  }
  set unit $::dbu
  lassign [lindex $best 1] px py
  return [list [expr {double($px) / $unit}] [expr {double($py) / $unit}]]
}

set limit_round 0
set limit_buffers 0
set limit_resized 0
while {1} {
  write_def $flow_dir/9_eco_limits.def
  extract_like_signoff $flow_dir/9_eco_limits.def $flow_dir/9_eco_limits.spef $flow_dir/logs/9_eco_limits_extract.log
  set found [dict create]
  foreach mode $repair_modes {
    set_mode $mode
    foreach corner {slow fast} {
      foreach row [limit_rows ${mode}_$corner] {
        lassign $row kind pin limit value
        set inst_name [file dirname $pin]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
          continue
        }
        set iterm [$inst findITerm [file tail $pin]]
        if {$iterm eq "NULL" || ($kind eq "capacitance" && [[$inst getMaster] isBlock])} {
          continue
        }
        if {![dict exists $found $pin] || [lindex [dict get $found $pin] 3] < $value} {
          dict set found $pin [list $kind ${mode}_$corner $limit $value]
        }
      }
    }
  }
  set_mode $flow_mode
  puts $report "limits round $limit_round: [dict size $found] pins within 5% of a slew or capacitance limit in some scene"
  if {[dict size $found] == 0 || $limit_round >= 3} {
    break
  }
  incr limit_round
  remove_fillers
  snapshot
  global_route -start_incremental
  # One mend a net: the pins found are gathered by net first.
  set nets [dict create]
  dict for {pin entry} $found {
    lassign $entry kind scene limit value
    puts $report "  $kind $pin $value against $limit at $scene"
    set inst [$block findInst [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [driver_of $net] eq ""} {
      puts $report "    left: no driven net"
      continue
    }
    dict lappend nets [$net getName] [list $kind $scene $limit $iterm]
  }
  dict for {net_name rows} $nets {
    set net [$block findNet $net_name]
    set driver [driver_of $net]
    set driver_inst [$driver getInst]
    set driver_pin [$driver_inst getName]/[[$driver getMTerm] getName]
    # The driver is at fault where a load limit breaks, where its own pin
    # breaks a slew limit, or where its own edge already takes half of the
    # limit that a load breaks.
    set driver_fault 0
    set wire_loads {}
    foreach row $rows {
      lassign $row kind scene limit iterm
      if {$kind eq "capacitance" || [$iterm isOutputSignal]} {
        set driver_fault 1
        continue
      }
      regexp {^(.*)_(slow|fast)$} $scene -> scene_mode scene_corner
      set_mode $scene_mode
      sta::redirect_string_begin
      report_slews [get_pins $driver_pin]
      set slews [regexp -all -inline {[0-9]+\.[0-9]+} [sta::redirect_string_end]]
      set_mode $flow_mode
      if {[llength $slews] == 0 || [tcl::mathfunc::max {*}$slews] > 0.5 * $limit} {
        set driver_fault 1
      } else {
        lappend wire_loads $iterm
      }
    }
    if {$driver_fault} {
      if {[$driver_inst isDoNotTouch] || [[$driver_inst getMaster] isBlock]} {
        puts $report "    left: $driver_pin may not change"
        continue
      }
      set cell [next_drive $driver_inst]
      if {$cell ne ""} {
        replace_cell [$driver_inst getName] $cell
        incr limit_resized
        puts $report "    [$driver_inst getName] now $cell"
      } else {
        # No larger drive of its kind: a buffer beside the driver takes
        # the net.
        set place [centre_of $driver_inst]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] \
          -location $place -buffer_name limit_buf -net_name limit_net]
        incr limit_buffers
        puts $report "    buffer [get_full_name $buffer] after $driver_pin at $place"
      }
      continue
    }
    foreach iterm $wire_loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set place [outside_block $inst $iterm]
      } else {
        set place [centre_of $inst]
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] \
        -location $place -buffer_name limit_buf -net_name limit_net]
      incr limit_buffers
      puts $report "    buffer [get_full_name $buffer] before $pin at $place"
    }
  }
  reroute_edits 1
}
puts $report "limits: $limit_resized drivers grown, $limit_buffers buffers in $limit_round rounds"
puts $report "rerouted $rerouted nets"
puts $report [format "after: setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

finish_stage 9_eco {
  check_placement -verbose -report_file_name $report_dir/9_eco_placement.rpt
  check_supply_pins
  check_antennas -report_file $report_dir/9_eco_antenna.rpt
}
