# ============================================================================
# port_report.tcl  Write-port window and spread table, one corner
# ============================================================================

set check_name port_report
source [file join [file dirname [info script]] sta_load.tcl]
source [file join [file dirname [info script]] port_arrivals.tcl]

set table [file join $work rows-$corner.tsv]

# ----------------------------------------------------------------------------
# Rows for the table
# ----------------------------------------------------------------------------

set rows {}
for {set port 0} {$port < $write_ports} {incr port} {
  set figures [dict get $port_figures $port]
  if {[dict size $figures] == 0} {
    lappend rows [list $port $corner - - - - - - - - - - - - "no window check"]
    continue
  }
  set row [list $port $corner]
  foreach name {strobe late_earliest late_latest early_earliest early_latest spread rise_fall} {
    lappend row [format %.1f [dict get $figures $name]]
  }
  lappend row [dict get $figures rise_fall_pin] [format %.1f [dict get $figures widest]] \
    [format %.1f [dict get $figures former]] [format %.1f [dict get $figures setup]] \
    [format %.1f [dict get $figures hold]] [dict get $figures verdict]
  lappend rows $row
}

set file [open $table w]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file

foreach row $rows {
  puts [format "%-4s %-4s %8s %8s %8s %8s %8s %7s %6s %-15s %6s %7s %7s %7s  %s" {*}$row]
}
if {$port_failures > 0} {
  puts "port_report FAIL: $port_failures misses at corner $corner"
  exit 1
}
puts "port_report PASS: corner $corner"
