source flow/settings.tcl
source flow/common.tcl
source flow/clock_common.tcl
set_thread_count $thread_count
read_layout_modes $flow_dir/8_route.odb $repair_modes
set_dont_use $dont_use_cells
set_flow_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# CLOCK TREES ON THE ROUTED WIRES
# The trees were evened out on the placement's wires; the routes move
# their latencies apart again, so the delay cells at the heads of each
# family are set once more, now both ways, in the flow mode.
clock_setup
set_mode $flow_mode
set balance_scene ${flow_mode}_slow
set update [list extract_for_timing $flow_dir/9_eco.spef]
file delete {*}[glob -nocomplain $report_dir/clock_balance_*.rpt]
set families [clock_families]
set core_latency [balance clk_sys [dict get $families clk_sys] $clock_delay_cells 1 $update]
set mac_latency [balance mac [dict get $families mac] $clock_even_cells 1 $update]
set spi_latency [balance spi [dict get $families spi] $clock_even_cells 1 $update]
balance_branch clk_scan_west u_clocks.u_tm_rmii_refclk $mac_latency $core_latency $clock_delay_cells 1 $update
balance_branch clk_scan_east u_clocks.u_tm_sclk $spi_latency $core_latency $clock_delay_cells 1 $update
set_dont_touch [get_cells $tree_cells]

# TIMING ON THE ROUTED WIRES
extract_for_timing $flow_dir/9_eco.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $report_dir/9_eco.rpt w]
puts $report [format "routed: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# REPAIR
# Only where the routed wires miss: sizing and buffering between an
# incremental global route's start and end, so that the router redoes
# only the nets whose pins changed or moved. The fill cells made way
# first and come back after.
# The margins stand for the sign-off corners' extraction, whose RC is
# above and below the kit rules' nominal.
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement

# Nets of every new, moved or resized cell, and those whose pins the
# clock delay cells changed, lose their wires
set touched [dict create]
dict for {name flag} $::clock_touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
filler_placement $fill_cells
global_connect
detailed_route -output_drc $report_dir/9_eco_drc.rpt -or_seed $route_seed -verbose 1
puts $report "rerouted [dict size $touched] nets"

extract_for_timing $flow_dir/9_eco.spef
puts $report [format "after: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

close $report

finish_stage 9_eco {
  check_placement -verbose -report_file_name $report_dir/9_eco_placement.rpt
  check_supply_pins
  check_antennas -report_file $report_dir/9_eco_antenna.rpt
}
