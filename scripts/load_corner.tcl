# LAYOUT AND ONE CORNER
# Shared by the clock checks. One corner a session, because several corners
# in one session mix their clock latencies.
source flow/settings.tcl

set layout_def $::env(CHECK_DEF)
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)
set spef_file ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}
set sdc_dir constraints
if {[info exists ::env(CHECK_SDC_DIR)]} {
  set sdc_dir $::env(CHECK_SDC_DIR)
}

# Cells, pads, memories and the capacitance scale of estimated wires.
# The memories have no -40 C view, so the fast corner takes the -55 C one.
set corner_views [dict create \
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12} \
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0} \
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}]
if {![dict exists $corner_views $check_corner]} {
  error "no corner $check_corner"
}
if {![dict exists $mode_sdcs $check_mode]} {
  error "no mode $check_mode"
}
if {![file exists $layout_def]} {
  error "no layout $layout_def"
}
lassign [dict get $corner_views $check_corner] cell_view pad_view sram_view capacitance_scale

# LIBRARIES
set corner_libs [list \
  $platform_dir/lib/sg13g2_stdcell_$cell_view.lib \
  $platform_dir/lib/sg13g2_io_$pad_view.lib]
foreach master $sram_masters {
  set lib $platform_dir/lib/${master}_$sram_view.lib
  if {![file exists $lib]} {
    set lib $sram_dir/lib/${master}_$sram_view.lib
  }
  lappend corner_libs $lib
}
foreach lib $corner_libs {
  if {![file exists $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_def

set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

# PARASITICS
# A routed layout is read with its extracted SPEF. A placed one gets wires
# estimated from placement, with the capacitance spread of the kit's
# extraction corners.
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    error "no parasitics $spef_file"
  }
  set channel [open $spef_file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
  set parasitics "extracted, $spef_file"
} elseif {$routed_nets > 0} {
  error "the layout has $routed_nets routed nets but no extracted parasitics were given"
} else {
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command ::plain_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set index [lsearch -exact $args -capacitance]
      if {$index >= 0} {
        set value [lindex $args $index+1]
        lset args $index+1 [expr {$value * $::capacitance_scale}]
      }
      ::plain_COMMAND {*}$args
    }]
  }
  source $rc_script
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command {}
    rename ::plain_$command ::$command
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement, wire capacitance x$capacitance_scale"
}

# MODE
read_sdc [file join $sdc_dir [file tail [dict get $mode_sdcs $check_mode]]]
set_propagated_clock [all_clocks]
