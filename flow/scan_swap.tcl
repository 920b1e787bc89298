# SCAN ENABLE NET
# The core side of the scan_en pad; the chains are stitched after the
# first placement, so SCD stays open until then.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_pad [pad_of_port $block scan_en]
set scan_enable [[$scan_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en_core]
  [$scan_pad findITerm p2c] connect $scan_enable
}

# FLOP SWAP
# The scan twin keeps the flop's name and every connection.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_swap_map $old_master]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap_map $old_master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# FLOPS THAT SYNTHESIS MADE AS SCAN CELLS
# Their scan pins were tied off; they join the chains like the others.
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  set scan_select [$inst findITerm SCE]
  if {$scan_data eq "NULL" || $scan_select eq "NULL"} {
    continue
  }
  if {[$scan_select getNet] ne $scan_enable} {
    $scan_select disconnect
    $scan_select connect $scan_enable
    $scan_data disconnect
  }
}

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_swap_map [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are left without scan"
}
