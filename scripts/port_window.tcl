# ============================================================================
# port_window.tcl  Write-port window and spread at one corner
# ============================================================================

set check_name port_window
source [file join [file dirname [info script]] sta_load.tcl]
source [file join [file dirname [info script]] port_arrivals.tcl]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set columns {port corner strobe late early spread rise-fall widest former setup hold verdict}
puts [format "%-5s %-7s %9s %9s %9s %9s %9s %9s %9s %9s %9s  %s" {*}$columns]
for {set port 0} {$port < $write_ports} {incr port} {
  set figures [dict get $port_figures $port]
  if {[dict size $figures] == 0} {
    puts [format "%-5d %-7s %9s %9s %9s %9s %9s %9s %9s %9s %9s  %s" $port $corner - - - - - - - - - \
      "no window check"]
    continue
  }
  set values {}
  foreach name {strobe late_spread early_spread spread rise_fall widest former setup hold} {
    lappend values [dict get $figures $name]
  }
  puts [format "%-5d %-7s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $port $corner \
    {*}$values [dict get $figures verdict]]
}

puts "port_window: ps; strobe the early strobe edge from the launching core edge; late and early the\
spreads of the 73 pins, both edges pooled, within the late and within the early analysis, and spread\
the larger; rise-fall the worst pin's rise-to-fall difference within one analysis; widest one pin's\
late minus early arrival and former the latest late minus the earliest early arrival, for\
information; setup and hold the worst slacks of the 73 pins"
if {$port_failures > 0} {
  puts "port_window FAIL: $port_failures misses at corner $corner"
  exit 1
}
puts "port_window PASS: corner $corner"
