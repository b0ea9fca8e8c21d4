# ============================================================================
# clock_tree.tcl  Core and lane clock insertion and skew, flat
# ============================================================================

set check_name clock_tree
source [file join [file dirname [info script]] sta_load.tcl]

# Clock, then its insertion and skew limits in ps
set limits {
  core_clk   {595 100}
  lane_clk*  {350  80}
}

# The limits are figures of the tree itself, so latencies are taken with
# the corner's own delays and no derate.
unset_timing_derate

# ----------------------------------------------------------------------------
# Latency of every register clock pin
# ----------------------------------------------------------------------------

# The SRAMs' clock pins count in the skew like any register's, and are
# listed as a group of their own.
proc latencies {clock} {
  set edge  [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set found {}
  foreach pin [get_pins -quiet [all_registers -rise_clock $clock -clock_pins]] {
    set name     [get_property $pin full_name]
    set cell     [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set group [expr {[string match fakeregfile_* $cell] ? "sram" : "top"}]
    regexp {^(u_chan\d+)/} $name -> group
    dict lappend found $group [expr {$arrival - $edge}]
  }
  return $found
}

set failures 0
puts [format "%-12s %-10s %7s %9s %9s %9s %9s  %s" clock registers count earliest insertion skew limits verdict]

foreach {pattern limit} $limits {
  lassign $limit insertion_max skew_max
  set clocks [lsort -dictionary [lmap clock [get_clocks -quiet $pattern] {get_full_name $clock}]]
  if {[llength $clocks] == 0} {
    puts "clock_tree: no clock matches $pattern"
    incr failures
  }
  foreach clock $clocks {
    set groups [latencies $clock]
    set all {}
    dict for {group values} $groups {
      lappend all {*}$values
    }
    if {[llength $all] == 0} {
      puts [format "%-12s %-10s %7d %9s %9s %9s %4d/%-4d  %s" $clock all 0 - - - $insertion_max $skew_max "no register"]
      incr failures
      continue
    }

    # Each level's own tree, then the whole hierarchy against the limits
    if {[dict size $groups] > 1} {
      foreach group [lsort -dictionary [dict keys $groups]] {
        set values [dict get $groups $group]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%-12s %-10s %7d %9.1f %9.1f %9.1f %9s  %s" $clock $group [llength $values] \
          $low $high [expr {$high - $low}] "" ""]
      }
    }
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set skew [expr {$high - $low}]
    set verdict {}
    if {$high > $insertion_max} {
      lappend verdict insertion
    }
    if {$skew > $skew_max} {
      lappend verdict skew
    }
    if {[llength $verdict] > 0} {
      incr failures
      set verdict "miss: [join $verdict {, }]"
    } else {
      set verdict ok
    }
    puts [format "%-12s %-10s %7d %9.1f %9.1f %9.1f %4d/%-4d  %s" $clock all [llength $all] \
      $low $high $skew $insertion_max $skew_max $verdict]
  }
}

puts "clock_tree: latencies in ps from the clock pin to the register clock pins, corner $corner"
if {$failures > 0} {
  puts "clock_tree FAIL: $failures misses at corner $corner"
  exit 1
}
puts "clock_tree PASS: corner $corner"
