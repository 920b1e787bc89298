# Worst setup and hold slack of one mode and corner on the hand-off
# parasitics and constraints, over the checks at register and memory pins
# (input and register paths), as sign-off counts its setup and hold items.
source scripts/load_corner.tcl

set report $::env(CHECK_REPORT)
set channel [open $report w]
foreach {check bound} {setup max hold min} {
  set worst ""
  set where ""
  foreach path_end [find_timing_paths -path_delay $bound -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {![$path_end is_check] || [$path_end is_output_delay]} {
      continue
    }
    set pin [get_full_name [$path_end pin]]
    if {[regexp {/(RESET_B|RESET|SET_B|A_RESET_B|B_RESET_B)$} $pin]} {
      continue
    }
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where $pin
    }
  }
  if {$worst eq ""} {
    error "no $check check found in $check_mode at $check_corner"
  }
  puts $channel [format "%s %s %s %.4f %s" $check_mode $check_corner $check [sta::time_sta_ui $worst] $where]
}
close $channel
