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
# beside a line wider than 2.5 um over a run of 50 um (TM2.bR). The ring's
# south and north sides are such lines on TopMetal2, so a TopMetal2
# obstruction covers both rings there and 5 um on each side of them. No
# TopMetal2 strap enters these bands, and the east and west sides are on
# TopMetal1. A lower TopMetal2 capacity in the same bands was only a cost to
# the global router, and two wires stayed 3.3 um from the south ring.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ring_reach [expr {round(($core_ring_offset + 2 * $core_ring_width + $core_ring_spacing) * $dbu)}]
set keep [expr {round($core_ring_spacing * $dbu)}]
set top2 [[$block getTech] findLayer TopMetal2]
set band_x1 [expr {[$core xMin] - $ring_reach - $keep}]
set band_x2 [expr {[$core xMax] + $ring_reach + $keep}]
set inner_gap [expr {round($core_ring_offset * $dbu)}]
if {$step eq "global"} {
  foreach {y1 y2} [list \
      [expr {[$core yMin] - $ring_reach - $keep}] [expr {[$core yMin] - $inner_gap + $keep}] \
      [expr {[$core yMax] + $inner_gap - $keep}] [expr {[$core yMax] + $ring_reach + $keep}]] {
    odb::dbObstruction_create $block $top2 $band_x1 $y1 $band_x2 $y2
  }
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
