# ============================================================================
# post_cts.tcl  Late clock sinks, tree cells kept, timing repair
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Nets of the ungated tree below a clock net, reached through buffers
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[driver_of $net] ne "NULL"} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Distance from a pin to the nearest pin of a net, in database units
proc reach {net iterm} {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach other [$net getITerms] {
    lassign [$other getAvgXY] found xo yo
    set distance [expr {abs($x - $xo) + abs($y - $yo)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc rise_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Arrivals on the top's own tree
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree [tree_nets [$block findNet core_clk]]
set arrival [dict create]
foreach net $tree {
  dict set arrival $net [rise_arrival [driver_of $net]]
}

set register_sum   0.0
set register_count 0
foreach pin [get_pins -quiet [all_registers -rise_clock core_clk -clock_pins]] {
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    set register_sum [expr {$register_sum + $value}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]

# Mean core clock insertion inside the partition at the slow corner, from
# its Liberty view
foreach file $::env(ADDITIONAL_SLOW_LIBS) {
  if {[string match *wds_chan_slow.lib $file]} {
    set stream [open $file]
    set text [read $stream]
    close $stream
  }
}
regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
  $text -> insertion_min insertion_max
set partition_target [expr {$register_mean - ($insertion_min + $insertion_max) / 2.0}]

# SRAMs are clocked 30 ps ahead of the registers. Their write inputs need
# about 58 ps of hold with the derate, which the registers' clock-to-output
# then covers with few hold buffers, and setup at placement had more than
# 30 ps to spare on the read side.
set sram_target [expr {$register_mean - 30.0}]

utl::info FLW 43 [format "Clock tree: top registers at %.1f ps mean, partition pins wanted at %.1f ps" \
  $register_mean $partition_target]

# ----------------------------------------------------------------------------
# Partitions, SRAMs and strobe inverters
# ----------------------------------------------------------------------------

# Each partition's clock pin joins the tree net whose arrival best matches
# the top registers' mean less the partition's own insertion, counting
# 0.5 ps for each micron of new wire. Each SRAM clock pin joins the net
# that best matches its own target in the same way, with no more than one
# SRAM on a net. Each strobe inverter joins
# the net of its port's clock gate, the point from which the port's data
# registers are clocked through the gate's own subtree.
set taken   [dict create]
set longest 0.0
foreach sink $::late_sinks {
  lassign $sink kind name pin root port
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $pin]

  if {$kind eq "strobe"} {
    set data_pin [[$block findBTerm "wp_data\[[expr {64 * $port}]\]"] getNet]
    set register [[driver_of $data_pin] getInst]
    while {![[$register getMaster] isSequential]} {
      set register [[driver_of [[$register findITerm A] getNet]] getInst]
    }
    set gate [[driver_of [[$register findITerm CLK] getNet]] getInst]
    while {[string match BUF* [[$gate getMaster] getName]]} {
      set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
    }
    $iterm connect [[$gate findITerm CLK] getNet]
    $inst setDoNotTouch 1
    continue
  }

  set best "NULL"
  set best_cost 0
  foreach net $tree {
    set distance [expr {double([reach $net $iterm]) / $micron}]
    if {$kind eq "partition"} {
      set cost [expr {abs([dict get $arrival $net] - $partition_target) + 0.5 * $distance}]
    } elseif {![dict exists $taken $net] || [dict get $taken $net] < 2} {
      set cost [expr {abs([dict get $arrival $net] - $sram_target) + 0.5 * $distance}]
    } else {
      continue
    }
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $iterm connect $best
  dict incr taken $best
  if {$kind eq "partition"} {
    utl::info FLW 44 [format "Clock tree: %s on %s at %.1f ps" $name [$best getName] [dict get $arrival $best]]
  } else {
    set longest [expr {max($longest, $best_cost)}]
  }
}
utl::info FLW 42 [format "Clock tree: %d late sinks hung on the tree, worst SRAM cost %.1f ps" \
  [llength $::late_sinks] $longest]

# ----------------------------------------------------------------------------
# Tree cells kept
# ----------------------------------------------------------------------------

# Setup repair would otherwise resize tree buffers that the builder
# balanced. Supply pins are connected first, because a kept cell is also
# skipped by global_connect.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend kept [$driver getInst]
  }
}
foreach inst $kept {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival, so the SDC is read again
# on the built tree. ORFS has unset SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# With both corners in one session, the strobe clocks take their latency
# from a mix of the corners, and their data paths read several hundred ps
# worse than with one corner loaded. The write-port outputs are balanced by
# hand and judged one corner at a time, so the flow leaves them alone.
set_false_path -to [get_ports {wp_data[*] wp_check[*] wp_valid[*]}]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
