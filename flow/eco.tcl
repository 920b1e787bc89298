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
puts $report "rerouted $rerouted nets"
puts $report [format "after: setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

finish_stage 9_eco {
  check_placement -verbose -report_file_name $report_dir/9_eco_placement.rpt
  check_supply_pins
  check_antennas -report_file $report_dir/9_eco_antenna.rpt
}
