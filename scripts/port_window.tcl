# ============================================================================
# port_window.tcl  Write-port window and spread at one corner
# ============================================================================

set check_name port_window
source [file join [file dirname [info script]] sta_load.tcl]

set spread_max_ps 60.0
set write_ports   $::env(CHECK_WRITE_PORTS)

# The 73 pins of write port k
proc data_pins {port} {
  set pins [list "wp_valid\[$port\]"]
  for {set bit [expr {64 * $port}]} {$bit < 64 * ($port + 1)} {incr bit} {
    lappend pins "wp_data\[$bit\]"
  }
  for {set bit [expr {8 * $port}]} {$bit < 8 * ($port + 1)} {incr bit} {
    lappend pins "wp_check\[$bit\]"
  }
  return $pins
}

set found [llength [get_ports -quiet {wp_strobe[*]}]]
if {$found != $write_ports} {
  puts "port_window FAIL: $found strobe ports, $write_ports expected"
  exit 1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Times in ps. The strobe edge is the rising edge at its pin, counted from
# the core edge that launched the data, and each arrival is counted from
# the strobe edge that samples it.
proc strobe_edge {end} {
  return [expr {1e12 * ([[$end target_clk_edge] time] + [$end target_clk_delay])}]
}

proc relative_arrival {end} {
  set period  [expr {1e12 * [[$end target_clk] period]}]
  set arrival [expr {1e12 * [$end data_arrival_time] - [strobe_edge $end]}]
  return [expr {$arrival - $period * ceil($arrival / $period)}]
}

# Slack, strobe edge and relative arrival of one pin's setup (max) or hold
# (min) check against its own port's strobe, or {} if it has none. A path
# end lasts only until the next search, so its figures are read at once.
proc window_check {port pin delay} {
  set found [find_timing_paths -to [get_ports $pin] -path_delay $delay]
  if {[llength $found] == 0} {
    return {}
  }
  set end [lindex $found 0]
  if {[$end is_unconstrained] || ![$end is_output_delay] || abs([$end slack]) > 1e-6
      || [get_full_name [$end target_clk]] ne "wp_strobe$port"} {
    return {}
  }
  return [list [expr {1e12 * [$end slack]}] [strobe_edge $end] [relative_arrival $end]]
}

# ----------------------------------------------------------------------------
# Margins, with uncertainty and OCV as the SDC sets them
# ----------------------------------------------------------------------------

# Each port's worst setup and hold slack over its 73 pins against the
# driver's window of 350 ps before and 300 ps after the strobe edge
set unconstrained 0
for {set port 0} {$port < $write_ports} {incr port} {
  set setup_worst 1e9
  set hold_worst  1e9
  foreach pin [data_pins $port] {
    set setup [window_check $port $pin max]
    set hold  [window_check $port $pin min]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
      puts "port_window: $pin has no window check against wp_strobe$port"
      incr unconstrained
      continue
    }
    set setup_worst [expr {min($setup_worst, [lindex $setup 0])}]
    set hold_worst  [expr {min($hold_worst, [lindex $hold 0])}]
  }
  dict set margins $port [list $setup_worst $hold_worst]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The window budget keeps OCV apart from the 60 ps spread, so arrivals are
# taken with the corner's own delays and no derate.
unset_timing_derate

set failures $unconstrained
puts [format "%-5s %-7s %9s %9s %9s %9s %9s %9s  %s" port corner strobe earliest latest spread setup hold verdict]
for {set port 0} {$port < $write_ports} {incr port} {
  set edge     -
  set earliest 1e9
  set latest   -1e9
  foreach pin [data_pins $port] {
    set setup [window_check $port $pin max]
    set hold  [window_check $port $pin min]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
      continue
    }
    set edge     [lindex $setup 1]
    set earliest [expr {min($earliest, [lindex $hold 2])}]
    set latest   [expr {max($latest, [lindex $setup 2])}]
  }
  lassign [dict get $margins $port] setup hold
  if {$edge eq "-"} {
    puts [format "%-5d %-7s %9s %9s %9s %9s %9s %9s  %s" $port $corner - - - - - - "no window check"]
    incr failures
    continue
  }
  set spread [expr {$latest - $earliest}]

  set verdict {}
  if {$setup < 0} {
    lappend verdict setup
  }
  if {$hold < 0} {
    lappend verdict hold
  }
  if {$spread > $spread_max_ps} {
    lappend verdict spread
  }
  if {[llength $verdict] > 0} {
    incr failures
    set verdict "miss: [join $verdict {, }]"
  } else {
    set verdict ok
  }
  puts [format "%-5d %-7s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $port $corner $edge $earliest \
    $latest $spread $setup $hold $verdict]
}

puts "port_window: ps; strobe from the launching core edge, arrivals from the strobe edge,\
setup and hold the worst slacks of the 73 pins"
if {$failures > 0} {
  puts "port_window FAIL: $failures misses at corner $corner"
  exit 1
}
puts "port_window PASS: corner $corner"
