# ============================================================================
# compare_boundary.tcl  Top timing view against flat timing
# ============================================================================

# The flat design is loaded by the project's loader with the hand-off
# constraints, less the port delays and driving cells. Every boundary arc
# of the top's view is then measured again on the flat paths, the way
# write_timing_model defines it: an input switches at the clock edge with
# no driver, and an output drives the load of the SDC.

set check_name compare_boundary
source [file join [file dirname [info script]] .. .. scripts sta_load.tcl]

set view_lib   $::env(COMPARE_VIEW)
set margin_ps  $::env(COMPARE_MARGIN)
set agree_ps   $::env(COMPARE_AGREE)
set report     $::env(COMPARE_REPORT)

# write_timing_model leaves out the derates. The top's SDC derates the
# view's delay arcs where it is instantiated, but not its setup and hold,
# so the clock-to-output of the view is compared with the late derate
# applied. COMPARE_OCV=0 compares both sides without derates instead.
set late_derate  1.0
set early_derate 1.0
if {[info exists ::env(COMPARE_OCV)] && !$::env(COMPARE_OCV)} {
  unset_timing_derate
} else {
  foreach sdc $::env(CHECK_SDC) {
    set file [open $sdc]
    set text [read $file]
    regexp -line {^set_timing_derate -late (\S+)$} $text -> late_derate
    regexp -line {^set_timing_derate -early (\S+)$} $text -> early_derate
    close $file
  }
}

# As in the view's session, each strobe is timed as a path from core_clk
foreach clock [get_clocks -quiet wp_strobe*] {
  delete_generated_clock $clock
}

# ----------------------------------------------------------------------------
# Arcs of the view
# ----------------------------------------------------------------------------

# {pin related type} -> {rise fall}. Setup and hold arcs are scalars.
# Output arcs are tables against the whole net load. The view gives each
# output its own wire to the port as pin capacitance, which a timer adds to
# the load on the pin, so the tables are read at the SDC's load plus that
# capacitance.
proc table_value {index values load} {
  set index  [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last   [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set loads {}
foreach sdc $::env(CHECK_SDC) {
  set file [open $sdc]
  foreach {line load ports} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} [read $file]] {
    foreach port $ports {
      dict set loads $port $load
    }
  }
  close $file
}

# Outputs under a setup false path have no late path in flat timing,
# while the view still gives their clock-to-output
set setup_false {}
foreach sdc $::env(CHECK_SDC) {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^set_false_path -setup\s.*-to (.*)$} $line -> targets]} {
      foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $targets] {
        dict set setup_false $port 1
      }
    }
  }
}

proc port_load {port} {
  upvar #0 loads loads pin_caps pin_caps
  set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
  return [expr {$load + ([dict exists $pin_caps $port] ? [dict get $pin_caps $port] : 0.0)}]
}

set file [open $view_lib]
set lines [split [read $file] "\n"]
close $file

# The capacitance of a bus group follows its last bit's, so each pin keeps
# the first value after its name.
set arcs     {}
set pin_caps {}
set pin      ""
set related  ""
set type     ""
set group    ""
set index    ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {$related eq "" && ![dict exists $pin_caps $pin]
            && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+);} $line -> capacitance]} {
    dict set pin_caps $pin $capacitance
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group]} {
    set index ""
  } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
  } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
    set side [dict get {rise_constraint 0 fall_constraint 1 cell_rise 0 cell_fall 1
                        rise_transition - fall_transition -} $group]
    if {$side eq "-" || $related eq ""} {
      continue
    }
    if {$index eq ""} {
      set value $values
    } else {
      set value [table_value $index $values [port_load $pin]]
    }
    set key [list $pin $related $type]
    if {![dict exists $arcs $key]} {
      dict set arcs $key {{} {}}
    }
    dict set arcs $key [lreplace [dict get $arcs $key] $side $side $value]
  }
}
puts "compare_boundary: [dict size $arcs] arcs in [file tail $view_lib]"
if {[dict size $arcs] == 0} {
  puts "compare_boundary FAIL: no arc read from $view_lib"
  exit 1
}

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

# A path end lasts only until the next search, so each is read at once.
# Figures are in ps. Setup and hold follow write_timing_model: the data
# arrival against the capture clock's latency, with the check's own margin.
proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

proc clock_of {name} {
  return [get_clocks [string map {[ "" ] ""} $name]]
}

# Launching clock and clock edge of a path end
proc start_of {end} {
  set start [[$end path] start_path]
  regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$start tag] -> clock edge
  return [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
}

# Setup and hold arcs of one input against one clock, over the endpoints
# of its fanout, for either transition at the input
proc input_figures {port clock} {
  set found {}
  set endpoints [get_fanout -from [get_ports $port] -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    return $found
  }
  foreach edge {rise fall} side {0 1} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -to $endpoints -path_delay min_max \
                -group_path_count [expr {2 * [llength $endpoints] + 10}] -endpoint_path_count 2]
    foreach end $ends {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL"
          || [get_full_name [$end target_clk]] ne [get_full_name $clock]} {
        continue
      }
      set arrival [ps [$end data_arrival_time]]
      set latency [ps [$end target_clk_delay]]
      set check   [ps [$end margin]]
      if {[$end min_max] eq "max"} {
        set key setup_rising
        set value [expr {$arrival - $latency + $check}]
      } else {
        set key hold_rising
        set value [expr {$latency - $arrival + $check}]
      }
      if {![dict exists $found $key $side] || $value > [dict get $found $key $side]} {
        dict set found $key $side $value
      }
    }
  }
  return $found
}

# Latest and earliest clock-to-output of one output, by launching clock,
# clock edge and output transition
proc output_figures {port} {
  set found {}
  set ends [find_timing_paths -to [get_ports $port] -path_delay min_max \
              -group_path_count 16 -endpoint_path_count 16]
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    lassign [start_of $end] clock launch
    set key     [dict get {rise rising_edge fall falling_edge} $launch]
    set side    [expr {[$end end_transition] eq "^" ? 0 : 1}]
    set period  [ps [[get_clocks $clock] period]]
    set offset  [expr {$launch eq "rise" ? 0.0 : $period / 2}]
    set arrival [expr {[ps [$end data_arrival_time]] - $offset}]
    set arrival [expr {$arrival - $period * floor($arrival / $period)}]
    set bound   [$end min_max]
    if {![dict exists $found $clock $key $bound $side]
        || ($bound eq "max" && $arrival > [dict get $found $clock $key $bound $side])
        || ($bound eq "min" && $arrival < [dict get $found $clock $key $bound $side])} {
      dict set found $clock $key $bound $side $arrival
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set compared  0
set spread    {}
set unmatched {}
set excepted  {}
set worst     0.0
set worst_arc ""
set rows      {}
set groups    {}

# Figures are grouped by port, arc and clock, bus bits and lane numbers
# dropped: lane_data hold_rising lane_clk
proc arc_group {pin related type} {
  regsub {\[[0-9]+\]$} $pin {} port
  regsub {(\[[0-9]+\]|[0-9]+)$} [string map {"[" "" "]" ""} $related] {} clock
  regsub {[0-9]+$} $clock {} clock
  return "$port $type $clock"
}

proc record {pin related type side view flat} {
  upvar #0 compared compared worst worst worst_arc worst_arc rows rows spread spread groups groups
  set difference [expr {$view - $flat}]
  incr compared
  dict lappend spread $type $difference
  dict lappend groups [arc_group $pin $related $type] [list $difference "$pin $related [lindex {rise fall} $side]"]
  lappend rows [format "%-22s %-14s %-13s %-4s %9.1f %9.1f %7.1f" $pin $related $type \
    [lindex {rise fall} $side] $view $flat $difference]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_arc "$pin $related $type [lindex {rise fall} $side]"
  }
}

# Every output is an endpoint of each clock that the view relates it to
dict for {key values} $arcs {
  lassign $key pin related type
  if {$type in {rising_edge falling_edge}} {
    set_output_delay 0 -clock [clock_of $related] -add_delay [get_ports $pin]
  }
}

set early_gap 0.0
set outputs   {}
dict for {key values} $arcs {
  lassign $key pin related type
  if {$type ni {rising_edge falling_edge}} {
    continue
  }
  if {![dict exists $outputs $pin]} {
    dict set outputs $pin [output_figures $pin]
    if {[dict size $outputs] % 200 == 0} {
      puts "compare_boundary: [dict size $outputs] outputs measured"
    }
  }
  set clock [get_full_name [clock_of $related]]
  set flat  [dict get $outputs $pin]
  set matched 0
  set missing {}
  foreach side {0 1} {
    set view [lindex $values $side]
    if {$view eq ""} {
      continue
    }
    if {![dict exists $flat $clock $type max $side]} {
      lappend missing [lindex {rise fall} $side]
      continue
    }
    record $pin $related $type $side [expr {$view * $late_derate}] [dict get $flat $clock $type max $side]
    incr matched
    if {[dict exists $flat $clock $type min $side]} {
      set early_gap [expr {max($early_gap, $view * $early_derate - [dict get $flat $clock $type min $side])}]
    }
  }

  # An output transition that no flat path makes is still timed by a
  # parent, so it counts as an arc without a flat path.
  if {!$matched && [dict exists $setup_false $pin]} {
    lappend excepted "$pin $related $type"
  } elseif {[llength $missing] > 0} {
    lappend unmatched "$pin $related $type [join $missing /]"
  }
}
unset_output_delay [all_outputs]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each input switches at the edge of every clock the view relates it to
dict for {key values} $arcs {
  lassign $key pin related type
  if {$type in {setup_rising hold_rising}} {
    set_input_delay 0 -clock [clock_of $related] -add_delay [get_ports $pin]
  }
}

set figures {}
dict for {key values} $arcs {
  lassign $key pin related type
  if {$type ni {setup_rising hold_rising}} {
    continue
  }
  if {![dict exists $figures $pin $related]} {
    dict set figures $pin $related [input_figures $pin [clock_of $related]]
    if {[dict size $figures] % 200 == 0} {
      puts "compare_boundary: [dict size $figures] inputs measured"
    }
  }
  set flat [dict get $figures $pin $related]
  set matched 0
  foreach side {0 1} {
    set view [lindex $values $side]
    if {$view eq "" || ![dict exists $flat $type $side]} {
      continue
    }
    record $pin $related $type $side $view [dict get $flat $type $side]
    incr matched
  }
  if {!$matched} {
    lappend unmatched "$pin $related $type"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report w]
puts $file [format "%-22s %-14s %-13s %-4s %9s %9s %7s" pin clock arc edge view flat diff]
foreach row $rows {
  puts $file $row
}
foreach arc $unmatched {
  puts $file "no flat path: $arc"
}
foreach arc $excepted {
  puts $file "setup false path: $arc"
}
close $file

puts [format "compare_boundary: %s, %d figures, worst view minus flat %.1f ps (%s), margin %s ps, late derate %s" \
  $corner $compared $worst $worst_arc $margin_ps $late_derate]
puts [format "compare_boundary: the view's clock-to-output with the early derate lies up to %.1f ps above the flat earliest" $early_gap]
dict for {type differences} $spread {
  set sum 0.0
  foreach difference $differences {
    set sum [expr {$sum + $difference}]
  }
  puts [format "compare_boundary: %-13s %5d figures, view minus flat from %7.1f to %7.1f ps, mean %7.1f ps" \
    $type [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
    [expr {$sum / [llength $differences]}]]
}
if {[llength $excepted] > 0} {
  puts "compare_boundary: [llength $excepted] clock-to-output arcs not compared, to outputs under a setup false path"
}
foreach arc [lrange $unmatched 0 9] {
  puts "compare_boundary: no flat path for $arc"
}

# ----------------------------------------------------------------------------
# Bounds by arc group
# ----------------------------------------------------------------------------

# A negative difference is the view being optimistic, and no group may be
# more optimistic than the margin. The functional data groups must also
# agree within the second bound on the pessimistic side. The other groups
# report their pessimism with its cause, because a single-value view
# cannot follow it there.
set functional {cmd_valid cmd_tag cmd_pc cmd_sid rdret_in lane_valid lane_header lane_data
                wp_data wp_check wp_valid wp_strobe rdret_out lane_credit}
set informed {
  scan_in       "one hold value per chain input, set by the partition's chain head across its clocks"
  ring_in_data  "ring paths cross the partitions' ring nodes, whose views give one value per pin"
  ring_in_valid "ring paths cross the partitions' ring nodes, whose views give one value per pin"
  ring_out_data  "ring paths cross the partitions' ring nodes, whose views give one value per pin"
  ring_out_valid "ring paths cross the partitions' ring nodes, whose views give one value per pin"
  core_rst_n    "reset bounded by a maximum delay without clock latency, widened by the bound on the latency derate"
  ring_rst_n    "reset bounded by a maximum delay without clock latency, widened by the bound on the latency derate"
  lane_rst_n    "reset bounded by a maximum delay without clock latency, widened by the bound on the latency derate"
}

set failures {}
foreach name [lsort [dict keys $groups]] {
  set entries [lsort -real -index 0 [dict get $groups $name]]
  lassign [lindex $entries 0] low low_arc
  lassign [lindex $entries end] high high_arc
  set port [lindex $name 0]
  if {$port in $functional} {
    set class "agree"
  } elseif {[dict exists $informed $port]} {
    set class "information"
  } else {
    set class "unbounded"
  }
  set verdict ok
  if {$low < -$margin_ps} {
    set verdict optimistic
    lappend failures [format "%s optimistic by %.1f ps (%s)" $name [expr {-$low}] $low_arc]
  } elseif {$class eq "agree" && $high > $agree_ps} {
    set verdict pessimistic
    lappend failures [format "%s pessimistic by %.1f ps (%s)" $name $high $high_arc]
  } elseif {$class eq "unbounded"} {
    set verdict unbounded
    lappend failures "$name has no stated bound"
  }
  set line [format "compare_boundary: group %-32s %-11s %5d figures, view minus flat %7.1f to %7.1f ps, %s" \
              $name $class [llength $entries] $low $high $verdict]
  if {$class eq "information" && $verdict eq "ok" && $high > $agree_ps} {
    append line ", [dict get $informed $port]"
  }
  puts $line
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $unmatched] > 0} {
  puts "compare_boundary FAIL: $corner, [llength $unmatched] arcs of the view without a flat path"
  exit 1
}
if {$compared == 0} {
  puts "compare_boundary FAIL: $corner, no figure compared"
  exit 1
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "compare_boundary: $failure"
  }
  puts [format "compare_boundary FAIL: %s, %d arc groups out of bounds (optimism %s ps, functional pessimism %s ps)" \
          $corner [llength $failures] $margin_ps $agree_ps]
  exit 1
}
puts [format "compare_boundary PASS: %s, %d arc groups, no view optimistic by more than %s ps, functional groups within %s ps" \
        $corner [dict size $groups] $margin_ps $agree_ps]
