source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
read_layout $flow_dir/2_pdn.odb
read_constraints [dict get $mode_sdcs $flow_mode]
set_dont_use $dont_use_cells

# The mode holds scan_en low; placement leaves it free, so that repairs
# see the scan paths and buffer the enable.
unset_case_analysis [get_ports scan_en]
set_flow_layers

# FIRST PLACEMENT
# By wire length alone, to give the chains their order.
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $place_density -random_seed $place_seed
source flow/scan_enable.tcl
estimate_parasitics -placement
repair_design
unset_dont_touch [get_cells $scan_enable_cells]
detailed_placement
improve_placement -random_seed $place_seed
global_connect

# CHECKS
report_size $report_dir/3_place_size.rpt
finish_stage 3_place {
  check_placement -verbose -report_file_name $report_dir/3_place_placement.rpt
  check_macros
  check_supply_pins
  check_scan_enable_tree $max_fanout
}
