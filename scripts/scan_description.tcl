source flow/settings.tcl
source flow/common.tcl
set layout_def $::env(CHECK_DEF)
set stitch_report $::env(STITCH_REPORT)
set shift_sdc $::env(SCAN_SDC)
set description_file $::env(SCAN_DESCRIPTION)
set order_file $::env(SCAN_ORDER)

foreach file [list $layout_def $stitch_report $shift_sdc] {
  if {![file exists $file]} {
    error "no file $file"
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]

# CHAINS AS STITCHED
# The flow's stitch report, as the restitch after the trees left it: each
# chain's flops in order with their clock edge, and its lockup latches.
set stitched [dict create]
set edge_of [dict create]
set chain ""
set channel [open $stitch_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+)$} $line -> chain]} {
    dict set stitched $chain {}
  } elseif {[regexp {^  lockup (\S+)$} $line -> name]} {
    dict lappend stitched $chain [list lockup $name]
  } elseif {[regexp {^  retime (\S+)$} $line -> name]} {
    dict lappend stitched $chain [list retime $name]
  } elseif {[regexp {^  (\S+) \S+ (rising|falling)$} $line -> name edge]} {
    dict lappend stitched $chain [list flop $name]
    dict set edge_of $name $edge
  } elseif {![regexp {^  \d+ flops, \d+ lockup latches$} $line]} {
    error "the stitch report has a line that can't be read: $line"
  }
}
close $channel
if {[dict size $stitched] != $scan_chain_count} {
  error "the stitch report holds [dict size $stitched] chains, not $scan_chain_count"
}

# CHAINS IN THE LAYOUT
# From each scan_in pad the shift path is followed through the buffers
# and delay cells that repair put on it, to the one scan input or lockup
# latch that it reaches, and on to the scan_out pad. Functional loads of
# a flop's output are passed over.
proc chain_loads {net scan_out_pin} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
        lappend found [list flop [$inst getName] $inverted $iterm]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list lockup [$inst getName] $inverted $iterm]
      } elseif {$pin eq "D" && [string match scan_retime_* [$inst getName]]} {
        lappend found [list retime [$inst getName] $inverted $iterm]
      } elseif {$iterm eq $scan_out_pin} {
        lappend found [list out [$inst getName] $inverted $iterm]
      } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set traced [dict create]
set shift_cells [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_pad [pad_of_port $block "scan_in\[$chain\]"]
  set out_pad [pad_of_port $block "scan_out\[$chain\]"]
  set out_pin [$out_pad findITerm c2p]
  set net [[$in_pad findITerm p2c] getNet]
  set elements {}
  while {1} {
    set loads [chain_loads $net $out_pin]
    if {[llength $loads] != 1} {
      error "chain $chain after [llength $elements] cells: the shift path reaches [llength $loads] scan inputs, lockup latches or outputs ([join [lmap load $loads {lindex $load 1}] {, }])"
    }
    lassign [lindex $loads 0] kind name inverted
    if {$inverted} {
      error "chain $chain reaches $name inverted"
    }
    if {$kind eq "out"} {
      break
    }
    if {[dict exists $shift_cells $name]} {
      error "chain $chain comes back to $name"
    }
    dict set shift_cells $name $chain
    lappend elements [list $kind $name]
    set inst [$block findInst $name]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chain $chain stops at $name, whose output is open"
    }
  }
  dict set traced $chain [list [$in_pad getName] [$out_pad getName] $elements]
}

# Every scan flop of the layout stands in one chain, and each chain is
# the one that the stitch report gives.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"
      && ![string match ${spare_prefix}* [$inst getName]]} {
    incr scan_flops
    if {![dict exists $shift_cells [$inst getName]]} {
      error "scan flop [$inst getName] is in no chain"
    }
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set layout_elements [lindex [dict get $traced $chain] 2]
  set report_elements [dict get $stitched $chain]
  if {$layout_elements ne $report_elements} {
    set index 0
    while {[lindex $layout_elements $index] eq [lindex $report_elements $index]} {
      incr index
    }
    error "chain $chain departs from the stitch report at cell $index: [lindex $layout_elements $index 1] in the layout, [lindex $report_elements $index 1] in the report"
  }
}

# SHIFT SETTINGS
# The shift clock and the pins held constant, from the scan_shift
# constraints
set shift_period ""
set constants {}
set channel [open $shift_sdc]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*create_clock\s+-name\s+clk_sys\s+-period\s+(\S+)} $line -> period]} {
    set shift_period $period
  } elseif {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\{[^\}]*\}|[^\]\s]+)\]} $line -> value ports]} {
    lappend constants "[join [string trim $ports "{}"] { }] at $value"
  }
}
close $channel
if {$shift_period eq ""} {
  error "$shift_sdc gives no clk_sys period"
}

# DESCRIPTION
set lines {}
lappend lines "# Written by scripts/scan_description.tcl from the final database (make handoff-text); do not edit."
lappend lines ""
lappend lines [format "Shift clock: the clk_sys pad at %s ns (%g MHz), which drives every clock tree in test mode." \
  $shift_period [expr {1000.0 / $shift_period}]]
lappend lines "Held during shift: [join $constants {, }]."
lappend lines "scan_en: 1 for shift, raised at least one whole cycle ahead of the first shift edge and held through shift; 0 for capture."
lappend lines "A chain's falling-edge flops stand at its head, so every flop adds exactly one shift cycle; lockup latches add none."
lappend lines ""
lappend lines [format "%-6s %-28s %-29s %6s %8s %8s" chain "scan in (pad)" "scan out (pad)" flops falling lockups]
set total 0
set lockup_lines {}
set retime_lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [dict get $traced $chain] in_pad out_pad elements
  set flops 0
  set falling 0
  set rising_seen 0
  set lockups {}
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "lockup"} {
      lappend lockups [list $name $flops]
      continue
    }
    if {$kind eq "retime"} {
      lappend retime_lines "chain $chain: $name, a rising-edge flop by the scan_in pad, forms one shift stage with the falling-edge head"
      continue
    }
    incr flops
    if {[dict get $edge_of $name] eq "falling"} {
      if {$rising_seen} {
        error "chain $chain: the falling-edge flop $name follows a rising-edge one"
      }
      incr falling
    } else {
      set rising_seen 1
    }
  }
  incr total $flops
  lappend lines [format "%-6d %-28s %-29s %6d %8d %8d" $chain "scan_in\[$chain\] ($in_pad)" "scan_out\[$chain\] ($out_pad)" \
    $flops $falling [llength $lockups]]
  foreach lockup $lockups {
    lassign $lockup name after
    lappend lockup_lines "chain $chain: $name after flop $after"
  }
}
if {$total != $scan_flops} {
  error "the chains hold $total flops, the layout $scan_flops scan flops"
}
lappend lines [format "%-6s %-28s %-29s %6d" total "" "" $total]
lappend lines ""
if {[llength $lockup_lines] > 0} {
  lappend lines "Lockup latches (open while their clock is low), counted in flops from scan in:"
  foreach line $lockup_lines {
    lappend lines "  $line"
  }
} else {
  lappend lines "No lockup latch."
}
if {[llength $retime_lines] > 0} {
  lappend lines "Retime flops (not counted in flops):"
  foreach line $retime_lines {
    lappend lines "  $line"
  }
}

set channel [open $description_file w]
puts $channel [join $lines "\n"]
close $channel

# ORDER
# Each chain from scan in to scan out, a cell a line, by the netlist's
# names
set channel [open $order_file w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [dict get $traced $chain] in_pad out_pad elements
  puts $channel "chain $chain scan_in\[$chain\]"
  foreach element $elements {
    lassign $element kind name
    if {$kind in {lockup retime}} {
      puts $channel "  $kind $name"
    } else {
      puts $channel "  [string map {\\ ""} $name] [dict get $edge_of $name]"
    }
  }
  puts $channel "end $chain scan_out\[$chain\]"
}
close $channel
puts "scan description: $scan_chain_count chains, $total flops, [llength $lockup_lines] lockup latches"
