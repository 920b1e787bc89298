source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
set handoff_step $::env(HANDOFF_STEP)
set final_db $flow_dir/final.odb
set model_sdc_dir $handoff_dir/work/model_sdc
set handoff_corner ""
if {[info exists ::env(HANDOFF_CORNER)]} {
  set handoff_corner $::env(HANDOFF_CORNER)
}
if {![file exists $final_db]} {
  error "no final database $final_db"
}
if {$handoff_step ni {layout models sdf}} {
  error "no hand-off step $handoff_step"
}

# Bond pads have no timing view and no place in the netlist for
# simulation, and the parasitics leave them out, so they are taken off
# their nets in the sessions of one corner.
proc disconnect_bond_pads {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "COVER"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }
}

# CORNERS
# Cells, pads, memories and the capacitance scale of the extracted wires.
# The kit's extraction rules are nominal, so the slow and fast corners
# scale every capacitance by the spread of its maximum and minimum rule
# sets, as sign-off does. The memories have no -40 C view, so the fast
# corner takes the -55 C one.
set corner_views [dict create \
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12} \
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1} \
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}]

if {$handoff_step eq "layout"} {
  read_db $final_db

  # ABSTRACT AND NETLIST
  # Nothing is routed over a chip, so every layer in use blocks the whole die.
  write_abstract_lef -bloat_occupied_layers $handoff_dir/meerkat_toe.lef

  # Bond pads, pad and core fillers have no simulation model, so the
  # netlist for simulation and timing goes without them. The one for
  # layout checks keeps every cell and its supply pins.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/meerkat_toe.v
  write_verilog -include_pwr_gnd $handoff_dir/meerkat_toe_physical.v

  # MODE CONSTRAINTS FOR THE MODELS
  # The hand-off constraints without the board's driving cell, which the
  # model would count into every arc from an input.
  file mkdir $model_sdc_dir
  foreach mode [dict keys $mode_sdcs] {
    set source [open $handoff_dir/$mode.sdc]
    set copy [open $model_sdc_dir/$mode.sdc w]
    while {[gets $source line] >= 0} {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
      }
    }
    close $source
    close $copy
  }

  # PARASITICS
  # The final stage's own extraction, by OpenROAD in a session of its own
  # with the technology LEF's cut resistance, is the one that sign-off
  # makes of this layout, so the hand-off takes it as it is.
  set nominal_spef $flow_dir/meerkat_toe.spef
  if {![file exists $nominal_spef]} {
    error "no final extraction $nominal_spef"
  }

  # One copy a corner, differing only in the capacitance unit
  dict for {corner views} $corner_views {
    set scale [lindex $views 3]
    set source [open $nominal_spef]
    set copy [open $handoff_dir/meerkat_toe_$corner.spef w]
    fconfigure $source -translation binary
    fconfigure $copy -translation binary
    set scaled 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        puts $copy "*C_UNIT $scale PF"
        set scaled 1
        break
      }
      puts $copy $line
    }
    fcopy $source $copy
    close $source
    close $copy
    if {!$scaled} {
      error "$nominal_spef has no capacitance unit of 1 PF"
    }
  }
  exit
}

# ONE CORNER
# One corner a session, because several corners in one session give the
# fast model the slow corner's clock-to-output delays.
if {![dict exists $corner_views $handoff_corner]} {
  error "no corner $handoff_corner"
}
lassign [dict get $corner_views $handoff_corner] cell_view pad_view sram_view

# The model takes its nominal conditions from the library read last, so
# the standard cells come after the memories' -55 C views.
set libs {}
foreach master $sram_masters {
  set lib $platform_dir/lib/${master}_$sram_view.lib
  if {![file exists $lib]} {
    set lib $sram_dir/lib/${master}_$sram_view.lib
  }
  lappend libs $lib
}
lappend libs $platform_dir/lib/sg13g2_io_$pad_view.lib $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
foreach lib $libs {
  read_liberty $lib
}
read_db $final_db
disconnect_bond_pads
read_spef $handoff_dir/meerkat_toe_$handoff_corner.spef
report_parasitic_annotation

# DELAYS
# The board's drivers and loads and no mode, so that every arc of the
# clock muxes gets its delay. The scan flops keep their scan input
# checks, for simulation of scan shift. The router's own options come in
# SDF_ARGS.
if {$handoff_step eq "sdf"} {
  read_sdc constraints/board.sdc
  set sdf_args {}
  if {[info exists ::env(SDF_ARGS)]} {
    set sdf_args $::env(SDF_ARGS)
  }
  write_sdf -divider . -digits 4 -no_timestamp -no_version {*}$sdf_args $handoff_dir/meerkat_toe_$handoff_corner.sdf
  exit
}

# TIMING MODELS
foreach mode [dict keys $mode_sdcs] {
  read_constraints $model_sdc_dir/[file tail [dict get $mode_sdcs $mode]] $mode
  define_scene $mode -mode $mode -liberty $libs
}
foreach mode [dict keys $mode_sdcs] {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set model_file $handoff_dir/meerkat_toe_${mode}_$handoff_corner.lib
  write_timing_model -scene $mode -library_name meerkat_toe_${mode}_$handoff_corner -cell_name meerkat_toe $model_file
}
