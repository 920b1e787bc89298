# SPARE CELLS
# Groups of gates and flops on an even grid over the core, for metal-only
# fixes after tape-out. Every input of a group is tied low by the group's
# own tie cell and the outputs stay open. The cells and their nets are
# dont_touch, so that repair neither removes nor sizes them. A group whose
# grid point falls on a memory or its halo moves to the nearest free point
# of its row of the grid, and is dropped if the row has none.
set spare_masters {
  flop_0 sg13g2_sdfrbpq_1
  flop_1 sg13g2_sdfrbpq_1
  nand sg13g2_nand2_2
  nor sg13g2_nor2_2
  inv sg13g2_inv_2
  buf sg13g2_buf_4
  mux sg13g2_mux2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  xor sg13g2_xor2_1
}
set spare_rows 7
set spare_columns 7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set keep_out [expr {round(($macro_halo + 20.0) * $dbu)}]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memory_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                               [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}

proc spare_point_free {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
set spare_cells {}
set spare_report [open $report_dir/spare_cells.rpt w]
puts $spare_report "group cell master x_um y_um"
for {set row 0} {$row < $spare_rows} {incr row} {
  set y [expr {[$core yMin] + round(($row + 0.5) * $step_y)}]
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}]
    set found 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set try_x [expr {$x + $shift * $step_x / 8}]
      if {$try_x > [$core xMin] && $try_x < [$core xMax] - 40 * $dbu
          && [spare_point_free $try_x $y $memory_boxes]} {
        set x $try_x
        set found 1
        break
      }
    }
    if {!$found} {
      puts "spare group ${row}_${column}: no free point in its row, dropped"
      continue
    }

    set group ${spare_prefix}${row}_${column}
    set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm $tie_low_pin] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_cells $tie
    set offset [[$tie getMaster] getWidth]
    foreach {kind master_name} $spare_masters {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      lappend spare_cells $inst
    }
    foreach inst [lrange $spare_cells end-[llength [dict keys $spare_masters]] end] {
      lassign [$inst getLocation] inst_x inst_y
      puts $spare_report [format "%s %s %s %.2f %.2f" $group [$inst getName] [[$inst getMaster] getName] \
                            [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}]]
    }
  }
}
close $spare_report
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*_low]
puts "spare cells: [llength $spare_cells] in [llength [get_cells ${spare_prefix}*_tie]] groups"
