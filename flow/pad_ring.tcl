# SUPPLY NETS OF THE RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# Bond pads and the seal ring lie outside the rows.
make_fake_io_site -name IOCornerSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site IOCornerSite \
  -offset [expr {$seal_ring_space + $bond_pad_size}]

# PADS BY SIDE
set block [ord::get_db_block]
set supply_masters [dict create VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss]
set supply_pads [dict create]
foreach kind [dict keys $supply_masters] {
  dict set supply_pads $kind {}
}
set signal_pads {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  dict for {kind supply_master} $supply_masters {
    if {$master eq $supply_master} {
      dict lappend supply_pads $kind $inst
    }
  }
}

set placed_pads {}
dict for {side entries} $pad_sides {
  set row_name IO_[string toupper $side]
  set row [lsearch -inline -exact -index 0 [lmap row [$block getRows] {list [$row getName] $row}] $row_name]
  if {$row eq ""} {
    error "no pad row $row_name"
  }
  set row [lindex $row 1]
  set box [$row getBBox]
  set dbu [$block getDefUnits]
  if {$side eq "north" || $side eq "south"} {
    set start [expr {[$box xMin] / double($dbu)}]
    set length [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  } else {
    set start [expr {[$box yMin] / double($dbu)}]
    set length [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  }
  set slot [expr {$length / [llength $entries]}]
  set index 0
  foreach entry $entries {
    set centre [expr {$start + ($index + 0.5) * $slot}]
    incr index
    if {$entry eq "-"} {
      continue
    }
    if {[dict exists $supply_pads $entry]} {
      set remaining [dict get $supply_pads $entry]
      if {[llength $remaining] == 0} {
        error "too few $entry pads for the $side side"
      }

      # A supply pad named after this side goes here first.
      set index_on_side 0
      foreach candidate $remaining {
        if {[string match "*_${side}_*" [$candidate getName]]} {
          break
        }
        incr index_on_side
      }
      if {$index_on_side == [llength $remaining]} {
        set index_on_side 0
      }
      set inst [lindex $remaining $index_on_side]
      dict set supply_pads $entry [lreplace $remaining $index_on_side $index_on_side]
    } else {
      set inst [pad_of_port $block $entry]
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_pad -row $row_name -location [expr {round($centre - $width / 2)}] [$inst getName]
    lappend placed_pads $inst
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [lsearch -exact $placed_pads $inst] < 0} {
    error "pad [$inst getName] has no place on a side"
  }
}

# CORNERS, FILLERS, BOND PADS
# The bond pads carry the chip's terminals, supplies included.
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] [lmap inst $placed_pads {$inst getName}]
remove_io_rows
