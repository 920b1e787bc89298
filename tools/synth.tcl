# Words: SOCKETS, output folder, constraints file, RTL files (package first).
lassign $argv sockets out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set top meerkat_toe
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out_dir

# LIBRARIES, SLOW CORNER
# Standard cells first, since they set the units; the memories last.
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef
flow_source $platform_dir/setRC.tcl

# CELLS
# Pads, clock gates and delay cells come only from the RTL or the layout's
# hold repair; the drive-2 reset flop has no layout-clean scan twin.
set_dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its own cell and polarity, so that the
# netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top -parameter SOCKETS=$sockets {*}$rtl_files
link_design

# Instantiated clock cells stay as written, also where an enable is constant.
set clock_cells [get_cells -hierarchical -filter {ref_name =~ sg13g2_*lgcp_1 || ref_name =~ sg13g2_mux2_* || ref_name =~ sg13g2_or2_*}]
set_dont_touch $clock_cells
puts "clock cells held: [llength $clock_cells]"

read_sdc $sdc_file

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 2000 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
