# ============================================================================
# eco_port_retap.tcl  Late port registers moved to an earlier core-tree leaf
# ============================================================================

# Sourced in a post-route repair among ECO_EARLY_FRAGMENTS, with the
# extracted parasitics read and ::block and ::micron set. Like
# eco_valid_retap.tcl it removes no cell and changes the pins of two nets,
# which take an estimate from the global route that follows.
#
# Sign-off's port skew holds every port register of the core clock within
# 47.05 ps of their mean arrival at SS. On run mend_1's round 5 it read
# u_passthrough/return_stage1[180] 50.8 ps after the mean, with [181] and
# [182] also over: the three hang on clkbuf_leaf_45_core_clk, behind three
# delay cells of the clock-tree stage, which round 5 had taken
# u_stage5/u_port_pc0's valid register from. A diagnosis session on
# sign-off's extraction (SS, late derate) put them at 529.2 ps against a
# mean of 469.4 ps over the write-port, pass-through and command
# registers, where sign-off's own mean, over its 1,762 port registers,
# reads 443.4 ps against 494.1 ps.
#
# Here the mean is taken over the write-port, pass-through and command
# registers. Each such register more than port_trail ps after it, on a
# core-tree leaf (clkbuf_leaf_*_core_clk), moves to the core-tree leaf
# within port_reach um whose output arrival is nearest port_target ps
# after the mean, if that leaf lies within port_lead ps before and
# port_trail ps after the mean and drives fewer than port_fanout pins.
set port_trail  35.0
set port_target 10.0
set port_lead   10.0
set port_reach  40.0
set port_fanout 16

set port_patterns {*/u_port_pc*/wp_*/CLK u_passthrough/return_stage*/CLK u_command/chan_cmd_*/CLK}
set port_clock_pins {}
set port_sum 0.0
foreach pattern $port_patterns {
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 127 "ECO: [get_full_name $pin] has no clock arrival"
    }
    lappend port_clock_pins [list $pin $arrival]
    set port_sum [expr {$port_sum + $arrival}]
  }
}
if {[llength $port_clock_pins] == 0} {
  utl::error FLW 128 "ECO: no port register found"
}
set port_mean [expr {$port_sum / [llength $port_clock_pins]}]

# Core-tree leaves, their places, loads and arrivals before any move
set port_leaves {}
foreach cell [get_cells -quiet clkbuf_leaf_*_core_clk] {
  if {![regexp {^clkbuf_leaf_\d+_core_clk$} [get_full_name $cell]]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  dict set port_leaves [get_full_name $output] [list $output [location_of $output] [llength $loads] \
    [get_property $output arrival_max_rise]]
}

set port_moved {}
foreach entry $port_clock_pins {
  lassign $entry pin arrival
  if {$arrival - $port_mean <= $port_trail} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1 || ![dict exists $port_leaves [get_full_name $drivers]]} {
    utl::warn FLW 129 [format "ECO: port register %s at %.1f ps is not on a core-tree leaf and keeps its clock" \
      [get_full_name $pin] $arrival]
    continue
  }
  lassign [location_of $pin] pin_x pin_y
  set best {}
  set best_gap 1e9
  dict for {name leaf} $port_leaves {
    lassign $leaf output place loads leaf_arrival
    if {$name eq [get_full_name $drivers] || $loads >= $port_fanout} {
      continue
    }
    lassign $place x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $port_reach} {
      continue
    }
    if {$leaf_arrival < $port_mean - $port_lead || $leaf_arrival > $port_mean + $port_trail} {
      continue
    }
    set gap [expr {abs($leaf_arrival - $port_mean - $port_target)}]
    if {$gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::warn FLW 130 [format "ECO: port register %s at %.1f ps has no leaf within reach" [get_full_name $pin] $arrival]
    continue
  }
  lassign [dict get $port_leaves $best] output place loads leaf_arrival
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net [get_nets -of_objects $output]]
  dict set port_leaves $best [list $output $place [expr {$loads + 1}] $leaf_arrival]
  lappend port_moved [format "%s %.1f on %s to %s at %.1f" [get_full_name $pin] $arrival \
    [get_full_name $drivers] $best $leaf_arrival]
}
utl::info FLW 131 [format "ECO: port register mean %.1f ps over %d registers; %d more than %.1f ps after it moved to an earlier leaf: %s" \
  $port_mean [llength $port_clock_pins] [llength $port_moved] $port_trail [join $port_moved {; }]]
