# ============================================================================
# scan_stitch.tcl  Top scan chains by location, after global placement
# ============================================================================

# The top's own flops form chains 24 to 30 (core) and 31 (ring), as
# SCAN_CHAINS lists them. The partitions' chains pass through on their own
# ports.
source flow/common/scan.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains {}
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend chains $port $word
  } else {
    set port $word
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![scan::is_scan_flop $inst]} continue
  set port [scan::clock_port [$inst findITerm CLK]]
  if {![dict exists $chains $port]} {
    utl::error FLW 41 "[$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

# A domain's flops are cut into horizontal strips of equal count, one per
# chain, and each strip is walked as a U: east along its lower half and back
# west along its upper half. Both ends of every chain then lie near the scan
# pins on the west edge, whose port budget is that of any other core port.
dict for {port numbers} $chains {
  set flops [lsort -integer -index 2 [lmap inst [dict get $domains $port] {scan::location $inst}]]
  set count [llength $flops]
  set runs  [llength $numbers]
  for {set run 0} {$run < $runs} {incr run} {
    set strip [lrange $flops [expr {$run * $count / $runs}] [expr {($run + 1) * $count / $runs - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [scan::serpentine [lrange $strip 0 [expr {$half - 1}]]] \
                      [lreverse [scan::serpentine [lrange $strip $half end]]]]

    set number   [lindex $numbers $run]
    set previous [scan::port_net "scan_in\[$number\]"]
    foreach inst $order {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [scan::net_of [$inst findITerm QN]]
    }

    set output [$block findBTerm "scan_out\[$number\]"]
    set old    [$output getNet]
    if {$old ne "NULL"} {
      $output disconnect
      scan::prune $old
    }
    $output connect $previous
    utl::info FLW 42 "Scan chain $number on $port holds [llength $order] flops"
  }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# Stitching wires each scan_out pin straight to the last flop of its chain.
# The pin gets a buffer of its own at the die edge, as every other port has.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc split_net {name master loads location} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net    [odb::dbNet_create $block "${name}_net"]
  set source [[lindex $loads 0] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

foreach word $::env(SCAN_CHAINS) {
  if {![string is integer -strict $word]} continue
  set port [$block findBTerm "scan_out\[$word\]"]
  set box  [[lindex [$port getBPins] 0] getBBox]
  split_net scan_end$word $buffer_master [list $port] [list [$box xMin] [$box yMin]]
}

# ----------------------------------------------------------------------------
# Hops out of the write-port clusters
# ----------------------------------------------------------------------------

# A hop from a port register to a flop or pin outside its cluster would hang
# a long wire on that register's QN and skew its pin against the other 72.
# Such a hop gets a buffer of its own, inside the cluster.
set hops 0

foreach group [$block getGroups] {
  if {![string match write_port* [$group getName]]} continue
  foreach flop [$group getInsts] {
    if {![scan::is_scan_flop $flop]} continue
    set far {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      set load_group [[$iterm getInst] getGroup]
      if {![$iterm isOutputSignal] && ($load_group eq "NULL" || [$load_group getName] ne [$group getName])} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue
    $group addInst [split_net scan_hop$hops $buffer_master $far [$flop getLocation]]
    incr hops
  }
}

global_connect
utl::info FLW 40 "Scan: chain ends buffered at their pins, $hops hops out of write-port clusters buffered"
