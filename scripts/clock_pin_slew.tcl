set report_file $::env(CHECK_REPORT)
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)
set sdc_dir constraints
if {[info exists ::env(CHECK_SDC_DIR)]} {
  set sdc_dir $::env(CHECK_SDC_DIR)
}
set sdc_files [lsort [glob -nocomplain $sdc_dir/*.sdc]]

proc finish {result lines} {
  set channel [open $::report_file w]
  puts $channel "clock-pin slew, mode $::check_mode, corner $::check_corner"
  foreach line $lines {
    puts $channel $line
  }
  puts $channel "$result clock_pin_slew $::check_mode $::check_corner"
  close $channel
  puts "$result clock_pin_slew $::check_mode $::check_corner"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# CLOCK-PATH LIMITS IN THE CONSTRAINTS
# Commands are joined across continued lines before they are searched.
if {[llength $sdc_files] == 0} {
  finish FAIL [list "no constraints in $sdc_dir"]
}
set limited {}
set plain 0
foreach file $sdc_files {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    set command [string trim $line]
    if {![string match set_max_transition* $command]} {
      continue
    }
    if {[string first -clock_path $command] >= 0} {
      lappend limited "$file: $command"
    } else {
      incr plain
    }
  }
}
if {[llength $limited] == 0} {
  finish PASS [list \
    "[llength $sdc_files] constraint files read: [join $sdc_files {, }]" \
    "set_max_transition appears $plain times, never with -clock_path" \
    "The constraints set no clock-path slew limit, so no clock pin is measured."]
}

# LIMITS AS THE MODE SETS THEM
# The command is caught on its way into the timer, so the limit and the
# clocks are those of this mode's reading of the constraints.
set limits [dict create]
rename ::set_max_transition ::plain_set_max_transition
proc ::set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    foreach clock $objects {
      dict set ::limits [get_name $clock] $value
    }
  }
  ::plain_set_max_transition {*}$args
}
source scripts/load_corner.tcl

# EVERY PIN OF THE TREES
# Drivers and loads of each clock net from the pads inward: pad outputs,
# buffers, gates, muxes and the sinks' clock pins. The board drives the
# nets outside the pads.
set measured 0
set over {}
set worst [dict create]
foreach net [sta::find_all_clk_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $limits $name]} {
        continue
      }
      set slew [get_property $pin slew_max]
      incr measured
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin]]
      }
      if {$slew > [dict get $limits $name]} {
        lappend over [format "%s: %.3f ns at %s, over %s ns" $name $slew [get_full_name $pin] [dict get $limits $name]]
      }
    }
  }
}

set lines [list "layout      $layout_def" "parasitics  $parasitics"]
foreach entry $limited {
  lappend lines "limit       $entry"
}
dict for {name entry} $worst {
  lappend lines [format "%-12s limit %s ns, worst %.3f ns at %s" $name [dict get $limits $name] {*}$entry]
}
dict for {name value} $limits {
  if {![dict exists $worst $name]} {
    lappend over "$name: limited, but no pin of its tree was found"
  }
}
if {[dict size $limits] == 0} {
  lappend lines "This mode sets no clock-path slew limit."
}
lappend lines "$measured clock pins measured, [llength $over] over their limit"
foreach line [lrange $over 0 49] {
  lappend lines "FAIL $line"
}
finish [expr {[llength $over] == 0 ? "PASS" : "FAIL"}] $lines
