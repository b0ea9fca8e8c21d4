# ============================================================================
# port_arrivals.tcl  Write-port arrivals, spreads and window margins
# ============================================================================

# Sourced after sta_load.tcl. Leaves one dict of figures per port in
# port_figures, empty for a port that lacks a check, and the count of such
# ports in port_failures. Times are in ps.

set spread_max_ps 60.0
set write_ports   $::env(CHECK_WRITE_PORTS)

proc port_pins {port} {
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
  puts "$::check_name FAIL: $found strobe ports, $write_ports expected"
  exit 1
}

# ----------------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------------

# One search over every write-port pin for each analysis and pin edge,
# keeping each pin's worst end. A path end lasts only until the next
# search, so its figures are read at once. A slack beyond a microsecond
# marks a pin without a check.
proc port_ends {delay direction} {
  set to [expr {$direction eq "any" ? "-to" : "-${direction}_to"}]
  set found {}
  foreach end [find_timing_paths $to [get_ports {wp_valid[*] wp_data[*] wp_check[*]}] \
                 -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || ![$end is_output_delay] || abs([$end slack]) > 1e-6} {
      continue
    }
    set clock [$end target_clk]
    dict set found [get_full_name [$end pin]] [list [get_full_name $clock] \
      [expr {1e12 * [$end slack]}] [expr {1e12 * [$end data_arrival_time]}] \
      [expr {1e12 * [[$end target_clk_edge] time]}] [expr {1e12 * [$end target_clk_delay]}] \
      [expr {1e12 * [$clock period]}]]
  }
  return $found
}

# An arrival counted from a strobe edge, in the cycle before that edge
proc before_strobe {arrival strobe period} {
  set relative [expr {$arrival - $strobe}]
  return [expr {$relative - $period * ceil($relative / $period)}]
}

# Margins keep the uncertainty and the OCV derate that the SDC sets.
set ends(max,any) [port_ends max any]
set ends(min,any) [port_ends min any]

# The window budget keeps OCV apart from the 60 ps spread, so arrivals are
# taken with the corner's own delays and no derate.
unset_timing_derate
foreach delay {max min} {
  foreach direction {rise fall} {
    set ends($delay,$direction) [port_ends $delay $direction]
  }
}

# ----------------------------------------------------------------------------
# Figures of each port
# ----------------------------------------------------------------------------

# Latest and earliest come from one analysis at a time: late arrivals
# against the late strobe edge, then early arrivals against the early one.
# The kit gives every pin capacitance as a range, so the clock paths of the
# registers and of the strobe differ by some 50 ps between the analyses at
# SS even without derate. That bound is common to every pin and to the
# strobe, and the setup and hold margins carry it. The former spread, late
# arrivals against the early strobe and early ones against the late strobe,
# is kept for comparison and the widest pin shows its share from one pin.
set port_figures  {}
set port_failures 0
for {set port 0} {$port < $write_ports} {incr port} {
  set clock   wp_strobe$port
  set missing 0
  foreach pin [port_pins $port] {
    foreach key [array names ends] {
      if {![dict exists $ends($key) $pin] || [lindex [dict get $ends($key) $pin] 0] ne $clock} {
        incr missing
      }
    }
  }
  if {$missing > 0} {
    puts "$::check_name: port $port, $missing pin edges with no window check against $clock"
    dict set port_figures $port {}
    incr port_failures
    continue
  }

  # Strobe edges of the setup cycle
  set first [lindex [port_pins $port] 0]
  lassign [dict get $ends(max,rise) $first] - - - edge_time early_delay period
  lassign [dict get $ends(min,rise) $first] - - - - late_delay
  set strobe_early [expr {$edge_time + $early_delay}]
  set strobe_late  [expr {$edge_time + $late_delay}]

  set late         {}
  set early        {}
  set former_late  {}
  set former_early {}
  set rise_fall     0.0
  set rise_fall_pin -
  set widest        0.0
  set widest_pin    -
  set setup         1e9
  set hold          1e9
  foreach pin [port_pins $port] {
    foreach direction {rise fall} {
      set arrival_late  [lindex [dict get $ends(max,$direction) $pin] 2]
      set arrival_early [lindex [dict get $ends(min,$direction) $pin] 2]
      set own_late($direction)  [before_strobe $arrival_late $strobe_late $period]
      set own_early($direction) [before_strobe $arrival_early $strobe_early $period]
      set own_former_late($direction)  [before_strobe $arrival_late $strobe_early $period]
      set own_former_early($direction) [before_strobe $arrival_early $strobe_late $period]
      lappend late         $own_late($direction)
      lappend early        $own_early($direction)
      lappend former_late  $own_former_late($direction)
      lappend former_early $own_former_early($direction)
    }

    set difference [expr {max(abs($own_late(rise) - $own_late(fall)),
                              abs($own_early(rise) - $own_early(fall)))}]
    if {$difference > $rise_fall} {
      set rise_fall     $difference
      set rise_fall_pin $pin
    }
    set own [expr {max($own_former_late(rise), $own_former_late(fall))
                   - min($own_former_early(rise), $own_former_early(fall))}]
    if {$own > $widest} {
      set widest     $own
      set widest_pin $pin
    }

    set setup [expr {min($setup, [lindex [dict get $ends(max,any) $pin] 1])}]
    set hold  [expr {min($hold, [lindex [dict get $ends(min,any) $pin] 1])}]
  }

  set figures [dict create strobe $strobe_early strobe_late $strobe_late]
  foreach {name set} [list late $late early $early] {
    set earliest [tcl::mathfunc::min {*}$set]
    set latest   [tcl::mathfunc::max {*}$set]
    dict set figures ${name}_earliest $earliest
    dict set figures ${name}_latest   $latest
    dict set figures ${name}_spread   [expr {$latest - $earliest}]
  }
  dict set figures spread [expr {max([dict get $figures late_spread], [dict get $figures early_spread])}]
  dict set figures former [expr {[tcl::mathfunc::max {*}$former_late] - [tcl::mathfunc::min {*}$former_early]}]
  dict set figures rise_fall     $rise_fall
  dict set figures rise_fall_pin $rise_fall_pin
  dict set figures widest        $widest
  dict set figures widest_pin    $widest_pin
  dict set figures setup         $setup
  dict set figures hold          $hold

  set misses {}
  if {$setup < 0} {
    lappend misses setup
  }
  if {$hold < 0} {
    lappend misses hold
  }
  if {[dict get $figures spread] > $spread_max_ps} {
    lappend misses spread
  }
  if {[llength $misses] > 0} {
    dict set figures verdict "miss: [join $misses {, }]"
    incr port_failures
  } else {
    dict set figures verdict ok
  }
  dict set port_figures $port $figures
}
