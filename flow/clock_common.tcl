# CORE AND TREE CELLS
proc clock_setup {} {
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set ::dbu [$::block getDefUnits]
  set core [$::block getCoreArea]
  set ::core_x0 [expr {[$core xMin] / double($::dbu)}]
  set ::core_y0 [expr {[$core yMin] / double($::dbu)}]
  set ::core_x1 [expr {[$core xMax] / double($::dbu)}]
  set ::core_y1 [expr {[$core yMax] / double($::dbu)}]
  set ::tree_cells {}
  set ::clock_touched [dict create]
  set ::delay_count 0
  foreach inst [$::block getInsts] {
    if {[regexp {^clk_delay_(\d+)$} [$inst getName] -> index]} {
      set ::delay_count [expr {max($::delay_count, $index)}]
    }
  }
}

# Places are in microns, snapped to the sites and rows; the legaliser
# moves a cell that lands on a memory to the nearest free site.
proc put_cell {inst x y} {
  set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
  set x [expr {max($::core_x0, min($::core_x1 - $width, $x - $width / 2))}]
  set y [expr {max($::core_y0, min($::core_y1 - $::row_height, $y))}]
  set x [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width) * $::site_width}]
  set y [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height) * $::row_height}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc clock_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  put_cell $inst $x $y
  lappend ::tree_cells $name
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A buffer at (x, y) that drives the given loads; returns its input. Its
# net takes the buffer's name and _out, since a netlist can't give a net
# and an instance one name.
proc buffer_loads {master name x y loads {type CLOCK}} {
  set inst [clock_cell $master $name $x $y]
  set net [clock_net ${name}_out]
  $net setSigType $type
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      dict set ::clock_touched [[$iterm getNet] getName] 1
    }
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  dict set ::clock_touched ${name}_out 1
  return [$inst findITerm A]
}

# Two halves of the loads, cut across the longer side of their spread
proc split_in_two {loads} {
  set points [lmap iterm $loads {list {*}[centre_of [$iterm getInst]] $iterm}]
  if {[llength $points] < 2} {
    return [list $loads {}]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {[llength $sorted] / 2}]
  return [list [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 2}] \
               [lmap point [lrange $sorted $cut end] {lindex $point 2}]]
}

# A tree of buffers under a net, built from the sinks up: the loads are
# halved across their longer side until each group fits one buffer, eight
# loads within the leaf span, and the buffer stands at the group's middle;
# the buffers are grouped the same way until the net itself can drive
# them. Every sink sees the same depth. The span, for clock trees alone,
# keeps the clock edge at the flops under 150 ps at the typical corner.
proc too_big {group leaves} {
  if {[llength $group] > $::clock_cluster_size} {
    return 1
  }
  if {!$leaves || [llength $group] < 2} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm $group {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span > $::clock_leaf_span}]
}

proc bisection_tree {net prefix cell {type CLOCK}} {
  set loads [loads_of $net]
  set level 0
  set spans [expr {$type eq "CLOCK"}]
  while {[llength $loads] > $::clock_cluster_size || ($spans && $level == 0 && ([too_big $loads 1] || [far_from_driver $net $loads]))} {
    set leaves [expr {$spans && $level == 0}]
    set groups [list $loads]
    while {[lsearch -exact [lmap group $groups {too_big $group $leaves}] 1] >= 0} {
      set split {}
      foreach group $groups {
        if {[too_big $group $leaves]} {
          lappend split {*}[split_in_two $group]
        } else {
          lappend split $group
        }
      }
      set groups $split
    }
    set inputs {}
    set index 0
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [centre_of [$iterm getInst]] load_x load_y
        set x [expr {$x + $load_x / [llength $group]}]
        set y [expr {$y + $load_y / [llength $group]}]
      }
      lappend inputs [buffer_loads $cell ${prefix}_${level}_[incr index] $x $y $group $type]
    }
    set loads $inputs
    incr level
  }
  foreach iterm $loads {
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  return $level
}

# A few sinks that lie together but far from the buffer that drives them
# (a gated tap whose flops sit away from its place in the H-tree) get a
# leaf of their own beside them, rather than a long wire that slows
# their edge (210 ps at the typical corner on route_scaled).
proc far_from_driver {net loads} {
  set driver [driver_of $net]
  if {$driver eq "" || $driver eq "NULL" || [llength $loads] == 0} {
    return 0
  }
  lassign [centre_of [$driver getInst]] driver_x driver_y
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [centre_of [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  return [expr {abs($x - $driver_x) + abs($y - $driver_y) > $::clock_leaf_span}]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Flop that launches into a lockup latch, back through the buffers that
# repair put on the chain
proc launching_flop {latch} {
  set source $latch
  set pin D
  while {1} {
    set driver [driver_of [[$source findITerm $pin] getNet]]
    if {$driver eq ""} {
      return $source
    }
    set source [$driver getInst]
    if {[is_register $source] || [$source findITerm A] eq "NULL"} {
      return $source
    }
    set pin A
  }
}

# FAMILIES OF TREES
# Trees that must land together, each member by its head net: the core
# taps and the taps of the gated trees, whose sinks spread over the whole
# core; the MAC
# trees' leaf groups and the falling-edge leaves of the mux
# synchronisers; the SPI leaf groups.
proc clock_families {} {
  set core {}
  set mac {}
  set spi {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [[$output getNet] getName]
    if {[regexp {^clk_(g\d+_)?tap_\d+_\d+$} $name]} {
      lappend core $net
    } elseif {[regexp {^clk_mac_(tx|rx)_(near|group_\d+)$} $name]} {
      lappend mac $net
    } elseif {[regexp {^clk_spi_\d+_(near|group_\d+)$} $name]} {
      lappend spi $net
    }
  }
  foreach mux {u_clocks.u_tm_mii_txclk u_clocks.u_tm_mii_rxclk u_clocks.u_tm_rmii_refclk} {
    foreach iterm [loads_of [[[$::block findInst $mux] findITerm X] getNet]] {
      if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend mac [[[[$iterm getInst] findITerm Y] getNet] getName]
      }
    }
  }
  return [dict create clk_sys $core mac $mac spi $spi]
}

# SINK TIMING
# Sinks are timed on their active edge, from the pad edge.
proc active_edge {pin} {
  set lib_port [$pin liberty_port]
  set cell [[$lib_port cell] liberty_cell]
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "setup" && [[$arc_set from] name] eq [$lib_port name]} {
      return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
    }
  }
  return rise
}

# Late arrival at a pin on the given edge, counted from the pad edge, in
# the scene that balance_scene names where several are loaded
proc late_arrival {pin edge} {
  set scene {}
  if {[info exists ::balance_scene]} {
    set scene [list -scene $::balance_scene]
  }
  sta::redirect_string_begin
  report_arrival {*}$scene -digits 4 $pin
  set text [sta::redirect_string_end]
  set latest ""
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock source early_rise late_rise early_fall late_fall]} {
      continue
    }
    set late [expr {$edge eq "rise" ? $late_rise : $late_fall}]
    if {$late eq "---"} {
      continue
    }
    set waveform [[sta::find_clock $clock] waveform]
    set late [expr {$late - [sta::time_sta_ui [lindex $waveform [expr {$source eq "^" ? 0 : 1}]]]}]
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  return $latest
}

# Member net of a sink: the first member net on the way back to the pad
proc member_of {iterm members} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $members [$net getName]]} {
      return [$net getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Latest sinks of each member, as {late pin} pairs, the latest first.
# Only the few latest of each are timed again after a round, since a
# delay at the head of a member moves all of its sinks alike.
proc latest_by_member {members pins} {
  set result [dict create]
  foreach pin $pins {
    set member [member_of [sta::sta_to_db_pin $pin] $members]
    if {$member eq ""} {
      continue
    }
    set late [late_arrival $pin [active_edge $pin]]
    if {$late ne ""} {
      dict lappend result $member [list $late $pin]
    }
  }
  dict for {member entries} $result {
    dict set result $member [lrange [lsort -real -decreasing -index 0 $entries] 0 4]
  }
  return $result
}

# DELAY CELLS
# A delay cell goes in just ahead of the buffer that drives a member's
# sinks, so that it drives that one buffer alone and its delay stays
# near what its table says; the chain grows from the buffer back. Taking
# one out takes the one next to the buffer.
set delay_guess [dict create sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.20 \
  sg13g2_buf_4 0.13 sg13g2_buf_2 0.10 sg13g2_buf_1 0.12]

# The buffer that drives a member's sinks: the head net's driver, or the
# one buffer that the head net drives, behind a gate or an inverter
proc member_buffer {net_name} {
  set net [$::block findNet $net_name]
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

proc delay_member {net_name cell members} {
  set buffer [member_buffer $net_name]
  if {$buffer eq ""} {
    return $members
  }
  set input [$buffer findITerm A]
  set ahead [$input getNet]
  lassign [centre_of $buffer] x y
  set name clk_delay_[incr ::delay_count]
  dict set ::clock_touched [$ahead getName] 1
  [buffer_loads $cell $name $x $y [list $input]] connect $ahead
  return $members
}

proc undelay_member {net_name} {
  set buffer [member_buffer $net_name]
  if {$buffer eq ""} {
    return ""
  }
  set input [$buffer findITerm A]
  set driver [driver_of [$input getNet]]
  if {$driver eq "" || ![string match clk_delay_* [[$driver getInst] getName]]} {
    return ""
  }
  set inst [$driver getInst]
  set ahead [[$inst findITerm A] getNet]
  set between [$input getNet]
  dict set ::clock_touched [$ahead getName] 1
  $input disconnect
  $input connect $ahead
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $between
  return $net_name
}

proc has_delay {net_name} {
  set buffer [member_buffer $net_name]
  if {$buffer eq ""} {
    return 0
  }
  set driver [driver_of [[$buffer findITerm A] getNet]]
  return [expr {$driver ne "" && [string match clk_delay_* [[$driver getInst] getName]]}]
}

# BALANCE
# Each family is evened out to its latest member, by delay cells at the
# heads of the early ones, short of the aim by the delay that the
# member's cells were seen to give (half of it before they were seen,
# since a delay cell's delay grows fast with its load), so that a round
# seldom overshoots. A member that gave a cell back takes no more, which
# ends the rounds. With removal allowed, the aim
# is the latest member that has no delay cells, and a later one gives its
# nearest cell back. The timer is brought up to date by the given command
# after each round.
proc balance {family net_names cells allow_removal update {rounds 8}} {
  set members [dict create]
  foreach name $net_names {
    dict set members $name $name
  }
  set pins [all_registers -clock_pins]
  set target ""
  set report [open $::report_dir/clock_balance_$family.rpt a]
  set inserted [dict create]
  set ratio [dict create]
  set frozen [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $update
    set latest [latest_by_member $members $pins]
    set pins {}
    dict for {member entries} $latest {
      lappend pins {*}[lmap entry $entries {lindex $entry 1}]
    }

    # Each member learns what its own cells give against the table's
    # guess, since a cell's delay follows the load that it drives.
    dict for {member entry} $inserted {
      lassign $entry before guess
      if {[dict exists $latest $member]} {
        set gained [expr {[lindex [dict get $latest $member] 0 0] - $before}]
        dict set ratio $member [expr {max(0.3, min(3.0, $gained / $guess))}]
      }
    }
    if {$target eq ""} {
      set natural {}
      dict for {member entries} $latest {
        if {!$allow_removal || ![has_delay $member]} {
          lappend natural [lindex $entries 0 0]
        }
      }
      if {[llength $natural] == 0} {
        set natural [lmap entries [dict values $latest] {lindex $entries 0 0}]
      }
      set target [tcl::mathfunc::max {*}$natural]
      puts $report "$family, aim [format %.3f $target] ns"
      dict for {member entries} [lsort -stride 2 $latest] {
        puts $report [format "%-40s %8.3f  %s" $member [lindex $entries 0 0] [get_full_name [lindex $entries 0 1]]]
      }
    }

    # Cells ahead of each early member, short of the aim; a late one
    # gives one back
    set inserted [dict create]
    set changed 0
    dict for {member entries} $latest {
      set before [lindex $entries 0 0]
      set short [expr {$target - $before}]
      if {$allow_removal && $short < -2 * $::clock_balance_tolerance} {
        if {[undelay_member $member] ne ""} {
          dict set frozen $member 1
          incr changed
          continue
        }
      }
      if {[dict exists $frozen $member]} {
        continue
      }
      set scale 1.0
      set caution 2.0
      if {[dict exists $ratio $member]} {
        set scale [dict get $ratio $member]
        set caution 1.25
      }
      set guess 0.0
      set member_cells $cells
      if {[regexp {^clk_g\d+_tap_} $member]} {
        set member_cells $::clock_even_cells
      }
      foreach cell $member_cells {
        set delay [expr {$scale * [dict get $::delay_guess $cell]}]
        while {$caution * $delay <= $short - $::clock_balance_tolerance / 2} {
          set members [delay_member $member $cell $members]
          set short [expr {$short - $delay}]
          set guess [expr {$guess + $delay}]
          incr changed
        }
      }
      if {$guess > 0} {
        dict set inserted $member [list $before [expr {$guess / $scale}]]
        dict set ratio $member $scale
      }
    }
    set lates [lmap entries [dict values $latest] {lindex $entries 0 0}]
    set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    puts $report [format "round %d: aim %.3f ns, %d members, latest %.3f ns, spread %.3f ns, %d cells changed" \
      $round $target [dict size $latest] [tcl::mathfunc::max {*}$lates] $spread $changed]
    puts [format "%s round %d: aim %.3f ns, spread %.3f ns, %d cells changed" $family $round $target $spread $changed]
    if {$changed == 0} {
      break
    }
  }
  dict for {member entries} $latest {
    if {abs([lindex $entries 0 0] - $target) > $::clock_balance_tolerance} {
      puts $report [format "left at %.3f ns: %s%s" [lindex $entries 0 0] $member [expr {[dict exists $frozen $member] ? ", gave a cell back" : ""}]]
    }
  }
  close $report
  return [tcl::mathfunc::max {*}$lates]
}

# SCAN BRANCH
# A MAC or SPI sink in scan_shift lands where it lands in its own mode,
# less the way from its pad to the test mux, plus the branch to A1. Each
# arm of the branch is set so that its trees land on the core latency.
proc balance_branch {arm mux latency core_latency cells allow_removal update {rounds 4}} {
  set a0 [late_arrival [get_pins $mux/A0] rise]
  set target [expr {$core_latency - ($latency - $a0)}]
  set net_name [[[[$::block findInst $arm] findITerm X] getNet] getName]
  set report [open $::report_dir/clock_balance_branch.rpt a]
  for {set step 0} {$step < $rounds} {incr step} {
    uplevel #0 $update
    set a1 [late_arrival [get_pins $mux/A1] rise]
    set short [expr {$target - $a1}]
    puts $report [format "%s: A1 at %.3f ns, aim %.3f ns" $arm $a1 $target]
    if {$allow_removal && $short < -2 * $::clock_balance_tolerance && [undelay_member $net_name] ne ""} {
      continue
    }
    set added 0
    foreach cell $cells {
      while {[dict get $::delay_guess $cell] <= $short - $::clock_balance_tolerance / 2} {
        delay_member $net_name $cell [dict create $net_name $net_name]
        set short [expr {$short - [dict get $::delay_guess $cell]}]
        incr added
      }
    }
    if {$added == 0} {
      break
    }
  }
  close $report
}
