# ANTENNAS
# Diodes where the global routes break the technology's ratios, with a
# margin below them, then the touched nets again. The router cures what
# the detailed wires still break at its end.
global_route -start_incremental
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion_antennas.rpt
global_connect
puts "antenna diodes: $diodes"
check_antennas -report_file $report_dir/6_groute_antenna.rpt
