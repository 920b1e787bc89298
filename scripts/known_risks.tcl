source scripts/load_corner.tcl
set report_file $::env(CHECK_REPORT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc ns {value} {
  return [format %.3f $value]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bounding box of instances, as {x0 y0 x1 y1} in um
proc box_of {insts} {
  set x0 ""
  foreach inst $insts {
    lassign [centre_of $inst] x y
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {$x0 eq ""} {
    return "-"
  }
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1]) um, [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]]"
}

proc registers_matching {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[regexp {^sg13g2_s?df} [get_name [$cell liberty_cell]]]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    error "no register matches $patterns"
  }
  return $cells
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name [$pin liberty_port]] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The data part of a path, start to end: from the launching pin on, past
# the clock tree that the path also holds
proc data_insts {path_end} {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set start [get_full_name [[$path start_path] pin]]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  set insts {}
  foreach pin [lrange $pins $index end] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Cells between the launching and capturing register, and how many of
# them are buffers, inverters or delay cells
proc depth_of {insts} {
  set cells [lrange $insts 1 end-1]
  set repeaters 0
  foreach inst $cells {
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      incr repeaters
    }
  }
  return [list [llength $cells] $repeaters]
}

# Worst setup path into each end, each as {slack end_pin insts}. The
# timer frees its paths at the next search, so they are read at once.
proc worst_ends {from to} {
  set options [list -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend options -from $from
  }
  set summaries {}
  foreach end [find_timing_paths {*}$options -to $to] {
    lappend summaries [list [sta::time_sta_ui [$end slack]] [plain [get_full_name [$end pin]]] [data_insts $end]]
  }
  return $summaries
}

proc worst_of {summaries} {
  set worst ""
  foreach summary $summaries {
    if {$worst eq "" || [lindex $summary 0] < [lindex $worst 0]} {
      set worst $summary
    }
  }
  return $worst
}

set lines {}
lappend lines "known risks, mode $check_mode, corner $check_corner"
lappend lines "layout      $layout_def"
lappend lines "parasitics  $parasitics"
lappend lines ""

# MATCH TO WRITE ADDRESS
# Each stage of the match pipeline and the two address registers behind
# it, by the registers that end the stage
set match u_core.u_rx_parser.u_match
set stages [list \
  compare [list $match.exact_vec* $match.listen_vec* $match.stage1_valid*] \
  pick [list $match.pick_onehot* $match.any_exact* $match.any_listen* $match.stage2a_valid*] \
  select [list $match.sel_* $match.stage2b_valid*] \
  address [list $match.start_addr* $match.start_offset* $match.start_byte* $match.region_first* $match.region_last*] \
  "realign address" [list u_core.u_rx_parser.u_realign.addr*] \
  "queue address" [list u_core.u_rx_parser.u_write_queue.pw_addr* u_core.u_rx_parser.u_write_queue.next_addr*]]

lappend lines "MATCH TO WRITE ADDRESS"
lappend lines [format "%-16s %6s %9s %7s %10s  %s" stage ends "slack ns" cells repeaters "worst end"]
set worst_match ""
set stage_boxes {}
foreach {stage patterns} $stages {
  set registers [registers_matching $patterns]
  set ends [worst_ends "" [data_pins $registers]]
  if {[llength $ends] == 0} {
    error "no timed path into the $stage stage"
  }
  set worst [worst_of $ends]
  set stage_insts {}
  foreach end $ends {
    foreach inst [lrange [lindex $end 2] 1 end] {
      dict set stage_insts $inst 1
    }
  }
  set stage_insts [dict keys $stage_insts]
  lassign $worst slack end_pin insts
  lassign [depth_of $insts] cells repeaters
  lappend lines [format "%-16s %6d %9s %7d %10d  %s" $stage [llength $ends] [ns $slack] $cells $repeaters $end_pin]
  lappend stage_boxes [format "%-16s %6d cells  %s" $stage [llength $stage_insts] [box_of $stage_insts]]
  if {$worst_match eq "" || $slack < [lindex $worst_match 0]} {
    set worst_match $worst
  }
}
lappend lines ""
lappend lines "Cells on the worst path into each end, by stage (centres):"
lappend lines {*}$stage_boxes
lassign $worst_match slack end_pin worst_insts
lassign [depth_of $worst_insts] cells repeaters
lappend lines ""
lappend lines "Worst path: [ns $slack] ns, $cells cells ($repeaters buffers, inverters or delay cells)"
lappend lines "  from [plain [[lindex $worst_insts 0] getName]]"
lappend lines "  to   $end_pin"
lappend lines "  its cells within [box_of $worst_insts]"
lappend lines ""

# GRANT TO THE EIGHT MACROS
# The arbiter registers the granted request, a repeater stage carries it
# towards the two bands, and each slice registers it beside its macro.
set arbiter [registers_matching {u_core.u_sbuf_arbiter.q_*}]
set repeater [registers_matching {u_core.u_sbuf.g_repeat.rep_*}]
set slices [registers_matching {u_core.u_sbuf.slice_*}]
set banks {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_sbuf.bank*.u_macro [$inst getName]]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 8} {
  error "[llength $banks] socket-buffer macros found, not 8"
}

# Nets from a register's output to the registers or macro pins that it
# reaches through buffers and inverter pairs: repeaters, functional ends
# (a scan input that shares the net is no end) and the nets themselves
proc grant_tree {inst} {
  set repeaters 0
  set ends 0
  set nets {}
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)\w*$} $master]} {
        incr repeaters
        lappend pending [[$load findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[[$iterm getMTerm] getName] ni {SCD SCE}} {
        incr ends
      }
    }
  }
  return [list $repeaters $ends $nets]
}

# Routed length of every net of the trees, in um, by the router's report
proc routed_lengths {nets} {
  set csv_file $::report_file.wires.csv
  file delete $csv_file
  report_wire_length -net [lmap name $nets {plain $name}] -detailed_route -file $csv_file
  set lengths [dict create]
  set channel [open $csv_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
      dict set lengths $name $length
    }
  }
  close $channel
  file delete $csv_file
  foreach name $nets {
    if {![dict exists $lengths $name]} {
      error "no routed length for net $name"
    }
  }
  return $lengths
}

proc tree_figures {registers} {
  set trees {}
  set all_nets {}
  foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    set tree [grant_tree $inst]
    lappend trees [list [$inst getName] {*}$tree]
    lappend all_nets {*}[lindex $tree 2]
  }
  set lengths [routed_lengths $all_nets]
  set buffers 0
  set largest_fanout 0
  set longest 0.0
  set longest_name ""
  set total_wire 0.0
  foreach tree $trees {
    lassign $tree name tree_buffers tree_ends nets
    set tree_wire 0.0
    foreach net $nets {
      set tree_wire [expr {$tree_wire + [dict get $lengths $net]}]
    }
    incr buffers $tree_buffers
    set largest_fanout [expr {max($largest_fanout, $tree_ends)}]
    set total_wire [expr {$total_wire + $tree_wire}]
    if {$tree_wire > $longest} {
      set longest $tree_wire
      set longest_name $name
    }
  }
  return [list [llength $registers] $buffers $largest_fanout [format %.0f $total_wire] [format %.0f $longest] $longest_name]
}

lappend lines "GRANT TO THE SOCKET-BUFFER MACROS"
lappend lines [format "%-22s %5s %9s %7s %10s %10s  %s" nets bits repeaters fanout "wire um" "longest" "longest tree from"]
foreach {label registers} [list "arbiter to repeater" $arbiter "repeater to slices" $repeater] {
  lassign [tree_figures $registers] bits buffers fanout total longest name
  lappend lines [format "%-22s %5d %9d %7d %10s %10s  %s" $label $bits $buffers $fanout $total $longest [plain $name]]
}
lappend lines ""

set arbiter_insts [lmap cell $arbiter {sta::sta_to_db_inst $cell}]
set repeater_insts [lmap cell $repeater {sta::sta_to_db_inst $cell}]
lappend lines "arbiter registers  [box_of $arbiter_insts]"
lappend lines "repeater registers [box_of $repeater_insts]"
set stage_ends [list \
  "arbiter to repeater" [worst_ends $arbiter [data_pins $repeater]] \
  "repeater to slices" [worst_ends $repeater [data_pins $slices]]]
foreach {label ends} $stage_ends {
  if {[llength $ends] == 0} {
    error "no timed path $label"
  }
  lassign [worst_of $ends] slack end_pin insts
  lassign [depth_of $insts] cells repeaters
  lappend lines [format "worst %-20s %s ns, %d cells (%d repeaters), into %s" $label [ns $slack] $cells $repeaters $end_pin]
}
lappend lines ""

# Each macro: where it stands, how far from the repeater, and the worst
# slack into its own slice registers and into its pins
lassign [centre_of [lindex $repeater_insts 0]] rx ry
set sum_x 0.0
set sum_y 0.0
foreach inst $repeater_insts {
  lassign [centre_of $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set repeater_x [expr {$sum_x / [llength $repeater_insts]}]
set repeater_y [expr {$sum_y / [llength $repeater_insts]}]
lappend lines [format "%-28s %-6s %-22s %12s %14s %14s" macro orient "centre um" "from rep um" "slice slack ns" "macro slack ns"]
foreach bank $banks {
  lassign [centre_of $bank] x y

  # The slice registers of this macro drive its input pins, through
  # buffers and inverter pairs at most
  set slice_cells {}
  foreach iterm [$bank getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match u_core.u_sbuf.slice_* [$driver getName]]} {
      dict set slice_cells [$driver getName] 1
    }
  }
  set slice_pins {}
  foreach name [dict keys $slice_cells] {
    lappend slice_pins {*}[data_pins [get_cells [plain $name]]]
  }
  set slice_slack -
  set macro_slack -
  if {[llength $slice_pins] > 0} {
    set worst [worst_of [worst_ends $repeater $slice_pins]]
    if {$worst ne ""} {
      set slice_slack [ns [lindex $worst 0]]
    }
  }
  set macro_pins [get_pins -of_objects [get_cells [plain [$bank getName]]] -filter "direction == input"]
  set worst [worst_of [worst_ends "" $macro_pins]]
  if {$worst ne ""} {
    set macro_slack [ns [lindex $worst 0]]
  }
  lappend lines [format "%-28s %-6s %-22s %12s %14s %14s" [$bank getName] [$bank getOrient] "([um $x], [um $y])" \
    [um [expr {abs($x - $repeater_x) + abs($y - $repeater_y)}]] $slice_slack $macro_slack]
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts "known risks written to $report_file"
