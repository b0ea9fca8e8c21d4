# ============================================================================
# flat_timing.tcl  Worst setup and hold across the hierarchy
# ============================================================================

set check_name flat_timing
source [file join [file dirname [info script]] sta_load.tcl]

report_parasitic_annotation

# ----------------------------------------------------------------------------
# Partition exceptions
# ----------------------------------------------------------------------------

# The top's SDC sees each partition as its pins. The partition's own
# crossings, reset bounds and case analysis are mapped onto every instance,
# and a command that cannot be mapped fails the check.
if {[llength $block_instances] > 0} {
  set block_sdc [expr {[info exists ::env(CHECK_BLOCK_SDC)] ? $::env(CHECK_BLOCK_SDC) : ""}]
  if {$block_sdc eq ""} {
    puts "flat_timing FAIL: missing constraints for $block_module ($mode, $corner)"
    exit 1
  }
  foreach path $block_sdc {
    if {![file exists $path]} {
      puts "flat_timing FAIL: missing $path ($mode, $corner)"
      exit 1
    }
  }

  source [file join [file dirname [info script]] partition_sdc.tcl]
  foreach instance $block_instances {
    foreach path $block_sdc {
      if {[catch {partition_sdc::translate $path $instance} count]} {
        puts "flat_timing FAIL: $count"
        exit 1
      }
      set map {}
      dict for {name clocks} $partition_sdc::mapped {
        lappend map "$name=[join [lmap clock $clocks {get_name $clock}] +]"
      }
      puts [format "%-8s %-22s %3d mapped %3d dropped  clocks %s" \
              $instance [file tail $path] $count $partition_sdc::dropped [join $map]]
    }
  }

  if {[catch {partition_sdc::commit} message]} {
    puts "flat_timing FAIL: $message"
    exit 1
  }

  set record [file join $work "partition_exceptions_${mode}_${corner}.txt"]
  set file [open $record w]
  puts $file [join $partition_sdc::applied "\n"]
  close $file
  puts "flat_timing: [llength $partition_sdc::applied] partition commands, listed in $record"
}

# Worst paths of each kind, for the record
set report [file join $work "paths_${mode}_${corner}.txt"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

set failures 0
puts [format "%-6s %-6s %-6s %9s %11s  %s" mode corner check slack tns "worst path"]
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set ends  [find_timing_paths -path_delay $delay -sort_by_slack]
  set endpoint -
  if {[llength $ends] > 0} {
    set worst    [lindex $ends 0]
    set endpoint "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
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
