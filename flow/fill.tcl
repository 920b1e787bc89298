source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
read_layout $flow_dir/6_groute.odb

# FILL CELLS
# Plain fill only: the kit's decap cells break M1.b next to some cells.
filler_placement $fill_cells
global_connect

finish_stage 7_fill {
  check_placement -verbose -report_file_name $report_dir/7_fill_placement.rpt
  check_supply_pins
}
