source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
read_layout_modes $flow_dir/9_eco.odb $repair_modes

# DATABASE, DEF AND NETLIST
# Written ahead of the extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/meerkat_toe.v

# PARASITICS
# The kit's extraction rules; sign-off extracts again, at each corner.
extract_for_timing $flow_dir/meerkat_toe.spef

# TIMING OF EVERY MODE
report_worst_slack -max -digits 3 > $report_dir/final_slack.rpt
report_worst_slack -min -digits 3 >> $report_dir/final_slack.rpt
report_tns -digits 3 >> $report_dir/final_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $report_dir/final_hold.rpt
report_size $report_dir/final_size.rpt
