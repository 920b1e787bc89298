source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
read_layout $flow_dir/1_floorplan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring takes the supply from the VDD and VSS pads alone. Rails join
# TopMetal1 through via stacks. Metal5 runs parallel to the rails, and a
# Metal5 strap over the cells blocks the stacks of the rails near it, so
# Metal5 straps stand only over the memories.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $core_ring_width -spacings $core_ring_spacing -core_offsets $core_ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset [expr {$top1_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
  -offset [expr {$top2_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MEMORY GRID
# Their supply pins stand upright on Metal4 along the pin edge; Metal5
# straps cross them and reach the TopMetal1 straps above.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid memory_grid -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
  -offset [expr {$sram_metal5_pitch / 4}]
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

pdngen -failed_via_report $report_dir/2_pdn_failed_vias.rpt

# CHECKS
finish_stage 2_pdn {
  check_supply_pins
  foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/2_pdn_$net.rpt
  }
  check_macros
}
