# ============================================================================
# eco_valid_retap.tcl  Write-port valid registers moved to an earlier leaf
# ============================================================================

# Sourced in a post-route repair among ECO_EARLY_FRAGMENTS, with the
# extracted parasitics read and ::block and ::micron set. It removes no
# cell, but it changes the pins of two nets, and these take an estimate
# from the global route that follows. Sourced among ECO_FRAGMENTS, after
# incremental routing had begun, its estimate of the two nets from
# placement stopped run mend_1's round 5 with EST-0104 at the next edit.
#
# A write port's data registers hang on the port's gated clock, and its
# valid register on a leaf of the core tree. On run mend_1's third round,
# u_stage5/u_port_pc0's valid register hung on clkbuf_leaf_45_core_clk,
# which comes behind three of the clock-tree stage's delay cells, at
# 530.9 ps against 474.8 ps for the port's latest data register (SS, with
# the SDC's late derate; a diagnosis session on sign-off's extraction). Sign-off's port
# skew read it 52.3 ps after the mean arrival of the port registers,
# against 47.05 ps. No lift stage stands ahead of it, so
# eco_valid_unlift.tcl leaves it alone.
#
# Each valid register that trails its port's latest data register by more
# than valid_trail ps, on a core-tree leaf (clkbuf_leaf_*_core_clk), moves
# to the core-tree leaf within valid_reach um whose output arrival is
# nearest the port's latest data register, if that leaf comes no earlier
# than valid_lead ps before it and drives at most valid_fanout pins. The
# valid register's launch moves earlier, and the hold repair of this
# session sees its scan successor and output.
set valid_trail  [expr {[info exists ::env(ECO_VALID_TRAIL)] ? $::env(ECO_VALID_TRAIL) : 20.0}]
set valid_reach  40.0
set valid_lead   10.0
set valid_fanout 16

proc retap_leaf {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return {}
  }
  if {![regexp {^clkbuf_leaf_\d+_core_clk$} [get_full_name [get_cells -of_objects $drivers]]]} {
    return {}
  }
  return $drivers
}

# Core-tree leaves and their places
set retap_leaves {}
foreach cell [get_cells -quiet clkbuf_leaf_*_core_clk] {
  if {![regexp {^clkbuf_leaf_\d+_core_clk$} [get_full_name $cell]]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  lappend retap_leaves [list $output [location_of $output] [llength $loads] [get_property $output arrival_max_rise]]
}

set retapped {}
foreach gate [get_cells -hierarchical -quiet */u_port_gate/u_icg] {
  set port [string range [get_full_name $gate] 0 end-[string length /u_port_gate/u_icg]]
  set data_high 0.0
  set data_count 0
  foreach pin [get_pins -quiet $port/wp_*_DFF_P_/CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 117 "ECO: [get_full_name $pin] has no clock arrival"
    }
    set data_high [expr {max($data_high, $arrival)}]
    incr data_count
  }
  set valid [get_pins -quiet $port/wp_valid*/CLK]
  if {$data_count == 0 || [llength $valid] != 1} {
    utl::error FLW 118 "ECO: write port $port has $data_count data registers and [llength $valid] valid registers"
  }
  set arrival [get_property $valid arrival_max_rise]
  if {$arrival - $data_high <= $valid_trail} {
    continue
  }
  set leaf [retap_leaf $valid]
  if {$leaf eq ""} {
    continue
  }
  lassign [location_of $valid] valid_x valid_y
  set best {}
  set best_gap 1e9
  foreach candidate $retap_leaves {
    lassign $candidate output place loads leaf_arrival
    if {[get_full_name $output] eq [get_full_name $leaf] || $loads >= $valid_fanout} {
      continue
    }
    lassign $place x y
    if {abs($x - $valid_x) + abs($y - $valid_y) > $valid_reach} {
      continue
    }
    if {$leaf_arrival < $data_high - $valid_lead || $leaf_arrival - $data_high > $valid_trail} {
      continue
    }
    set gap [expr {abs($leaf_arrival - $data_high)}]
    if {$gap < $best_gap} {
      set best $output
      set best_gap $gap
      set best_arrival $leaf_arrival
    }
  }
  if {$best eq ""} {
    utl::warn FLW 119 [format "ECO: %s trails its data by %.1f ps and has no leaf within reach" \
      [get_full_name $valid] [expr {$arrival - $data_high}]]
    continue
  }
  set new_net [get_nets -of_objects $best]
  set iterm [sta::sta_to_db_pin $valid]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $new_net]
  lappend retapped [format "%s %.1f on %s to %s at %.1f (data up to %.1f)" [get_full_name $valid] \
    $arrival [get_full_name $leaf] [get_full_name $best] $best_arrival $data_high]
}
utl::info FLW 120 [format "ECO: %d valid registers trailing their data by over %.1f ps moved to an earlier leaf: %s" \
  [llength $retapped] $valid_trail [join $retapped {; }]]
