source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
read_layout $flow_dir/3_place.odb
set_flow_layers

# TRIAL GLOBAL ROUTE
# Only to find crowded channel mouths and pad corridors; the routing stage
# routes afresh.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.part
file rename -force $report_dir/3_place_congestion.part $report_dir/3_place_congestion.rpt
