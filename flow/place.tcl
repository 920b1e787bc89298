source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
read_layout $flow_dir/2_pdn.odb
read_constraints [dict get $mode_sdcs $flow_mode]
set_dont_use $dont_use_cells

# The mode holds scan_en low; placement leaves it free, so that repairs
# see the scan paths and buffer the enable.
unset_case_analysis [get_ports scan_en]
set_flow_layers

# FIRST PLACEMENT
# By wire length alone, to give the chains their order.
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# MEMORY READ REGISTERS AT THEIR PINS
# A memory's clock-to-output leaves its read register about half a ns of
# wire at the slow corner, and timed placement with ideal clocks left up
# to a mm there. Each register that takes a memory output straight on D
# stands in the rows just outside the halo, under its pin, and stays put
# through the timed placement; the rows nearest the memory come first.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set read_registers {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set box [$memory getBBox]
  set below [expr {[$memory getOrient] eq "R0"}]
  set wanted {}
  foreach output [$memory getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found pin_x
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        lappend wanted [list $pin_x [$iterm getInst]]
      }
    }
  }
  set row_ends {}
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
    set level 0
    while {$level < [llength $row_ends] && [lindex $row_ends $level] > $x} {
      incr level
    }
    if {$level == [llength $row_ends]} {
      lappend row_ends 0
    }
    lset row_ends $level [expr {$x + $width}]
    set offset [expr {round($macro_halo * $dbu) + $level * $row}]
    if {$below} {
      set rows_up [expr {([$box yMin] - $offset - $row - [$core yMin]) / $row}]
    } else {
      set rows_up [expr {([$box yMax] + $offset - [$core yMin] + $row - 1) / $row}]
    }
    set y [expr {[$core yMin] + $rows_up * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend read_registers $inst
  }
}
puts "memory read registers at their pins: [llength $read_registers]"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $place_density -random_seed $place_seed
foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}
source flow/spares.tcl
source flow/scan_enable.tcl
estimate_parasitics -placement
repair_design
unset_dont_touch [get_cells $scan_enable_cells]
detailed_placement
improve_placement -random_seed $place_seed
global_connect

# CHECKS
report_size $report_dir/3_place_size.rpt
finish_stage 3_place {
  check_placement -verbose -report_file_name $report_dir/3_place_placement.rpt
  check_macros
  check_supply_pins
  check_scan_enable_tree $max_fanout
}
