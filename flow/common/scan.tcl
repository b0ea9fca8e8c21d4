# ============================================================================
# scan.tcl  Scan flop swap and stitching by location
# ============================================================================

# scan_replace fails on ASAP7, and the only scan flops are SDFH with QN
# alone, so plain DFFHQN flops are swapped here and chained QN to SI. Chains
# therefore invert between stages.

namespace eval ::scan {
  variable plain_flop {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$}
  variable scan_flop  {^SDFHx[0-9]_ASAP7_75t_\w+$}
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# {port BTERM} or {pin ITERM} for the driver of a net, or {} if it has none.
proc ::scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# The input port whose clock reaches a clock pin, through clock gates,
# buffers and inverters, or {} if none does.
proc ::scan::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      return [$source getName]
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst   [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc ::scan::is_scan_flop {inst} {
  variable scan_flop
  return [regexp $scan_flop [[$inst getMaster] getName]]
}

# Whether an instance name matches one of the glob patterns.
proc ::scan::named {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The net on an instance pin, created if the pin is open.
proc ::scan::net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The net of a port, created if the port is open.
proc ::scan::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove the tie cell and buffers that drove a net which lost its loads.
proc ::scan::prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    lassign [driver $net] kind source
    odb::dbNet_destroy $net
    if {$kind ne "pin"} {
      return
    }
    set inst [$source getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The master that an instance has once the swap is done: the SDFH twin of
# a plain flop that swap_flops replaces, else its own.
proc ::scan::scan_master {inst keep_patterns} {
  variable plain_flop
  set master [$inst getMaster]
  if {[regexp $plain_flop [$master getName] -> drive flavor] && ![named $inst $keep_patterns]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return $master
}

# Replace every DFFHQN flop by the SDFH of the same drive and flavor, with
# SE on the enable port. Flops whose names match keep_patterns stay plain.
proc ::scan::swap_flops {enable_port keep_patterns} {
  variable plain_flop
  set block  [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    if {![regexp $plain_flop [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    if {[named $inst $keep_patterns]} {
      lappend kept [$inst getName]
      continue
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }

    # odb swaps only masters with the same pins, so the flop is rebuilt.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept plain"
  foreach name [lsort $kept] {
    puts "scan: kept plain $name"
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Serpentine order of points {item x y} over columns of about their mean
# pitch. An even column count ends the walk on the edge where it began,
# the one nearer the points' centroid.
proc ::scan::serpentine {points} {
  if {[llength $points] < 2} {
    return [lmap point $points {lindex $point 0}]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width  [expr {max(1, $x1 - $x0)}]
  set height [expr {max(1, $y1 - $y0)}]

  # Columns sqrt(3 A / n) wide give the shortest chain.
  set pitch   [expr {sqrt(3.0 * $width * $height / [llength $points])}]
  set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
  set step    [expr {double($width) / $columns}]

  set buckets [lrepeat $columns {}]
  foreach point $points {
    set column [expr {min($columns - 1, int(([lindex $point 1] - $x0) / $step))}]
    lset buckets $column [linsert [lindex $buckets $column] end $point]
  }

  set upward  [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) < ($y0 + $y1) / 2.0}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set rising [expr {($column % 2 == 0) == $upward}]
    set order  [expr {$rising ? "-increasing" : "-decreasing"}]
    foreach point [lsort -real $order -index 2 [lindex $buckets $column]] {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

proc ::scan::location {inst} {
  lassign [$inst getLocation] x y
  return [list $inst $x $y]
}

# Chain order of a clock domain. Flops on one clock gate or on the ungated
# root share a leaf of the tree, so they are kept together, and a chain
# changes leaf only once per group. A shift path between leaves would
# otherwise see the full skew between gated and free branches.
proc ::scan::order {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $groups {
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    lappend centres [list $leaf [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                                [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }

  set ordered {}
  foreach leaf [serpentine $centres] {
    set run [serpentine [lmap inst [dict get $groups $leaf] {location $inst}]]
    if {[llength $ordered]} {
      lassign [[lindex $ordered end] getLocation] x y
      lassign [[lindex $run 0] getLocation] x0 y0
      lassign [[lindex $run end] getLocation] x1 y1
      if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} {
        set run [lreverse $run]
      }
    }
    lappend ordered {*}$run
  }
  return $ordered
}

# Chain the scan flops of each clock domain. The specification is a list
# of clock ports, each followed by the chain numbers that its flops fill,
# in scan_in[N] and scan_out[N]. A domain with several chains is cut into
# runs of equal length along its order.
proc ::scan::stitch {specification} {
  set block  [ord::get_db_block]
  set chains {}
  foreach word $specification {
    if {[string is integer -strict $word]} {
      dict lappend chains $port $word
    } else {
      set port $word
    }
  }

  set domains {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains $port]} {
      error "scan: [$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend domains $port $inst
  }

  dict for {port numbers} $chains {
    if {![dict exists $domains $port]} {
      error "scan: no scan flop is clocked from $port"
    }
    set ordered [order [dict get $domains $port]]
    set count   [llength $ordered]
    set runs    [llength $numbers]
    for {set run 0} {$run < $runs} {incr run} {
      set number   [lindex $numbers $run]
      set first    [expr {$run * $count / $runs}]
      set last     [expr {($run + 1) * $count / $runs - 1}]
      set previous [port_net "scan_in\[$number\]"]
      foreach inst [lrange $ordered $first $last] {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $previous
        set previous [net_of [$inst findITerm QN]]
      }

      set output [$block findBTerm "scan_out\[$number\]"]
      set old    [$output getNet]
      if {$old ne "NULL"} {
        $output disconnect
        prune $old
      }
      $output connect $previous
      puts "scan: chain $number on $port holds [expr {$last - $first + 1}] flops"
    }
  }
}
