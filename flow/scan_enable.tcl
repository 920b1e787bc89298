# SCAN ENABLE TREE
# Placement's repairs grow the enable's tree a few buffers at a time, into
# chains twenty and more deep (about 10 ns from the pad). It is taken down
# to the pad net and built again: the ends are split in halves across x
# and y until a group fits one buffer, and each buffer stands at the middle
# of what it drives. repair_design then adds repeaters on the long nets,
# and may not size the tree's own buffers down, as it would with an
# enable that no mode of the flow times.
set block [ord::get_db_block]
set db [ord::get_db]
set root [[[pad_of_port $block scan_en] findITerm p2c] getNet]
lassign [scan_enable_tree] cells ends
foreach iterm $ends {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $cells {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Each load: {x y iterm}
proc load_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Cuts the loads into the given number of groups of near equal size, each
# cut across the longer side of the groups' spread.
proc split_loads {loads groups} {
  if {$groups <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set first_groups [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first_groups / $groups}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

# Drives the loads from one new buffer and returns that buffer's input as a load
proc drive_loads {loads master level} {
  set block [ord::get_db_block]
  set index [incr ::scan_enable_buffers]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_en_buf_${level}_$index]
  set net [odb::dbNet_create $block scan_en_net_${level}_$index]
  [$inst findITerm X] connect $net
  set x 0
  set y 0
  foreach load $loads {
    lassign $load load_x load_y iterm
    $iterm disconnect
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  lappend ::scan_enable_cells [$inst getName]
  return [load_of [$inst findITerm A]]
}

set scan_enable_buffers 0
set scan_enable_cells {}
set loads [lmap iterm $ends {load_of $iterm}]
set level 0
while {[llength $loads] > $max_fanout} {
  set master [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_trunk_buffer}]
  set group_count [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set loads [lmap group [split_loads $loads $group_count] {drive_loads $group $master $level}]
  incr level
}
foreach load $loads {
  set iterm [lindex $load 2]
  $iterm disconnect
  $iterm connect $root
}
puts "scan enable tree: $scan_enable_buffers buffers in $level levels for [llength $ends] ends"
set_dont_touch [get_cells $scan_enable_cells]
