proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_layout {odb_file} {
  read_db $odb_file
  read_libraries
}

# The layout with a timing mode for each given mode's constraints, each
# at the slow and the fast corner, for the stages after the clock tree.
# The trees stand, so every clock is propagated.
proc read_layout_modes {odb_file modes} {
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  read_db $odb_file
  set_repair_options
  foreach mode $modes {
    read_constraints [dict get $::mode_sdcs $mode] $mode
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# The router's own settings for sizing and buffering come in
# REPAIR_OPTIONS.
proc set_repair_options {} {
  if {[info exists ::env(REPAIR_OPTIONS)] && $::env(REPAIR_OPTIONS) ne ""} {
    set_opt_config {*}$::env(REPAIR_OPTIONS)
  }
}

# Hold uncertainty at the memories' clock pins, in every mode read
proc memory_hold_margin {modes} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold $::memory_hold_uncertainty [get_pins $pins]
  }
}

proc repair_hold {margin} {
  set_dont_use $::hold_dont_use
  repair_timing -hold -hold_margin $margin
  unset_dont_use $::hold_dont_use
}

# Extraction for the timer, in every mode read; the router's own options
# come in EXTRACT_ARGS. The bond pads carry their
# pin on every metal, which the extraction would count as wire of the
# port nets (1.6 pF each); sign-off's extraction leaves them out, so they
# are taken off their nets meanwhile.
proc extract_for_timing {spef_file} {
  set block [ord::get_db_block]
  set bond_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "COVER"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend bond_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  set extract_args {}
  if {[info exists ::env(EXTRACT_ARGS)]} {
    set extract_args $::env(EXTRACT_ARGS)
  }
  extract_parasitics -ext_model_file $::extraction_rules {*}$extract_args
  write_spef $spef_file
  foreach entry $bond_pins {
    lassign $entry iterm net
    $iterm connect $net
  }
  read_corner_parasitics $spef_file
}

# Sign-off's slow and fast extraction scale the nominal capacitance by
# 1.12 and 0.88 (its files' C_UNIT); each scene reads a copy that does
# the same.
# OpenROAD's extraction of a DEF in a session of its own, as sign-off
# extracts, read at each corner
proc extract_like_signoff {def_file spef_file log_file} {
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  file delete -force $spef_file
  exec openroad -no_splash -no_init -threads $::thread_count -exit flow/extract.tcl >& $log_file
  read_corner_parasitics $spef_file
}

proc read_corner_parasitics {spef_file} {
  set channel [open $spef_file]
  set text [read $channel]
  close $channel
  foreach {corner scale} [list slow $::slow_cap_scale fast $::fast_cap_scale] {
    set copy [file rootname $spef_file]_$corner.spef
    set start [string first "*C_UNIT 1 PF" $text]
    if {$start < 0} {
      error "no C_UNIT line in $spef_file"
    }
    set channel [open $copy w]
    puts -nonewline $channel [string replace $text $start [expr {$start + 11}] "*C_UNIT $scale PF"]
    close $channel
    foreach mode $::repair_modes {
      read_spef -corner ${mode}_$corner $copy
    }
  }
}

# Every object query of the constraints must match something, so an
# unmatched name stops the stage instead of leaving a path untimed.
proc read_constraints {sdc_file {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set mode_option [expr {$mode eq "" ? {} : [list -mode $mode]}]
  set failed [catch {read_sdc {*}$mode_option $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} {
    error "constraints $sdc_file: $message"
  }
}

proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad"
}

proc set_flow_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  source $::rc_script
}

proc check_unconstrained {report_file} {
  check_setup -verbose -unconstrained_endpoints > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  if {[string trim $text] ne ""} {
    error "unconstrained endpoints, see $report_file"
  }
}

# Memories must stand in R0 or MX (pins on the bottom edge) and be fixed.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ne "R0" && $orient ne "MX"} {
      error "memory $name stands in $orient"
    }
    if {![$inst isFixed]} {
      error "memory $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "memory $name lies outside the die"
    }
  }
}

# Every supply pin of a cell or memory sits on a supply net.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on a supply net"
  }
}

# Cells of the scan enable's tree and the pins that it ends on. Every end
# must see the enable itself, not its inverse.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set pending [list [list [[[pad_of_port $block scan_en] findITerm p2c] getNet] 0]]
  set cells {}
  set ends {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set is_buffer [string match sg13g2_buf_* $master]
      set is_inverter [string match sg13g2_inv_* $master]
      if {!$is_buffer && !$is_inverter} {
        if {$inverted} {
          error "the scan enable reaches [$inst getName] inverted"
        }
        lappend ends $iterm
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted != $is_inverter}]]
        }
      }
    }
  }
  return [list $cells $ends]
}

# The scan enable reaches every scan pin through a buffer tree whose nets
# keep to the library's fanout limit.
proc check_scan_enable_tree {max_fanout} {
  set block [ord::get_db_block]
  lassign [scan_enable_tree] cells ends
  set nets [list [[[pad_of_port $block scan_en] findITerm p2c] getNet]]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set worst 0
  foreach net $nets {
    set loads [llength [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set iterm
    }]]
    set worst [expr {max($worst, $loads)}]
  }
  puts "scan enable tree: [llength $cells] cells, [llength $ends] ends, largest fanout $worst"
  if {$worst > $max_fanout} {
    error "the scan enable tree has a net with $worst loads"
  }
}

# Cells and their area, memories and the core's utilisation, into a report
proc report_size {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set channel [open $report_file w]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.0f" $cell_area]
  puts $channel [format "macro_area_um2 %.0f" $macro_area]
  puts $channel [format "core_area_um2 %.0f" $core_area]
  puts $channel [format "utilisation_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $channel
  puts "size: $cells cells, [format %.0f $cell_area] um2 of cells"
}

# A stage whose checks fail leaves its database under a name of its own,
# for a look, and no database that a later stage would take.
proc finish_stage {name checks} {
  if {[catch {uplevel #0 $checks} message]} {
    file delete -force $::flow_dir/$name.odb $::flow_dir/$name.def
    write_db $::flow_dir/${name}_failed.odb
    write_def $::flow_dir/${name}_failed.def
    error $message
  }
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}
