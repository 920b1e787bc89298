# CLOCK OF EACH SCAN FLOP
# Walk back from the clock pin through buffers, inverters and clock gates
# to the cell that starts the tree (pad, mux); an odd number of inverters
# makes a falling-edge flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list open $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list port $inverted]
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_lgcp_* -
      sg13g2_slgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list [$inst getName] $inverted]
      }
    }
  }
}

# Owner and stage number of a synchroniser flop, from the register names
# of the synchroniser wrappers (sync_q1 ahead of sync_q2); stage 0 for any
# other flop.
proc synchroniser_stage {name} {
  if {[regexp {^(.*)[./]sync_q([0-9]+)(\$.*)?$} [string map {\\ ""} $name] -> owner stage]} {
    return [list $owner $stage]
  }
  return [list "" 0]
}

proc is_synchroniser {name} {
  set parts [split [string map {\\ ""} $name] "./"]
  foreach part [lrange $parts 0 end-1] {
    foreach pattern $::synchroniser_patterns {
      if {[string match $pattern $part]} {
        return 1
      }
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source falling
  if {$source eq "open" || $source eq "port"} {
    error "scan flop [$inst getName] has no clock tree"
  }
  lassign [$inst getLocation] x y
  lassign [synchroniser_stage [$inst getName]] owner stage
  lappend flops [dict create inst $inst source $source falling $falling \
    sync [is_synchroniser [$inst getName]] owner $owner stage $stage x $x y $y]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "no scan flops to stitch"
}

# ORDER
# Falling-edge flops lead, so each of them adds a stage ahead of the
# rising-edge ones. Each clock tree is walked in bands of rows, back and
# forth, and the chains are cut from that one sequence.
set band [expr {4 * $row_height * $dbu}]
set groups [dict create]
foreach flop $flops {
  set key [list [expr {![dict get $flop falling]}] [dict get $flop source]]
  dict lappend groups $key $flop
}
set sequence {}
foreach key [lsort [dict keys $groups]] {
  set ordered [lsort -command {apply {{a b} {
    set band_a [expr {int([dict get $a y] / $::band)}]
    set band_b [expr {int([dict get $b y] / $::band)}]
    if {$band_a != $band_b} {
      return [expr {$band_a - $band_b}]
    }
    set direction [expr {$band_a % 2 ? -1 : 1}]
    return [expr {$direction * ([dict get $a x] - [dict get $b x])}]
  }}} [dict get $groups $key]]

  # The stages of a synchroniser go in together, first stage ahead, where
  # the walk meets the first of them. A first stage then feeds its own
  # second stage in shift too, never a lockup latch or a scan output,
  # which the crossing check would take as a second load.
  set stages [dict create]
  foreach flop $ordered {
    if {[dict get $flop stage] > 0} {
      dict lappend stages [dict get $flop owner] $flop
    }
  }
  foreach flop $ordered {
    set owner [dict get $flop owner]
    if {[dict get $flop stage] == 0} {
      lappend sequence $flop
    } elseif {[dict exists $stages $owner]} {
      lappend sequence {*}[lsort -command {apply {{a b} {
        expr {[dict get $a stage] - [dict get $b stage]}
      }}} [dict get $stages $owner]]
      dict unset stages $owner
    }
  }
}

# A chain never ends on a synchroniser flop. The last plain flop of the
# last tree moves to the end of the sequence, and every other cut moves
# on past the synchroniser that it would split.
if {[dict get [lindex $sequence end] sync]} {
  set tail_source [dict get [lindex $sequence end] source]
  set moved 0
  for {set index [expr {$flop_count - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $sequence $index]
    if {![dict get $flop sync] && [dict get $flop source] eq $tail_source} {
      set sequence [lreplace $sequence $index $index]
      lappend sequence $flop
      set moved 1
      break
    }
  }
  if {!$moved} {
    error "the last scan chain can only end on a synchroniser"
  }
}
set cuts {0}
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
  set cut [expr {$chain * $flop_count / $scan_chain_count}]
  while {$cut < $flop_count && [dict get [lindex $sequence [expr {$cut - 1}]] sync]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $flop_count
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [lindex $cuts $chain]
  set last [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]
  if {$last < $first} {
    error "scan chain $chain has no flops"
  }
  lappend chains [lrange $sequence $first $last]
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set retime_flop sg13g2_dfrbpq_1
set report [open $report_dir/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in_pad [pad_of_port $block "scan_in\[$chain\]"]
  set previous_net [output_net $scan_in_pad p2c]
  set previous ""
  set chain_lockups 0
  puts $report "chain $chain"

  # A falling-edge head would take scan_in half a cycle after its launch,
  # with no more setup than the head's clock latency over the way from the
  # pad. A rising-edge flop by the pad, on the core tree, takes it a whole
  # cycle after launch instead and hands it to the head half a cycle
  # later, so the two form one shift stage. Its hold against the pad is
  # repaired with the rest.
  if {[dict get [lindex $chains $chain 0] falling]} {
    set box [$scan_in_pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - round(2 * $row_height * $dbu)}]
    set tie [add_cell $tie_high_cell scan_retime_tie_$chain $x $y]
    set retime [add_cell $retime_flop scan_retime_$chain $x $y]
    [$retime findITerm CLK] connect [[[pad_of_port $block clk_sys] findITerm p2c] getNet]
    [$retime findITerm RESET_B] connect [output_net $tie L_HI]
    [$retime findITerm D] connect $previous_net
    set previous_net [output_net $retime Q]
    puts $report "  retime [$retime getName]"
  }
  foreach member [lindex $chains $chain] {
    set inst [dict get $member inst]

    # Lockup latch where the chain changes tree between flops of one edge.
    # It opens while the launching flop's clock pin is low, so it passes
    # the bit half a cycle after launch and holds it past the capturing
    # edge. A falling-edge flop into a rising-edge one needs none, since
    # the capture comes half a cycle after the launch; a latch there that
    # opened on the low pin would add a shift stage.
    if {$previous ne "" && [dict get $previous falling] != [dict get $member falling]} {
      if {[dict get $member falling]} {
        error "scan chain $chain: falling-edge [$inst getName] follows a rising-edge flop"
      }
    } elseif {$previous ne "" && [dict get $previous source] ne [dict get $member source]} {
      set launching [dict get $previous inst]
      lassign [$launching getLocation] x y
      set tie [add_cell $tie_high_cell scan_tie_${chain}_$chain_lockups $x $y]
      set tie_net [output_net $tie L_HI]
      set latch [add_cell $lockup_open_low scan_lockup_${chain}_$chain_lockups $x $y]
      [$latch findITerm GATE_N] connect [[$launching findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      set previous_net [output_net $latch Q]
      puts $report "  lockup [$latch getName]"
      incr chain_lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous $member
    puts $report "  [$inst getName] [dict get $member source] [expr {[dict get $member falling] ? "falling" : "rising"}]"
  }

  # Chain end onto the scan_out pad, replacing the tie-off of the netlist
  set out_pad [pad_of_port $block "scan_out\[$chain\]"]
  set out_pin [$out_pad findITerm c2p]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tielo" || [[$tie getMaster] getName] eq "sg13g2_tiehi"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  puts $report "  [llength [lindex $chains $chain]] flops, $chain_lockups lockup latches"
  incr lockups $chain_lockups
}
close $report
puts "scan stitch: $flop_count flops in $scan_chain_count chains, $lockups lockup latches"

# FIRST STAGES
# Every synchroniser first stage feeds scan flops of its own tree and
# edge alone: no lockup latch and no scan_out pad.
set flop_of [dict create]
foreach flop $flops {
  dict set flop_of [[dict get $flop inst] getName] $flop
}
set faults 0
foreach flop $flops {
  if {[dict get $flop stage] != 1} {
    continue
  }
  set inst [dict get $flop inst]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    set name [$load getName]
    set allowed [dict exists $flop_of $name]
    if {$allowed} {
      set other [dict get $flop_of $name]
      set allowed [expr {[dict get $other source] eq [dict get $flop source]
                         && [dict get $other falling] == [dict get $flop falling]}]
    }
    if {!$allowed} {
      puts "synchroniser first stage [$inst getName] feeds $name/[[$iterm getMTerm] getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "$faults synchroniser first stages feed a lockup latch, a scan output or another tree"
}
