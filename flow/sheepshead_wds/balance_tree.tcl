# ============================================================================
# balance_tree.tcl  Free and gated branches balanced on the built tree
# ============================================================================

# The tree builder treats each clock gate as a plain sink, so a gated
# register lands later than a free one by the gate's delay and the depth of
# its own subtree, 90 to 160 ps at SS. Five in six of the top's registers
# are gated, so the free leaves are delayed to the gated registers' mean
# instead, with delay cells ahead of each free leaf buffer. The partitions,
# SRAMs and strobe inverters are then hung where their own targets lie.
# Arrivals are rise arrivals at the slow corner with placement parasitics.
set ::block  [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]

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

# Nets below a clock net, reached through buffers and delay cells only
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Clock pins of the registers and clock gates on a list of nets
proc sinks_on {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && ([$master isSequential] || [string match ICG* [$master getName]])} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# Distance from a pin to the nearest pin of a net, in database units
proc reach {net iterm} {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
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

# Mean of the arrivals that the timer gives, skipping pins it leaves untimed
proc mean {values} {
  set sum 0.0
  set count 0
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

# Arrivals of the ungated tree's nets and the mean arrival of its registers
proc measure_tree {} {
  estimate_parasitics -placement
  set ::tree {}
  set ::arrival [dict create]
  foreach net [tree_nets [$::block findNet core_clk]] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lappend ::tree $net
    dict set ::arrival $net [rise_arrival $driver]
  }
  set free {}
  foreach iterm [sinks_on $::tree] {
    if {![is_gate $iterm]} {
      lappend free [rise_arrival $iterm]
    }
  }
  set ::free_mean [mean $free]
}

# Tree net whose arrival best matches a target. A pin that joins a net
# directly counts 1 ps for each micron of new wire. A buffered sink counts
# its buffer and long wire as base + slope x distance, and 0.1 ps a micron
# on top so that near nets win a tie. Two moved pins at most join one net,
# and only nets that a tree buffer drives, since a delay cell slows down
# sharply under more load.
proc best_net {iterm target {base 0.0} {slope 0.0} {penalty 1.0}} {
  set best "NULL"
  set best_cost 0
  foreach net $::tree {
    if {[dict exists $::taken $net] && [dict get $::taken $net] >= 2} {
      continue
    }
    set driver [[driver_of $net] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]
        || [string match clock_partition_* [$driver getName]]
        || [string match clock_sram_* [$driver getName]]} {
      continue
    }
    set distance [expr {double([reach $net $iterm]) / $::micron}]
    set cost [expr {abs([dict get $::arrival $net] + $base + $slope * $distance - $target) + $penalty * $distance}]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

proc move_pin {iterm net} {
  set present [$iterm getNet]
  if {$present ne $net} {
    if {$present ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  dict incr ::taken $net
}

# ----------------------------------------------------------------------------
# Free leaves
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
measure_tree

# Clock gates on a leaf with free registers move up to the leaf buffer's
# input net, so that the delay added to the leaf does not reach them.
set leaves {}
set lifted 0
foreach net $::tree {
  set free {}
  set gates {}
  foreach iterm [sinks_on [list $net]] {
    if {[is_gate $iterm]} {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }
  set driver [[driver_of $net] getInst]
  if {[llength $free] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lappend leaves [list $net $driver $free]
  set parent [[$driver findITerm A] getNet]
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $parent
    incr lifted
  }
}
measure_tree

# Gated registers, by gate
proc gated_arrivals {} {
  set found [dict create]
  foreach iterm [sinks_on $::tree] {
    if {[is_gate $iterm]} {
      set values {}
      foreach sink [sinks_on [tree_nets [[[$iterm getInst] findITerm GCLK] getNet]]] {
        lappend values [rise_arrival $sink]
      }
      dict set found $iterm $values
    }
  }
  return $found
}

# A gate whose registers land more than 25 ps after the gated mean moves
# one level up the tree, unless its enable has less than 60 ps to spare,
# since its clock pin then comes earlier too.
proc enable_slack {gate} {
  set found [find_timing_paths -to [get_pins "[$gate getName]/ENA"] -path_delay max]
  if {[llength $found] == 0} {
    return 1e6
  }
  return [expr {1e12 * [[lindex $found 0] slack]}]
}

set gated [concat {*}[dict values [gated_arrivals]]]
set raised 0
dict for {iterm values} [gated_arrivals] {
  set driver [[driver_of [$iterm getNet]] getInst]
  if {[mean $values] > [mean $gated] + 25.0 && [string match BUF* [[$driver getMaster] getName]]
      && [enable_slack [$iterm getInst]] > 60.0} {
    set parent [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    incr raised
  }
}
measure_tree

# A gate whose registers land more than 25 ps before the gated mean gets a
# delay cell ahead of its clock pin.
set gated [concat {*}[dict values [gated_arrivals]]]
set delayed 0
dict for {iterm values} [gated_arrivals] {
  if {[mean $values] < [mean $gated] - 25.0} {
    set gate [$iterm getInst]
    lassign [$gate getLocation] x y
    set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
      -buffer_name clock_delay -net_name clock_delay_net]
    set inst [sta::sta_to_db_inst $buffer]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    $inst setDoNotTouch 1
    incr delayed
  }
}
measure_tree

set gated [concat {*}[dict values [gated_arrivals]]]
set ::gated_mean [mean $gated]
utl::info FLW 45 [format "Clock tree: free registers at %.1f ps, gated at %.1f ps, %d gates lifted off %d free leaves, %d late gates raised, %d early gates delayed" \
  $::free_mean $::gated_mean $lifted [llength $leaves] $raised $delayed]

# Delay cells at SS, ps, and the cells of each chain. Two rounds, the
# second on the arrivals that the first gave.
set delay_cells {HB4xp67_ASAP7_75t_L 75.0 HB1xp67_ASAP7_75t_L 55.0 BUFx2_ASAP7_75t_L 20.0}
set added 0
for {set round 1} {$round <= 2} {incr round} {
  foreach leaf $leaves {
    lassign $leaf net driver free
    set values {}
    foreach iterm $free {
      lappend values [rise_arrival $iterm]
    }
    set wanted [expr {$::gated_mean - [mean $values]}]
    lassign [$driver getLocation] x y
    foreach {cell delay} $delay_cells {
      while {$wanted > 0.6 * $delay} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$driver getName]/A"] \
          -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
          -buffer_name clock_delay -net_name clock_delay_net]
        set inst [sta::sta_to_db_inst $buffer]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        $inst setDoNotTouch 1
        set wanted [expr {$wanted - $delay}]
        incr added
      }
    }
  }
  measure_tree
}

set free {}
foreach leaf $leaves {
  foreach iterm [lindex $leaf 2] {
    lappend free [rise_arrival $iterm]
  }
}
utl::info FLW 46 [format "Clock tree: %d delay cells on free leaves, free registers now at %.1f ps against %.1f ps gated" \
  $added [mean $free] $::gated_mean]

# ----------------------------------------------------------------------------
# Partitions, SRAMs and strobe inverters
# ----------------------------------------------------------------------------

measure_tree
set ::taken [dict create]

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
set partition_target [expr {$::free_mean - ($insertion_min + $insertion_max) / 2.0}]

# The SRAM's write clock comes 50 ps after the registers and its read clock
# 10 ps before them. Its write inputs need about 58 ps of hold with the
# derate at the fast corner too, where the SRAM has only its typical view,
# and the write data leave registers next to it. Read data have 30 ps to
# spare after placement. A slot is never read in the cycle it is written,
# so the two clocks of one SRAM need no common edge.
set sram_target [dict create wclk [expr {$::free_mean + 50.0}] rclk [expr {$::free_mean - 10.0}]]

utl::info FLW 43 [format "Clock tree: top registers at %.1f ps mean, partition pins wanted at %.1f ps" \
  $::free_mean $partition_target]

# Each port's strobe inverter goes where the mean clock arrival of the
# port's data registers lies.
set targets [dict create]
foreach sink $::late_sinks {
  lassign $sink kind name pin root port
  if {$kind eq "partition"} {
    dict set targets $sink $partition_target
  } elseif {$kind eq "sram"} {
    dict set targets $sink [dict get $sram_target $pin]
  } else {
    set data [[$::block findBTerm "wp_data\[[expr {64 * $port}]\]"] getNet]
    set register [[driver_of $data] getInst]
    while {![[$register getMaster] isSequential]} {
      set register [[driver_of [[$register findITerm A] getNet]] getInst]
    }
    set gate [[driver_of [[$register findITerm CLK] getNet]] getInst]
    while {[string match BUF* [[$gate getMaster] getName]]} {
      set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
    }
    set values {}
    foreach iterm [sinks_on [tree_nets [[$gate findITerm GCLK] getNet]]] {
      lappend values [rise_arrival $iterm]
    }
    dict set targets $sink [mean $values]
  }
}

# Each sink group is fed by a buffer of its own, so that the tree net it
# joins sees one small input. The buffer stands at the nearest pin of that
# net and drives the long wire and the pin load (25 fF for each SRAM clock
# pin), and each SRAM clock pin has its own. The eight partitions share a spine behind their feed buffer, with
# one buffer for the west four and one for the east four, so that they
# land within a few ps of each other.
set ::db [ord::get_db]

proc clock_buffer {name master x y} {
  set buffer [$::block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc drive {buffer iterms} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

set entries {}
set partition_pins {}
foreach sink $::late_sinks {
  lassign $sink kind name pin
  if {$kind eq "partition"} {
    lappend partition_pins [[$::block findInst $name] findITerm $pin]
  }
}
set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $partition_pins]
set spine_y [expr {[lindex [[lindex $partition_pins 0] getAvgXY] 2] + 3 * $::micron}]
set half [expr {[llength $partition_pins] / 2}]
set xs {}
foreach iterm $partition_pins {
  lappend xs [lindex [$iterm getAvgXY] 1]
}
set west [clock_buffer clock_partition_west BUFx12_ASAP7_75t_L [mean [lrange $xs 0 [expr {$half - 1}]]] $spine_y]
set east [clock_buffer clock_partition_east BUFx12_ASAP7_75t_L [mean [lrange $xs $half end]] $spine_y]
set root [clock_buffer clock_partition_root BUFx12_ASAP7_75t_L [mean $xs] $spine_y]
drive $west [lrange $partition_pins 0 [expr {$half - 1}]]
drive $east [lrange $partition_pins $half end]
drive $root [list [$west findITerm A] [$east findITerm A]]
lassign [[$root findITerm A] getAvgXY] found x y
set feed [clock_buffer clock_partition_feed BUFx12_ASAP7_75t_L $x $y]
drive $feed [list [$root findITerm A]]
lappend entries [list partitions $feed $partition_pins $partition_target [$root findITerm A]]

foreach sink $::late_sinks {
  lassign $sink kind name pin
  set inst [$::block findInst $name]
  if {$kind eq "sram"} {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set buffer [clock_buffer "clock_sram_${pin}_[string map {/ _} $name]" BUFx8_ASAP7_75t_L $x $y]
    drive $buffer [list $iterm]
    lappend entries [list "$name/$pin" $buffer [list $iterm] [dict get $targets $sink] $iterm]
  } elseif {$kind eq "strobe"} {
    lappend entries [list $name "NULL" [list [$inst findITerm A]] [dict get $targets $sink] [$inst findITerm A]]
  }
}
global_connect

# Nearest pin of a net to a pin, as {x y}
proc nearest_pin {net iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set where {}
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [$other getAvgXY] found xo yo
    set distance [expr {abs($x - $xo) + abs($y - $yo)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set where [list $xo $yo]
    }
  }
  return $where
}

proc group_arrival {pins} {
  set values {}
  foreach iterm $pins {
    lappend values [rise_arrival $iterm]
  }
  return [mean $values]
}

# Join a net: a buffered group moves its buffer to the net's nearest pin, a
# strobe inverter joins the net directly.
proc join_net {buffer probe net} {
  if {$buffer eq "NULL"} {
    move_pin $probe $net
    return
  }
  lassign [nearest_pin $net $probe] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  move_pin [$buffer findITerm A] $net
}

# Six rounds. Each later one aims each group at its target less the delay
# that the round before showed between the chosen net and the group's pins,
# and each group then keeps the net of its best round.
set offsets [dict create]
set best [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set ::taken [dict create]
  set chosen [dict create]
  set reached [dict create]
  foreach entry $entries {
    lassign $entry name buffer pins target probe
    if {$buffer eq "NULL"} {
      set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
      lassign [best_net $probe [expr {$target - $offset}]] net cost
    } elseif {![dict exists $offsets $name]} {
      lassign [best_net $probe $target 25.0 0.3 0.1] net cost
    } else {
      lassign [dict get $offsets $name] offset distance
      lassign [best_net $probe $target [expr {$offset - 0.3 * $distance}] 0.3 0.1] net cost
    }
    dict set reached $name [expr {double([reach $net $probe]) / $::micron}]
    join_net $buffer $probe $net
    dict set chosen $name [list $net [dict get $::arrival $net]]
  }
  measure_tree
  set worst 0.0
  foreach entry $entries {
    lassign $entry name buffer pins target
    lassign [dict get $chosen $name] net net_arrival
    set value [group_arrival $pins]
    if {$buffer eq "NULL"} {
      dict set offsets $name [expr {$value - $net_arrival}]
    } else {
      dict set offsets $name [list [expr {$value - $net_arrival}] [dict get $reached $name]]
    }
    set miss [expr {$value - $target}]
    if {![dict exists $best $name] || abs($miss) < abs([lindex [dict get $best $name] 0])} {
      dict set best $name [list $miss $net]
    }
    set worst [expr {max($worst, abs($miss))}]
  }
  utl::info FLW 42 [format "Clock tree: round %d, %d sink groups hung on the tree, worst miss %.1f ps" \
    $round [llength $entries] $worst]
}

foreach entry $entries {
  lassign $entry name buffer pins target probe
  join_net $buffer $probe [lindex [dict get $best $name] 1]
}
measure_tree
set worst 0.0
foreach entry $entries {
  lassign $entry name buffer pins target
  set miss [expr {[group_arrival $pins] - $target}]
  set worst [expr {max($worst, abs($miss))}]
}
set values {}
foreach iterm $partition_pins {
  lappend values [rise_arrival $iterm]
}
utl::info FLW 44 [format "Clock tree: partition pins at %.1f to %.1f ps against %.1f ps, worst group miss %.1f ps" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $partition_target $worst]

foreach sink $::late_sinks {
  lassign $sink kind name
  if {$kind eq "strobe"} {
    [$::block findInst $name] setDoNotTouch 1
  }
}
