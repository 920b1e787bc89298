source flow/settings.tcl
set layout_def $::env(CHECK_DEF)
set report_file $::env(CHECK_REPORT)
set limit_pct 2.0
set hold_names {hold*}                 ;# buffers that hold repair adds
set hold_masters {sg13g2_dlygate*}     ;# delay cells, whoever placed them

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

# CELL AREA
# Standard cells only: fill, decap and tap cells, pads and memories stay out.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ni {CORE CORE_ANTENNACELL} || [string match sg13g2_decap_* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set is_hold 0
  foreach pattern $hold_names {
    if {[string match $pattern [$inst getName]]} {
      set is_hold 1
    }
  }
  foreach pattern $hold_masters {
    if {[string match $pattern $name]} {
      set is_hold 1
    }
  }
  if {$is_hold} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_by_master $name
  }
}
if {$cell_count == 0} {
  error "the layout has no standard cells"
}

# REPORT
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set result [expr {$hold_pct <= $limit_pct ? "PASS" : "FAIL"}]
set channel [open $report_file w]
puts $channel "hold buffers"
puts $channel "layout        $layout_def"
puts $channel "counted as    instances named [join $hold_names {, }] and cells [join $hold_masters {, }]"
puts $channel [format "cells         %d, %.1f um2" $cell_count $cell_area]
puts $channel [format "hold cells    %d, %.1f um2" $hold_count $hold_area]
dict for {name count} $hold_by_master {
  puts $channel [format "  %-24s %d" $name $count]
}
puts $channel [format "hold share    %.3f%% (limit %.1f%%)" $hold_pct $limit_pct]
puts $channel "$result hold_buffers [format %.3f $hold_pct]%"
close $channel
puts "$result hold_buffers [format %.3f $hold_pct]%"
if {$result ne "PASS"} {
  exit 1
}
