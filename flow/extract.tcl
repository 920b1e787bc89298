source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Read from the LEF afresh, the cuts keep the technology's resistance. The
# flow's database holds a tenth of it, from the platform's wire values.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut [$layer getName] [$layer getResistance] ohm"
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
