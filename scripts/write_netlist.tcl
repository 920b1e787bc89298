source flow/settings.tcl
set layout_def $::env(CHECK_DEF)
set netlist_file $::env(CHECK_NETLIST)

if {![file exists $layout_def]} {
  error "no layout $layout_def"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_def

# Bond pads, corners and fillers have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist_file
