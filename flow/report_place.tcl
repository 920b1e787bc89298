source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
set mode $::env(REPORT_MODE)
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
read_layout $flow_dir/$stage.odb
read_constraints [dict get $mode_sdcs $mode]
set_flow_layers
estimate_parasitics -placement

# SLACK BY CLOCK
proc slack_by_group {report_file} {
  set channel [open $report_file]
  set group ""
  set result [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> check group]} {
      continue
    }
    if {$group ne "" && [regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
      dict lappend result $group $slack
    }
  }
  close $channel
  return $result
}

set summary_file $report_dir/${stage}_$mode.summary
set summary [open $summary_file.part w]
foreach {check delay} {setup max hold min} {
  set worst_file $report_dir/${stage}_${mode}_${check}_worst.rpt
  set failing_file $report_dir/${stage}_${mode}_${check}_failing.rpt
  report_checks -path_delay $delay -group_path_count 1 -digits 3 -format end > $worst_file
  report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -digits 3 -format end > $failing_file
  set failing [slack_by_group $failing_file]
  dict for {group slacks} [slack_by_group $worst_file] {
    set total 0.0
    if {[dict exists $failing $group]} {
      foreach slack [dict get $failing $group] {
        set total [expr {$total + $slack}]
      }
    }
    puts $summary [format "%s %s %s wns %.3f tns %.3f" $mode $group $check [lindex $slacks 0] $total]
  }
}
close $summary

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/${stage}_${mode}_hold.rpt

# CHECKS
check_unconstrained $report_dir/${stage}_${mode}_unconstrained.rpt
file rename -force $summary_file.part $summary_file
