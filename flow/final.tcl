source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
read_layout_modes $flow_dir/9_eco.odb $repair_modes

# DATABASE, DEF AND NETLIST
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/meerkat_toe.v

# PARASITICS
# OpenROAD extracts the final DEF in a session of its own, as sign-off
# does. The router's extraction, which the ECO takes, has other via
# resistance and capacitance, and read setup 0.14 ns worse than sign-off.
extract_like_signoff $flow_dir/final.def $flow_dir/meerkat_toe.spef $flow_dir/logs/final_extract.log

# TIMING OF EVERY MODE
report_worst_slack -max -digits 3 > $report_dir/final_slack.rpt
report_worst_slack -min -digits 3 >> $report_dir/final_slack.rpt
report_tns -digits 3 >> $report_dir/final_slack.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $report_dir/final_hold.rpt
report_size $report_dir/final_size.rpt
