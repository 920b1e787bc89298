source flow/settings.tcl
source flow/common.tcl
source flow/clock_common.tcl
set_thread_count $thread_count
read_layout $flow_dir/3_place.odb
read_constraints [dict get $mode_sdcs $flow_mode]
set_dont_use $dont_use_cells
set_flow_layers
clock_setup

# CLOCK CELLS BY THEIR PADS
# Placement left the test muxes and the MAC clock muxes where their
# enables come from, near the core's middle. They go back beside their
# pads: the MII and RMII side at the south-west corner, next to the
# transmit MAC, and the SCLK test mux at the south-east, below the SPI
# logic. The inverters that clock the falling-edge flops behind them, the
# gates that form the mux enables and the MAC domains' reset and
# control synchronisers go with them.
set west_cells {}
set east_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clocks.u_txmux.* $name] || [string match u_clocks.u_rxmux.* $name]
      || [string match u_clocks.u_tm_mii_* $name] || [string match u_clocks.u_tm_rmii_* $name]
      || [string match u_core.u_rst_mactx.* $name] || [string match u_core.u_rst_macrx.* $name]
      || [string match u_core.u_mac_rx.u_sync_* $name] || [string match u_core.u_mac_tx.g_sync_* $name]} {
    lappend west_cells $inst
  } elseif {$name eq "u_clocks.u_tm_sclk"} {
    lappend east_cells $inst
  }
}
if {[llength $west_cells] < 8 || [llength $east_cells] < 1} {
  error "clock cells not found: [llength $west_cells] west, [llength $east_cells] east"
}
foreach inst $west_cells {
  foreach pin {CLK GATE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {![is_register $source] && ![[$source getMaster] isPad] && [lsearch -exact $west_cells $source] < 0} {
      lappend west_cells $source
    }
  }
}
foreach iterm [loads_of [[[lindex $east_cells 0] findITerm X] getNet]] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    lappend east_cells [$iterm getInst]
  }
}
lassign $clock_mux_inset inset_x inset_y
set west_x [expr {$core_x0 + $inset_x}]
set east_x [expr {$core_x1 - $inset_x}]
set mux_y [expr {$core_y0 + $inset_y}]
foreach inst $west_cells {
  put_cell $inst $west_x $mux_y
}
foreach inst $east_cells {
  put_cell $inst $east_x $mux_y
}

# Lockup latches stand by the flop that launches into them.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    put_cell $inst {*}[centre_of [launching_flop $inst]]
  }
}
puts "clock cells: [llength $west_cells] to the south-west, [llength $east_cells] to the south-east"

# SCAN BRANCH
# In scan_shift every tree runs from the clk_sys pad. The test muxes take
# it on A1 through a branch of its own, whose delay lands the MAC and SPI
# trees on the core tree's latency; it is set below, once the trees stand.
set clock_pad [pad_of_port $block clk_sys]
set pad_net [[$clock_pad findITerm p2c] getNet]
lassign [centre_of $clock_pad] pad_x
set root_y [expr {$core_y0 + 4 * $row_height}]
set west_scan {}
set east_scan {}
foreach iterm [loads_of $pad_net] {
  set inst [$iterm getInst]
  if {[string match u_clocks.u_tm_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    if {[lsearch -exact $east_cells $inst] >= 0} {
      lappend east_scan $iterm
    } else {
      lappend west_scan $iterm
    }
  }
}
if {[llength $west_scan] != 3 || [llength $east_scan] != 1} {
  error "expected three west and one east test mux on clk_sys, found [llength $west_scan] and [llength $east_scan]"
}

# Each arm has a buffer of its own beside the pad that drives its muxes
# straight. With one buffer there for both arms and a second at the
# muxes, A1 came 0.2 ns later, and repeaters on the way were later still.
proc scan_arm {name loads} {
  [buffer_loads $::clock_trunk_cell $name [expr {$::pad_x + 20}] $::root_y $loads] connect $::pad_net
}
scan_arm clk_scan_west $west_scan
scan_arm clk_scan_east $east_scan

# CORE SINKS BY TAP
# The H-tree ends in a grid of taps, each at the middle of its square of
# the core; a sink takes the tap of the square that it stands in. The
# socket clock gates hang from a tap of their own at the tree's second
# level, since each gate's flops spread over the whole core.
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set columns $clock_tap_columns
proc tap_of {x y} {
  set column [expr {int(($x - $::core_x0) / ($::core_width / $::columns))}]
  set row [expr {int(($y - $::core_y0) / ($::core_height / $::columns))}]
  set column [expr {max(0, min($::columns - 1, $column))}]
  set row [expr {max(0, min($::columns - 1, $row))}]
  return [list $column $row]
}

set tap_loads [dict create]
set gate_loads {}
set sram_loads {}
foreach iterm [loads_of $pad_net] {
  set inst [$iterm getInst]
  if {[string match clk_scan_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gate_loads $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_loads $iterm
  } else {
    dict lappend tap_loads [tap_of {*}[centre_of $inst]] $iterm
  }
}

# Each memory shares its tap with its slice: the flops that drive its
# inputs, directly or through one buffer, and the flops that take DOUT.
set slice_count 0
set sram_slices [dict create]
foreach iterm $sram_loads {
  set sram [$iterm getInst]
  set box [$sram getBBox]
  set orient [$sram getOrient]
  set pin_y [expr {($orient eq "MX" ? [$box yMax] : [$box yMin]) / double($dbu)}]
  set tap [tap_of [lindex [centre_of $sram] 0] $pin_y]
  dict lappend tap_loads $tap $iterm
  set slice {}
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin getIoType] eq "INPUT"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
        set driver [driver_of [[$source findITerm A] getNet]]
        if {$driver eq ""} {
          continue
        }
        set source [$driver getInst]
      }
      lappend slice $source
    } else {
      foreach load [loads_of $net] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend slice [$load getInst]
        }
      }
    }
  }
  dict set sram_slices [$sram getName] {}
  foreach source [lsort -unique $slice] {
    if {![is_register $source]} {
      continue
    }

    # Only the core's flops: a dual-port memory's other side is on a MAC
    # clock, and a memory clock hung beside such a leaf joins the MAC tree.
    set clock_pin [$source findITerm CLK]
    if {[$clock_pin getNet] ne $pad_net} {
      continue
    }
    dict lappend sram_slices [$sram getName] $source
    dict for {other loads} $tap_loads {
      set index [lsearch -exact $loads $clock_pin]
      if {$index >= 0} {
        dict set tap_loads $other [lreplace $loads $index $index]
        break
      }
    }
    dict lappend tap_loads $tap $clock_pin
    incr slice_count
  }
}
puts "core sinks: [llength $gate_loads] clock gates, [llength $sram_loads] memory clocks with $slice_count slice flops"

# H-TREE
# Taps at the middle of each square, an H over each two by two of them,
# and an H over those; the two arms of the top H are returned, for a
# root at the core's centre to drive. The loads come by tap, keyed
# {column row}; a square without loads gets no tap and no arm.
proc build_htree {prefix loads_by_tap cell} {
  set columns $::columns
  set pitch_x [expr {$::core_width / $columns}]
  set pitch_y [expr {$::core_height / $columns}]
  set inputs [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $columns} {incr row} {
      if {![dict exists $loads_by_tap [list $column $row]]} {
        continue
      }
      set loads [dict get $loads_by_tap [list $column $row]]
      set x [expr {$::core_x0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$::core_y0 + ($row + 0.5) * $pitch_y}]
      set name ${prefix}_tap_${column}_$row
      dict set inputs [list $column $row] [buffer_loads $cell $name $x $y $loads]
      lappend ::tap_nets [$::block findNet ${name}_out]
    }
  }
  set span $pitch_x
  set level 1
  while {[dict size $inputs] > 4} {
    set groups [dict create]
    dict for {key input} $inputs {
      lassign $key column row
      dict lappend groups [list [expr {$column / 2}] [expr {$row / 2}]] [list $column $row $input]
    }
    set inputs [dict create]
    dict for {group members} $groups {
      lassign $group group_column group_row
      set y [expr {$::core_y0 + ($group_row + 0.5) * 2 * $span * $::core_height / $::core_width}]
      set arms {}
      foreach side {0 1} {
        set column [expr {2 * $group_column + $side}]
        set pair [lmap member $members {
          if {[lindex $member 0] != $column} continue
          lindex $member 2
        }]
        if {[llength $pair] == 0} {
          continue
        }
        set x [expr {$::core_x0 + ($column + 0.5) * $span}]
        lappend arms [buffer_loads $cell ${prefix}_h${level}_arm_${column}_$group_row $x $y $pair]
      }
      if {[llength $arms] == 0} {
        continue
      }
      set x [expr {$::core_x0 + ($group_column + 0.5) * 2 * $span}]
      dict set inputs $group [buffer_loads $cell ${prefix}_h${level}_${group_column}_$group_row $x $y $arms]
    }
    set span [expr {$span * 2}]
    incr level
  }
  # A tree of four taps or fewer is not reduced to two columns, so each
  # input takes the side of the core that its column's centre lies in.
  set arms {}
  foreach side {0 1} {
    set pair {}
    dict for {key input} $inputs {
      if {(([lindex $key 0] + 0.5) * $span < $::core_width / 2) == ($side == 0)} {
        lappend pair $input
      }
    }
    if {[llength $pair] == 0} {
      continue
    }
    set x [expr {$::core_x0 + ($side + 0.5) * $::core_width / 2}]
    lappend arms [buffer_loads $cell ${prefix}_h${level}_arm_$side $x $::centre_y $pair]
  }
  return $arms
}

set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set tap_nets {}
set arms [build_htree clk $tap_loads $clock_trunk_cell]
set core_taps $tap_nets

# GATED TREES
# Each socket clock gate hangs from a tap of its own at the second level,
# beside the first arms, and drives an H-tree of its own over the whole
# core, since its flops spread over all of it.
set gate_x 0.0
set gate_y 0.0
foreach iterm $gate_loads {
  lassign [centre_of [$iterm getInst]] x y
  set gate_x [expr {$gate_x + $x / [llength $gate_loads]}]
  set gate_y [expr {$gate_y + $y / [llength $gate_loads]}]
}
set gate_drivers {}
set sorted [lsort -real -command {apply {{a b} {
  expr {[lindex [centre_of [$a getInst]] 0] < [lindex [centre_of [$b getInst]] 0] ? -1 : 1}
}}} $gate_loads]
set groups [expr {([llength $sorted] + $clock_cluster_size - 1) / $clock_cluster_size}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $sorted [expr {$group * [llength $sorted] / $groups}] [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
  lassign [centre_of [[lindex $members 0] getInst]] x y
  lappend gate_drivers [buffer_loads $clock_trunk_cell clk_gate_drive_$group $x $y $members]
}
# The gate drivers hang from the last trunk buffer where its fanout
# allows, a stage ahead of a tap of their own.
if {[llength $gate_drivers] < $clock_cluster_size} {
  set gate_tap $gate_drivers
} else {
  set gate_tap [list [buffer_loads $clock_trunk_cell clk_gate_tap $gate_x $gate_y $gate_drivers]]
}
set gated_nets {}
set index 0
foreach iterm $gate_loads {
  set gate [$iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  lappend gated_nets $gated
  set loads [dict create]
  foreach load [loads_of $gated] {
    dict lappend loads [tap_of {*}[centre_of [$load getInst]]] $load
  }
  set first_tap [llength $tap_nets]
  set gated_arms [build_htree clk_g$index $loads $clock_trunk_cell]
  lassign [centre_of $gate] x y
  [buffer_loads $clock_trunk_cell clk_g${index}_root $x $y $gated_arms] connect $gated

  # A bisection tree under every gated tap, so that all of a gate's
  # flops see the same depth.
  foreach tap [lrange $tap_nets $first_tap end] {
    bisection_tree $tap [string map {_out {}} [$tap getName]]_leaf [lindex $clock_leaf_cells 0]
  }
  set tap_nets [lrange $tap_nets 0 [expr {$first_tap - 1}]]
  incr index
}
set trunk_input [buffer_loads $clock_trunk_cell clk_centre $centre_x $centre_y $arms]

# TRUNK
# From the pad up the middle gap of the south band to the centre, one
# buffer every trunk step. The gate drivers hang from the last trunk
# buffer, one stage ahead of the H-tree, since the gated trees have the
# gates in their way.
set steps [expr {int(ceil(($centre_y - $root_y) / $clock_trunk_step))}]
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  set y [expr {$root_y + $step * ($centre_y - $root_y) / $steps}]
  set loads [list $trunk_input]
  if {$step == $steps - 1} {
    lappend loads {*}$gate_tap
  }
  set trunk_input [buffer_loads $clock_trunk_cell clk_trunk_$step $pad_x $y $loads]
}
$trunk_input connect $pad_net
puts "clk_sys: trunk of $steps buffers, [llength $core_taps] taps, [llength $gated_nets] gated trees"

# LEAF TREES
# Bisection trees under every core tap, as under the gated ones; the
# tree builder's own trees ran five to ten buffers deep here, in chains
# of one or two loads. It takes only the clocks of the mux synchronisers'
# falling-edge flops, a few sinks each, which get a tree only when named.
# No tree gets a balance against the others; that is done below, by
# measured delay.
set leaf_nets {}
foreach tap $tap_nets {
  bisection_tree $tap [string map {_out {}} [$tap getName]]_leaf [lindex $clock_leaf_cells 0]
}
set mac_nets {}
foreach name {u_clocks.u_txmux.u_or u_clocks.u_rxmux.u_or} {
  lappend mac_nets [[[$block findInst $name] findITerm X] getNet]
}
set sync_nets {}
foreach name {u_clocks.u_tm_mii_txclk u_clocks.u_tm_mii_rxclk u_clocks.u_tm_rmii_refclk} {
  foreach iterm [loads_of [[[$block findInst $name] findITerm X] getNet]] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      lappend sync_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# The SCLK test mux drives the rising-edge flops through a buffer of
# their own and the falling-edge ones through the inverters, so that
# the two can be evened out apart.
set spi_net [[[$block findInst u_clocks.u_tm_sclk] findITerm X] getNet]
set spi_nets {}
set spi_rising {}
foreach iterm [loads_of $spi_net] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    lappend spi_nets [[[$iterm getInst] findITerm Y] getNet]
  } else {
    lappend spi_rising $iterm
  }
}
set spi_input [buffer_loads $clock_branch_cell clk_spi_rise $east_x [expr {$mux_y + 4 * $row_height}] $spi_rising]
$spi_input connect $spi_net
lappend spi_nets [$block findNet clk_spi_rise_out]

# The MAC and SPI trees start with a trunk of their own from the mux to
# the middle of their far sinks, so that the leaf trees stay small; the
# sinks within one trunk step of the mux get a buffer of their own.
# Leaves that a bisection tree gives a group of sinks
proc leaf_count {loads} {
  set groups [list $loads]
  while {[lsearch -exact [lmap group $groups {too_big $group 1}] 1] >= 0} {
    set split {}
    foreach group $groups {
      if {[too_big $group 1]} {
        lappend split {*}[split_in_two $group]
      } else {
        lappend split $group
      }
    }
    set groups $split
  }
  return [llength [lsearch -all -not -exact $groups {}]]
}

proc trunk_to_sinks {net prefix} {
  lassign [centre_of [[driver_of $net] getInst]] from_x from_y
  set near {}
  set far {}
  foreach iterm [loads_of $net] {
    lassign [centre_of [$iterm getInst]] x y
    if {abs($x - $from_x) + abs($y - $from_y) <= $::clock_trunk_step} {
      lappend near $iterm
    } else {
      lappend far $iterm
    }
  }
  set leaves {}
  if {[llength $near] > 0} {
    [buffer_loads $::clock_trunk_cell ${prefix}_near $from_x [expr {$from_y + 2 * $::row_height}] $near] connect $net
    lappend leaves [$::block findNet ${prefix}_near_out]
  }
  if {[llength $far] == 0} {
    return $leaves
  }
  set x 0.0
  set y 0.0
  foreach iterm $far {
    lassign [centre_of [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $far]}]
    set y [expr {$y + $load_y / [llength $far]}]
  }
  # The far sinks are cut in four groups across their longer side, each
  # with a buffer at its middle, so that the leaf trees span a quarter.
  # Each group hangs from the trunk buffer nearest to it. A group that
  # would need more leaves than one buffer drives is cut again, since its
  # second level of leaves made it 0.3 ns later than the rest, and the
  # whole family was evened out to it.
  set groups {}
  foreach half [split_in_two $far] {
    lappend groups {*}[split_in_two $half]
  }
  set cut 1
  while {$cut} {
    set cut 0
    set split {}
    foreach group $groups {
      if {[leaf_count $group] > $::clock_cluster_size} {
        lappend split {*}[split_in_two $group]
        set cut 1
      } else {
        lappend split $group
      }
    }
    set groups $split
  }
  set steps [expr {max(1, int(ceil((abs($x - $from_x) + abs($y - $from_y)) / $::clock_trunk_step)))}]
  set nodes {}
  for {set step 0} {$step <= $steps} {incr step} {
    lappend nodes [list [expr {$from_x + ($x - $from_x) * $step / $steps}] \
                        [expr {$from_y + ($y - $from_y) * $step / $steps + 4 * $::row_height}]]
  }
  set node_loads [dict create]
  set index 0
  foreach group $groups {
    if {[llength $group] == 0} {
      continue
    }
    set group_x 0.0
    set group_y 0.0
    foreach iterm $group {
      lassign [centre_of [$iterm getInst]] load_x load_y
      set group_x [expr {$group_x + $load_x / [llength $group]}]
      set group_y [expr {$group_y + $load_y / [llength $group]}]
    }
    set name ${prefix}_group_[incr index]
    set input [buffer_loads $::clock_trunk_cell $name $group_x $group_y $group]
    lappend leaves [$::block findNet ${name}_out]
    set nearest 0
    set best ""
    for {set step 0} {$step <= $steps} {incr step} {
      lassign [lindex $nodes $step] node_x node_y
      set distance [expr {abs($node_x - $group_x) + abs($node_y - $group_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $step
      }
    }
    dict lappend node_loads $nearest $input
  }
  set last [tcl::mathfunc::max {*}[dict keys $node_loads]]
  set input ""
  for {set step $last} {$step >= 0} {incr step -1} {
    set loads {}
    if {[dict exists $node_loads $step]} {
      set loads [dict get $node_loads $step]
    }
    if {$input ne ""} {
      lappend loads $input
    }
    set input [buffer_loads $::clock_trunk_cell ${prefix}_$step {*}[lindex $nodes $step] $loads]
  }
  $input connect $net
  return $leaves
}
set mac_leaves {}
foreach net $mac_nets prefix {clk_mac_tx clk_mac_rx} {
  lappend mac_leaves {*}[trunk_to_sinks $net $prefix]
}
set spi_leaves {}
set index 0
foreach net $spi_nets {
  lappend spi_leaves {*}[trunk_to_sinks $net clk_spi_[incr index]]
}

# The MAC and SPI leaf groups get bisection trees too.
foreach net [concat $mac_leaves $spi_leaves] {
  bisection_tree $net [string map {_out {}} [$net getName]]_leaf [lindex $clock_leaf_cells 0]
}
lappend leaf_nets {*}$sync_nets

# The router's own options for the tree builder come in CTS_ARGS.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] \
  -sink_clustering_size $clock_cluster_size -buf_list $clock_leaf_cells -root_buf $clock_trunk_cell \
  -distance_between_buffers $clock_buffer_distance {*}$cts_args
set_propagated_clock [all_clocks]

# LOCKUP LATCHES ON THE LAUNCHING LEAF
# A lockup latch closes on the launching flop's active clock edge, so it
# takes that flop's own leaf where the leaf has room; otherwise it keeps
# the leaf that the tree gave it at the same depth.
set moved_lockups 0
set lockup_count 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  incr lockup_count
  set clock_pin [$inst findITerm GATE_N]
  set leaf [[[launching_flop $inst] findITerm CLK] getNet]
  if {[$clock_pin getNet] ne $leaf && [llength [loads_of $leaf]] < $clock_cluster_size} {
    $clock_pin disconnect
    $clock_pin connect $leaf
    incr moved_lockups
  }
}
puts "lockup latches on their launching leaf: $moved_lockups moved of $lockup_count"

# MEMORY CLOCKS BESIDE THEIR SLICES' LEAVES
# The tree builder hangs a memory's clock pin near the top of its tap's
# tree, 0.8 ns ahead of the flops. Each pin gets a leaf buffer of its own
# beside the pin, a sibling of the leaf of its own slice flops nearest to
# it: the same cell under the same parent, so that the memory and the
# flops that feed and take its data see the same depth.
set moved_memories 0
foreach iterm $sram_loads {
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set candidates {}
  foreach flop [dict get $sram_slices [$sram getName]] {
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    lassign [centre_of [$driver getInst]] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$driver getInst]]
  }
  foreach candidate [lsort -real -index 0 -unique $candidates] {
    set leaf [lindex $candidate 1]
    set parent [[$leaf findITerm A] getNet]
    if {[llength [loads_of $parent]] >= $clock_cluster_size} {
      continue
    }
    [buffer_loads [[$leaf getMaster] getName] clk_memory_[incr moved_memories] $pin_x $pin_y [list $iterm]] connect $parent
    break
  }
}
puts "memory clocks beside a slice leaf: $moved_memories of [llength $sram_loads]"
detailed_placement
estimate_parasitics -placement

# BALANCE
# The families are evened out on the placement's wires, and again in the
# ECO on the routed ones.
set families [clock_families]
set update {estimate_parasitics -placement}
file delete {*}[glob -nocomplain $report_dir/clock_balance_*.rpt]
set core_latency [balance clk_sys [dict get $families clk_sys] $clock_delay_cells 1 $update]
set mac_latency [balance mac [dict get $families mac] $clock_even_cells 1 $update]
set spi_latency [balance spi [dict get $families spi] $clock_even_cells 1 $update]
balance_branch clk_scan_west u_clocks.u_tm_rmii_refclk $mac_latency $core_latency $clock_delay_cells 1 $update
balance_branch clk_scan_east u_clocks.u_tm_sclk $spi_latency $core_latency $clock_delay_cells 1 $update

# CHECKS
detailed_placement
set_dont_touch [get_cells $tree_cells]
estimate_parasitics -placement
report_clock_skew -digits 3 > $report_dir/4_cts_skew.rpt
report_size $report_dir/4_cts_size.rpt
finish_stage 4_cts {
  check_placement -verbose -report_file_name $report_dir/4_cts_placement.rpt
  check_macros
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {[string match clk_* [$inst getName]] && $input ne "NULL" && [$input getNet] eq "NULL"} {
      error "clock buffer [$inst getName] has no input"
    }
  }
}
