source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
file mkdir $report_dir

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog $netlist_file
link_design $design_top
read_constraints [dict get $mode_sdcs $flow_mode]
set_dont_use $dont_use_cells
check_unconstrained $report_dir/1_floorplan_unconstrained.rpt

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them below.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_swap_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_swap_map [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {sqrt(($cell_area + $macro_area) / ($core_utilisation / 100.0))}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
set pad_ring_depth [expr {$seal_ring_space + $bond_pad_size + $pad_length + $ring_space}]

# A core that would push the die past its limit takes the largest that
# fits, and the utilisation at sizing rises above the target by that much.
set core_limit [expr {$die_side_limit - 2 * $pad_ring_depth}]
if {max($core_width, $core_height) > $core_limit} {
  set core_width [expr {floor($core_limit / $site_width) * $site_width}]
  set core_height [expr {floor($core_limit / $row_height) * $row_height}]
}
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $pad_ring_depth)}]
set core_x [expr {floor(($die_side - $core_width) / 2 / $track_pitch_x) * $track_pitch_x}]
set core_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]
puts [format "cell area %.0f um2, memories %.0f um2, core %.2f x %.2f um, die %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_side]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 take the cells' own grid, not the technology's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PADS, MEMORIES, SCAN FLOPS
source flow/pad_ring.tcl
source flow/macros.tcl
source flow/scan_swap.tcl

# CHECKS
report_size $report_dir/1_floorplan_size.rpt
finish_stage 1_floorplan {
  check_macros
}
