# Worst slack of one mode and corner on the hand-off parasitics and
# constraints, in sign-off's classes: setup and hold at register and memory
# pins (input and register paths), and setup and hold at the outputs, by
# output delay or by a maximum delay to the port.
source scripts/load_corner.tcl

set report $::env(CHECK_REPORT)
set channel [open $report w]
# Path ends are read at once, since the next search frees them.
proc record_worst {worst_name check path_ends} {
  upvar 1 $worst_name worst
  foreach path_end $path_ends {
    set pin [get_full_name [$path_end pin]]
    if {[$path_end is_output_delay] || ([$path_end is_path_delay] && [string first / $pin] < 0)} {
      set class output_$check
    } elseif {[$path_end is_check] && ![regexp {/(RESET_B|RESET|SET_B)$} $pin]} {
      set class $check
    } else {
      continue
    }
    set slack [$path_end slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $pin]
    }
  }
}

foreach {check bound} {setup max hold min} {
  set worst [dict create]
  record_worst worst $check [find_timing_paths -path_delay $bound -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  record_worst worst $check [find_timing_paths -to [all_outputs] -path_delay $bound -group_path_count 1000 -endpoint_path_count 1]
  foreach class [list $check output_$check] {
    if {![dict exists $worst $class]} {
      error "no $class check found in $check_mode at $check_corner"
    }
    lassign [dict get $worst $class] slack pin
    puts $channel [format "%s %s %s %.4f %s" $check_mode $check_corner $class [sta::time_sta_ui $slack] $pin]
  }
}
close $channel
