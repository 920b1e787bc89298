source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
read_layout_modes $flow_dir/4_cts.odb $repair_modes
set_dont_use $dont_use_cells
set_flow_layers
memory_hold_margin $repair_modes
estimate_parasitics -placement

# SCAN ENABLE DELAY
# In scan_shift the enable comes from the pad at 0 ns into every scan
# flop, whose clock arrives 2 to 3.5 ns after the pad edge. One chain of
# delay cells behind the pad gives the whole enable tree its hold, where
# hold repair would put cells on thousands of its nets. The falling-edge
# flops take the enable half a period later, so their setup would pay for
# the chain: they keep a branch of their own from the pad.
set block [ord::get_db_block]
set scan_pad [pad_of_port $block scan_en]
set scan_root [[$scan_pad findITerm p2c] getNet]
lassign [scan_enable_tree] enable_cells enable_ends
proc is_falling {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $inverted
}
set falling_ends [lmap iterm $enable_ends {
  if {![is_falling [$iterm getInst]]} continue
  set iterm
}]
lassign [$scan_pad getLocation] pad_x pad_y
set core [$block getCoreArea]
set branch_y [expr {int([$core yMax] - 8 * $row_height * [$block getDefUnits])}]
proc enable_buffer {master name x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}
set groups [expr {([llength $falling_ends] + $max_fanout - 1) / $max_fanout}]
set sorted [lsort -integer -command {apply {{a b} {
  expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
}}} $falling_ends]
set group_inputs {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $sorted [expr {$group * [llength $sorted] / $groups}] [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
  lassign [[[lindex $members 0] getInst] getLocation] x y
  lappend group_inputs [enable_buffer $scan_enable_leaf_buffer scan_en_fall_$group $x $y $members]
}

# Tree buffers left without loads go
set removed 1
while {$removed} {
  set removed 0
  foreach name [lmap inst [lindex [scan_enable_tree] 0] {$inst getName}] {
    set inst [$block findInst $name]
    set output [[$inst getFirstOutput] getNet]
    set loads [lmap iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set iterm
    }]
    if {[llength $loads] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}
set delayed [lmap iterm [$scan_root getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set iterm
}]
[enable_buffer $scan_enable_trunk_buffer scan_en_fall $pad_x $branch_y $group_inputs] connect $scan_root

# Delay cells ahead of the rest, until the enable's worst hold meets the
# margin in every mode and corner
estimate_parasitics -placement
set chain 0
while {$chain < 16} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] 0]
  set slack [sta::time_sta_ui [$path slack]]
  if {$slack >= $hold_margin} {
    break
  }
  set delayed [list [enable_buffer $hold_buffer_cell scan_en_delay_$chain $pad_x $branch_y $delayed]]
  [lindex $delayed 0] connect $scan_root
  incr chain
  estimate_parasitics -placement
}
puts [format "scan enable: %d falling-edge ends on a branch of their own, %d delay cells, hold slack %.3f ns" \
  [llength $falling_ends] $chain $slack]

# REPAIR
# Every mode at both corners: the port budgets count from the pins
# through the trees, and scan_shift times the scan pins and the shift
# paths between trees.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
detailed_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/5_post_cts_slack.rpt
report_worst_slack -min -digits 3 >> $report_dir/5_post_cts_slack.rpt
report_tns -digits 3 >> $report_dir/5_post_cts_slack.rpt
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 > $report_dir/5_post_cts_setup.rpt
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 > $report_dir/5_post_cts_hold.rpt
report_size $report_dir/5_post_cts_size.rpt

# CHECKS
finish_stage 5_post_cts {
  check_placement -verbose -report_file_name $report_dir/5_post_cts_placement.rpt
  check_macros
  check_supply_pins
}
