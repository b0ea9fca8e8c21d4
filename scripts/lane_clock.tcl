# ============================================================================
# lane_clock.tcl  Lane clock insertion and skew per lane, flat
# ============================================================================

set check_name lane_clock
source [file join [file dirname [info script]] sta_load.tcl]

# Insertion and skew limits in ps
set insertion_limit 350
set skew_limit      80

# The limits are figures of the tree itself, so latencies are taken with
# the corner's own delays and no derate.
unset_timing_derate

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Lane k is the clock on the top's port lane_clk[k]. It must reach the
# registers of exactly one partition instance, through that instance's
# lane_clk pin.
set lanes {}
foreach port [get_ports -quiet {lane_clk[*]}] {
  if {[regexp {^lane_clk\[(\d+)\]$} [get_full_name $port] -> lane]} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]

set failures 0
if {[llength $lanes] == 0} {
  puts "lane_clock: $top has no port lane_clk\[k\]"
  incr failures
}

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# The arrival at a partition pin is taken at the first cells inside it.
proc pin_arrival {instance pin_name} {
  set net [get_nets -quiet $instance/$pin_name]
  if {[llength $net] != 1} {
    return ""
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set arrival [rise_arrival $pin]
      if {$arrival ne ""} {
        lappend found $arrival
      }
    }
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$found]
}

puts [format "%-10s %-11s %-9s %9s %9s %9s %9s %9s  %s" \
        clock port instance registers "at pin" earliest insertion skew verdict]

foreach lane $lanes {
  set port_name "lane_clk\[$lane\]"
  set clock [get_clocks -quiet lane_clk$lane]
  set sources [expr {[llength $clock] == 1 ? [get_property $clock sources] : {}}]
  if {[llength $sources] != 1 || [get_full_name [lindex $sources 0]] ne $port_name} {
    puts [format "%-10s %-11s %-9s %9s %9s %9s %9s %9s  %s" lane_clk$lane $port_name - - - - - - \
            "no clock lane_clk$lane on the port"]
    incr failures
    continue
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]

  # Register clock pins by the instance that holds them
  set groups {}
  foreach pin [get_pins -quiet [all_registers -rise_clock $clock -clock_pins]] {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set group top
    regexp {^([^/]+)/} [get_full_name $pin] -> group
    if {$group ni $block_instances} {
      set group top
    }
    dict lappend groups $group [expr {$arrival - $edge}]
  }

  set instances [dict keys $groups]
  if {[llength $instances] != 1 || [lindex $instances 0] eq "top"} {
    set where [expr {[llength $instances] == 0 ? "no register" : "registers in [join [lsort $instances] {, }]"}]
    puts [format "%-10s %-11s %-9s %9s %9s %9s %9s %9s  %s" lane_clk$lane $port_name - - - - - - \
            "miss: $where"]
    incr failures
    continue
  }

  set instance [lindex $instances 0]
  set values   [dict get $groups $instance]
  set at_pin   [pin_arrival $instance lane_clk]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest   [tcl::mathfunc::max {*}$values]
  set skew     [expr {$latest - $earliest}]

  set verdict {}
  if {$at_pin eq ""} {
    lappend verdict "not through $instance/lane_clk"
    set at_pin -
  } else {
    set at_pin [format %.1f [expr {$at_pin - $edge}]]
  }
  if {$latest > $insertion_limit} {
    lappend verdict insertion
  }
  if {$skew > $skew_limit} {
    lappend verdict skew
  }
  if {[llength $verdict] > 0} {
    incr failures
    set verdict "miss: [join $verdict {, }]"
  } else {
    set verdict ok
  }
  puts [format "%-10s %-11s %-9s %9d %9s %9.1f %9.1f %9.1f  %s" lane_clk$lane $port_name $instance \
          [llength $values] $at_pin $earliest $latest $skew $verdict]
}

puts "lane_clock: ps from the port to the register clock pins, corner $corner, limits $insertion_limit insertion and $skew_limit skew"
if {$failures > 0} {
  puts "lane_clock FAIL: $failures lanes miss at corner $corner"
  exit 1
}
puts "lane_clock PASS: [llength $lanes] lanes, corner $corner"
