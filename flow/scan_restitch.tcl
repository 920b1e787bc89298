# CHAINS BY CLOCK TREE
# A shift link between two clock trees (the core tree, a gated tree, a MAC
# or SPI leaf group) misses hold at the fast corner about one time in
# three, since the early and late arrivals of the two branches part at the
# trunk, and the scan flop's SCD hold time with the hold uncertainty
# exceeds its clock-to-output. A link inside one tree almost never misses,
# whatever the order of its leaves. Once the trees are built, the flops of
# each run of one source and edge are put in order again: through the
# core's tap squares in turn, and in each square through the flops of one
# tree member after the other, each member by nearest neighbour from where
# the chain stands, the nearest member first.
# The first and last flop of each run stay where they are, so the scan
# inputs, lockup latches and scan outputs keep their places, and the
# stages of a synchroniser move as one, first stage ahead.
set block [ord::get_db_block]
set stitch_report $report_dir/scan_chains.rpt

# Chains as the stitch left them, from its report
set channel [open $stitch_report]
set report_lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set runs {}
set run {}
set run_key ""
foreach line $report_lines {
  if {[regexp {^  (\S+) (\S+) (rising|falling)$} $line -> name source edge]} {
    if {"$source $edge" ne $run_key && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    set run_key "$source $edge"
    lappend run $name
  } elseif {[llength $run] > 0} {
    lappend runs $run
    set run {}
    set run_key ""
  }
}

# Units: one flop, or the stages of one synchroniser in order
proc restitch_units {names} {
  set units {}
  set owners [dict create]
  foreach name $names {
    if {[regexp {^(.*)[./]sync_q([0-9]+)(\$.*)?$} [string map {\\ ""} $name] -> owner stage]} {
      if {![dict exists $owners $owner]} {
        dict set owners $owner [llength $units]
        lappend units [list $name]
      } else {
        set index [dict get $owners $owner]
        lset units $index [concat [lindex $units $index] [list $name]]
      }
    } else {
      lappend units [list $name]
    }
  }
  return $units
}

proc unit_place {unit} {
  set x 0.0
  set y 0.0
  foreach name $unit {
    lassign [centre_of [$::block findInst $name]] unit_x unit_y
    set x [expr {$x + $unit_x / [llength $unit]}]
    set y [expr {$y + $unit_y / [llength $unit]}]
  }
  return [list $x $y]
}

# Tap square of a point, as the tree builder cut the core
proc tap_square {x y} {
  set columns $::clock_tap_columns
  set column [expr {int(($x - $::core_x0) / (($::core_x1 - $::core_x0) / $columns))}]
  set row [expr {int(($y - $::core_y0) / (($::core_y1 - $::core_y0) / $columns))}]
  return [list [expr {max(0, min($columns - 1, $column))}] [expr {max(0, min($columns - 1, $row))}]]
}

# Nearest unit to a point, as {index distance}
proc nearest_unit {units x y} {
  set best 0
  set best_distance ""
  set index 0
  foreach unit $units {
    lassign [dict get $::unit_xy $unit] unit_x unit_y
    set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Nearest next from a point, over one member's units; returns the order
# and the point where it ends
proc walk_member {units x y} {
  set order {}
  while {[llength $units] > 0} {
    set best [lindex [nearest_unit $units $x $y] 0]
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign [dict get $::unit_xy $unit] x y
  }
  return [list $order $x $y]
}

proc link_figures {names} {
  set crossings 0
  set length 0.0
  for {set index 1} {$index < [llength $names]} {incr index} {
    set launch [lindex $names [expr {$index - 1}]]
    set capture [lindex $names $index]
    if {[dict get $::member_of_flop $capture] ne [dict get $::member_of_flop $launch]} {
      incr crossings
    }
    lassign [centre_of [$::block findInst $launch]] x0 y0
    lassign [centre_of [$::block findInst $capture]] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $crossings $length]
}

# Tree member of each flop: its core or gated tap, MAC or SPI leaf group,
# or synchroniser leaf
set member_nets [dict create]
dict for {family nets} [clock_families] {
  foreach net $nets {
    dict set member_nets $net $net
  }
}
set member_of_flop [dict create]
foreach run $runs {
  foreach name $run {
    dict set member_of_flop $name [member_of [[$block findInst $name] findITerm CLK] $member_nets]
  }
}

# ORDER
set unit_xy [dict create]
set new_runs [dict create]
set before {0 0.0}
set after {0 0.0}
foreach run $runs {
  lassign [link_figures $run] crossings length
  set before [list [expr {[lindex $before 0] + $crossings}] [expr {[lindex $before 1] + $length}]]
  if {[llength $run] < 4} {
    set after [list [expr {[lindex $after 0] + $crossings}] [expr {[lindex $after 1] + $length}]]
    continue
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  if {[regexp {sync_q[0-9]} $first] || [regexp {sync_q[0-9]} $last]} {
    set units [restitch_units $run]
    set first_unit [lindex $units 0]
    set last_unit [lindex $units end]
    set units [lrange $units 1 end-1]
  } else {
    set first_unit [list $first]
    set last_unit [list $last]
    set units [restitch_units [lrange $run 1 end-1]]
  }

  # Units by square, the rows of squares walked back and forth
  set squares_members [dict create]
  foreach unit $units {
    dict set unit_xy $unit [unit_place $unit]
    lassign [tap_square {*}[dict get $unit_xy $unit]] column row
    set key [list $row [expr {$row % 2 ? -$column : $column}]]
    dict lappend squares_members $key [list [dict get $member_of_flop [lindex $unit 0]] $unit]
  }
  lassign [unit_place $first_unit] x y
  set order [list $first_unit]
  foreach square [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $squares_members]]] {
    set groups [dict create]
    foreach entry [dict get $squares_members $square] {
      dict lappend groups [lindex $entry 0] [lindex $entry 1]
    }
    while {[dict size $groups] > 0} {
      set nearest ""
      set nearest_distance ""
      dict for {member members} $groups {
        set distance [lindex [nearest_unit $members $x $y] 1]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $member
          set nearest_distance $distance
        }
      }
      lassign [walk_member [dict get $groups $nearest] $x $y] walked x y
      lappend order {*}$walked
      dict unset groups $nearest
    }
  }
  lappend order $last_unit
  set names [concat {*}$order]
  if {[llength $names] != [llength $run] || [lsort $names] ne [lsort $run]} {
    error "restitch of the run from $first lost flops"
  }
  lassign [link_figures $names] crossings length
  set after [list [expr {[lindex $after 0] + $crossings}] [expr {[lindex $after 1] + $length}]]
  dict set new_runs $first $names
}

# RECONNECT
# Each moved flop's SCD goes straight onto the Q net of the flop before
# it; buffers that repair had put on the old links and that drive nothing
# now go.
set touched {}
dict for {first names} $new_runs {
  set previous [$block findInst $first]
  foreach name [lrange $names 1 end] {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    set old_net [$scan_data getNet]
    set new_net [[$previous findITerm Q] getNet]
    if {$old_net ne $new_net} {
      $scan_data disconnect
      $scan_data connect $new_net
      lappend touched $old_net
    }
    set previous $inst
  }
}
set removed 0
while {[llength $touched] > 0} {
  set next {}
  foreach net [lsort -unique $touched] {
    if {[llength [loads_of $net]] > 0 || [$net isSpecial]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set touched $next
}

# The report again, each run in its new order
set channel [open $stitch_report w]
set skip 0
foreach line $report_lines {
  if {[regexp {^  (\S+) (\S+) (rising|falling)$} $line -> name source edge]} {
    if {[dict exists $new_runs $name]} {
      foreach moved [dict get $new_runs $name] {
        puts $channel "  $moved $source $edge"
      }
      set skip [expr {[llength [dict get $new_runs $name]] - 1}]
      continue
    }
    if {$skip > 0} {
      incr skip -1
      continue
    }
  }
  puts $channel $line
}
close $channel
puts [format "scan restitch: %d links between tree members before, %d after; %.0f um of links before, %.0f after; %d buffers removed" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] $removed]
