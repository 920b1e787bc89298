source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set step $::env(ROUTE_STEP)
set input [dict get {global 5_post_cts detailed 7_fill} $step]
read_layout_modes $flow_dir/$input.odb $repair_modes
set_dont_use $dont_use_cells
set_flow_layers
memory_hold_margin $repair_modes
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# TOPMETAL2 BESIDE THE CORE RING
# The router keeps only TopMetal2's least spacing, while the kit asks 5 um
# beside a line wider than 2.5 um over a run of 50 um (TM2.bR). The gcells
# from the core's edge to 5 um past the ring get no TopMetal2 capacity, which
# the global router takes as a cost, not a bar: two wires along the south
# ring remain.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set x1 [expr {[$core xMin] / $dbu}]
set y1 [expr {[$core yMin] / $dbu}]
set x2 [expr {[$core xMax] / $dbu}]
set y2 [expr {[$core yMax] / $dbu}]
set reach [expr {$core_ring_offset + 2 * $core_ring_width + $core_ring_spacing + 5.0}]
foreach band [list \
  [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] $y1] \
  [list [expr {$x1 - $reach}] $y2 [expr {$x2 + $reach}] [expr {$y2 + $reach}]] \
  [list [expr {$x1 - $reach}] $y1 $x1 $y2] \
  [list $x2 $y1 [expr {$x2 + $reach}] $y2]] {
  set_global_routing_region_adjustment $band -layer TopMetal2 -adjustment 1.0
}

if {$step eq "global"} {
  # GLOBAL ROUTE
  # No overflow is allowed: the route stops on it, and the congestion
  # report shows where.
  global_route -congestion_report_file $report_dir/6_groute_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3 > $report_dir/6_groute_slack.rpt
  report_worst_slack -min -digits 3 >> $report_dir/6_groute_slack.rpt
  report_tns -digits 3 >> $report_dir/6_groute_slack.rpt

  # Setup on the routes, then the touched nets again
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion_repaired.rpt
  global_connect

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3 >> $report_dir/6_groute_slack.rpt
  report_worst_slack -min -digits 3 >> $report_dir/6_groute_slack.rpt
  report_tns -digits 3 >> $report_dir/6_groute_slack.rpt
  report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 > $report_dir/6_groute_setup.rpt
  source flow/antenna.tcl
  report_size $report_dir/6_groute_size.rpt
  finish_stage 6_groute {
    check_placement -verbose -report_file_name $report_dir/6_groute_placement.rpt
    check_supply_pins
  }
} else {
  # DETAILED ROUTE
  # The thread count is pinned, so that a route repeats.
  detailed_route -output_drc $report_dir/8_route_drc.rpt -or_seed $route_seed -verbose 1
  finish_stage 8_route {
    check_antennas -report_file $report_dir/8_route_antenna.rpt
  }
}
