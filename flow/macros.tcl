# MEMORIES BY ROLE
# The bank number comes from the instance name; the staging memories are
# told apart by their wrapper's name.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set banks [dict create]
set staging [dict create]
set params {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    RM_IHPSG13_1P_512x64_* {
      if {![regexp {u_sbuf.*bank\D*([0-7])} $name -> bank]} {
        error "socket-buffer memory $name has no bank number"
      }
      dict set banks $bank $inst
    }
    RM_IHPSG13_2P_512x32_* {
      if {![regexp {(rxstage0|rxstage1|txstage)} $name -> role]} {
        error "staging memory $name has no known role"
      }
      dict set staging $role $inst
    }
    RM_IHPSG13_1P_64x64_* {
      lappend params $inst
    }
  }
}
if {[dict size $banks] != 8 || [dict size $staging] != 3 || [llength $params] != 1} {
  error "expected 8 banks, 3 staging and 1 parameter memory, found [dict size $banks], [dict size $staging] and [llength $params]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orient} {
  set x [expr {floor($x / $::site_width) * $::site_width}]
  set y [expr {floor($y / 0.01) * 0.01}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign [size_of [dict get $banks 0]] bank_width bank_height
lassign [size_of [dict get $staging rxstage0]] stage_width stage_height
lassign [size_of [lindex $params 0]] param_width param_height

# SOCKET-BUFFER BANDS
# Each band is two rows of two banks whose pin edges face across the
# access channel; R0 has the pins at the bottom, MX at the top.
set band_width [expr {2 * $bank_width + $band_gap}]
set band_height [expr {2 * $bank_height + $access_channel}]
set left_x [expr {$core_x0 + ($core_x1 - $core_x0 - $band_width) / 2}]
set right_x [expr {$left_x + $bank_width + $band_gap}]
set north_upper_y [expr {$core_y1 - $bank_height}]
set north_lower_y [expr {$core_y1 - $band_height}]
set south_upper_y [expr {$core_y0 + $bank_height + $access_channel}]
set south_lower_y $core_y0
put_macro [dict get $banks 0] $left_x $north_upper_y R0
put_macro [dict get $banks 1] $right_x $north_upper_y R0
put_macro [dict get $banks 2] $left_x $north_lower_y MX
put_macro [dict get $banks 3] $right_x $north_lower_y MX
put_macro [dict get $banks 4] $left_x $south_upper_y R0
put_macro [dict get $banks 5] $right_x $south_upper_y R0
put_macro [dict get $banks 6] $left_x $south_lower_y MX
put_macro [dict get $banks 7] $right_x $south_lower_y MX

# PARAMETER MEMORY
# Back to back with the east bank of the north band's lower row, pins
# down towards the socket array, which leaves the band's middle gap open.
set params_y [expr {$north_lower_y - $back_gap - $param_height}]
put_macro [lindex $params 0] $right_x $params_y R0

# STAGING COLUMN
# Near the west edge: RX0 and RX1 face across the receive MAC's
# channel, TX stands back to back with RX1 and faces the transmit MAC.
set rx0_y [expr {$north_lower_y - $back_gap - $stage_height}]
set rx1_y [expr {$rx0_y - $access_channel - $stage_height}]
set tx_y [expr {$rx1_y - $back_gap - $stage_height}]
if {$tx_y < $south_upper_y + $bank_height + $access_channel} {
  error "the staging column leaves no room for the transmit MAC above the south band"
}
set stage_x [expr {$core_x0 + $staging_inset}]
put_macro [dict get $staging rxstage0] $stage_x $rx0_y R0
put_macro [dict get $staging rxstage1] $stage_x $rx1_y MX
put_macro [dict get $staging txstage] $stage_x $tx_y R0

# KEEP-OUTS
# No rows within the halo of a memory; the gaps in the middle of each band
# row stay thin, for the routes into the channels and the clock trunk.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row_y [list $north_upper_y $north_lower_y $south_upper_y $south_lower_y] {
  create_blockage -region [list [expr {$left_x + $bank_width}] $row_y $right_x [expr {$row_y + $bank_height}]] \
    -max_density $gap_density
}
