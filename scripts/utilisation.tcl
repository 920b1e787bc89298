source flow/settings.tcl
set layout_def $::env(CHECK_DEF)
set report_file $::env(CHECK_REPORT)
set target_pct 64.0
set core_limit_mm2 7.0

if {![file exists $layout_def]} {
  error "no layout $layout_def"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREAS
# Standard cells, taps and memories over the core; fill and decap cells
# are left out, as are the pads outside the core.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "the layout has no core"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# REPORT
# The core was sized to the target from the cells at the floorplan, and the
# tree and repairs only add cells, so a figure under it means a core larger
# than the specification's sizing.
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set core_mm2 [expr {$core_area / 1e6}]
set failures {}
if {$utilisation < $target_pct} {
  lappend failures [format "utilisation %.2f%% is under %.0f%%" $utilisation $target_pct]
}
if {$core_mm2 > $core_limit_mm2} {
  lappend failures [format "core %.3f mm2 is over %.1f mm2" $core_mm2 $core_limit_mm2]
}
set result [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set channel [open $report_file w]
puts $channel "core utilisation"
puts $channel "layout        $layout_def"
puts $channel [format "core          %.2f x %.2f um, %.3f mm2 (limit %.1f mm2)" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_mm2 $core_limit_mm2]
puts $channel [format "die           %.2f x %.2f um, %.3f mm2" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {$die_area / 1e6}]]
puts $channel [format "cells         %.1f um2" $cell_area]
puts $channel [format "memories      %.1f um2" $macro_area]
puts $channel [format "utilisation   %.2f%% (target %.0f%%)" $utilisation $target_pct]
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel "$result utilisation [format %.2f $utilisation]% core [format %.3f $core_mm2] mm2"
close $channel
puts "$result utilisation [format %.2f $utilisation]% core [format %.3f $core_mm2] mm2"
if {$result ne "PASS"} {
  exit 1
}
