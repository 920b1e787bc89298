source flow/settings.tcl
source flow/common.tcl
source flow/clock_common.tcl
set_thread_count $thread_count
read_layout_modes $flow_dir/4_cts.odb $repair_modes
set_dont_use $dont_use_cells
set_flow_layers
memory_hold_margin $repair_modes
clock_setup
source flow/scan_restitch.tcl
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
  if {$slack >= $scan_enable_hold_margin} {
    break
  }
  set delayed [list [enable_buffer $hold_buffer_cell scan_en_delay_$chain $pad_x $branch_y $delayed]]
  [lindex $delayed 0] connect $scan_root
  incr chain
  estimate_parasitics -placement
}
puts [format "scan enable: %d falling-edge ends on a branch of their own, %d delay cells, hold slack %.3f ns" \
  [llength $falling_ends] $chain $slack]

# RESET TREES
# The resets reach 16,000 reset pins, and placement's repairs left them
# chains of buffers across the die, 7 ns deep, which miss recovery. Each
# reset net with over a thousand pins is taken down to its root, the last
# gate ahead of its buffers, and built again as a bisection tree; ends
# behind an odd number of inverters hang from an inverter at the root.
proc buffering_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}
set roots [dict create]
foreach inst [$block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    continue
  }
  set net [$reset_pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![buffering_cell [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr roots [$net getName]
}
set rebuilt 0
dict for {root_name pins} $roots {
  if {$pins < 1000} {
    continue
  }
  set root [$block findNet $root_name]
  set cells {}
  set ends [dict create 0 {} 1 {}]
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[buffering_cell $inst] && ![$inst isDoNotTouch]} {
        lappend cells $inst
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ $flip}]]
      } else {
        dict lappend ends $inverted $iterm
      }
    }
  }
  foreach inst $cells {
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$output ne $root} {
      odb::dbNet_destroy $output
    }
  }
  lassign [centre_of [[driver_of $root] getInst]] x y
  foreach {inverted name} {0 even 1 odd} {
    set loads [dict get $ends $inverted]
    if {[llength $loads] == 0} {
      continue
    }
    if {$inverted} {
      set inverter [clock_cell $reset_inverter reset_${rebuilt}_invert $x $y]
      set net [odb::dbNet_create $block reset_${rebuilt}_inverted]
      [$inverter findITerm A] connect $root
      [$inverter findITerm Y] connect $net
    } else {
      set net $root
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    bisection_tree $net reset_${rebuilt}_$name $reset_buffer SIGNAL
  }
  puts "reset tree $root_name: [llength $cells] chain cells taken out, [llength [dict get $ends 0]] and [llength [dict get $ends 1]] ends"
  incr rebuilt
}

# REPAIR
# Slew, load and setup in every mode at both corners: the port budgets
# count from the pins through the trees. Hold waits for the routed wires.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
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
