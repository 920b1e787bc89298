source flow/settings.tcl
set layout_def $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set sdf_file $::env(CHECK_SDF)
set corner $::env(CHECK_CORNER)
set derate 1.0
if {[info exists ::env(CHECK_DERATE)]} {
  set derate $::env(CHECK_DERATE)
}

foreach file [list $layout_def $spef_file] {
  if {![file exists $file]} {
    error "no file $file"
  }
}
if {$corner eq "slow"} {
  set corner_libs $slow_libs
} elseif {$corner eq "typ"} {
  set corner_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
  foreach master $sram_masters {
    set lib $platform_dir/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $lib]} {
      set lib $sram_dir/lib/${master}_typ_1p20V_25C.lib
    }
    lappend corner_libs $lib
  }
} elseif {$corner eq "fast"} {
  set corner_libs $fast_libs
} else {
  error "no corner $corner, only slow, typ or fast"
}

# LIBRARIES AND LAYOUT
foreach lib $corner_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_def

# PARASITICS
# The netlist's names hold dots, so the SPEF is read with its own divider.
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

# Board drivers and loads set the edges at the pads. No clock or case
# analysis is read, so that every arc of the clock muxes gets its delay.
read_sdc constraints/board.sdc

# Nets left without extracted wire would get bare pin-to-pin delays.
report_parasitic_annotation

write_sdf -divider . -digits 4 -no_timestamp -no_version $sdf_file.full

# SCAN INPUT CHECKS AND DERATE
# The functional modes hold scan_en low, so no flop samples SCD and the
# constraints disable that arc. Its checks are left out, because the chain
# joins flops of unrelated clocks and would report crossings that no mode
# has. SCE is a constant there and keeps no check either.
# The timer applies the constraints' derates in its path search, so the
# written delays carry none. CHECK_DERATE scales every cell and wire delay
# by one factor, and leaves the timing-check limits alone, as the
# constraints do.
set full [open $sdf_file.full]
set out [open $sdf_file.part w]
set dropped 0
set scaled 0
set previous ""
while {[gets $full line] >= 0} {
  if {[regexp {^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM) \((posedge|negedge) (SCD|SCE)\)} $line]} {
    incr dropped
    continue
  }
  if {$derate != 1.0 && [regexp {^\s*\((COND .*)?\(?(IOPATH|INTERCONNECT) } $line]} {
    set parts [regexp -all -inline -indices {\(-?[0-9.]*:-?[0-9.]*:-?[0-9.]*\)} $line]
    foreach range [lreverse $parts] {
      lassign $range first last
      set values {}
      foreach value [split [string range $line $first+1 $last-1] :] {
        if {$value ne ""} {
          set value [format %.4f [expr {$value * $derate}]]
        }
        lappend values $value
      }
      set line [string replace $line $first $last "([join $values :])"]
    }
    incr scaled
  }
  if {[string trim $line] eq ")" && [string trim $previous] eq "(TIMINGCHECK"} {
    error "a timing-check block was left empty"
  }
  puts $out $line
  set previous $line
}
close $full
close $out
file delete $sdf_file.full
if {$derate != 1.0 && $scaled == 0} {
  error "no delay was derated"
}
file rename -force $sdf_file.part $sdf_file
puts "sdf $corner written to $sdf_file without $dropped scan input checks, $scaled delay lines derated by $derate"
