# ============================================================================
# flat_timing.tcl  Worst setup and hold across the hierarchy
# ============================================================================

set check_name flat_timing
source [file join [file dirname [info script]] sta_load.tcl]

report_parasitic_annotation

# Worst paths of each kind, for the record
set report [file join $work "paths_${mode}_${corner}.txt"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

set failures 0
puts [format "%-6s %-6s %-6s %9s %11s  %s" mode corner check slack tns "worst endpoint"]
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set ends  [find_timing_paths -path_delay $delay]
  set endpoint -
  if {[llength $ends] > 0} {
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  }
  if {![string is double -strict $slack] || $slack < 0} {
    incr failures
  }
  puts [format "%-6s %-6s %-6s %9.1f %11.1f  %s" $mode $corner $check $slack $total $endpoint]
}
puts "flat_timing: slacks in ps, paths in $report"

if {$failures > 0} {
  puts "flat_timing FAIL: negative slack in mode $mode at corner $corner"
  exit 1
}
puts "flat_timing PASS: mode $mode, corner $corner"
