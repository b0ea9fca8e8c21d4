# ============================================================================
# eco_clock_wire.tcl  Repeaters on long clock wires over the slew bound
# ============================================================================

# Sourced in a post-route repair among ECO_FRAGMENTS, on the extracted
# parasitics. eco_wire.tcl and eco_slew.tcl leave clock nets alone. On the
# clean build's second round, buffers that round 1 had put on the ring
# clock's far leaf groups (eco_ring*) saw 387 to 511 ps at their inputs,
# at the end of wires from one driver. Any clock pin that is not a
# register's own clock pin and is over the bound gets, with the other slow
# pins of its net, a strong buffer halfway between the driver and them.
# The hold repair that follows mends what the new stage moves.
set clock_wire_bound 290.0
set clock_wire_reach 30.0

set_max_transition $clock_wire_bound [current_design]
with_output_to_variable clock_wire_report {
  report_check_types -max_slew -violators -format end
}
set_max_transition 320 [current_design]

set clock_groups {}
foreach line [split $clock_wire_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  dict lappend clock_groups [get_full_name $net] $pin
}

set clock_repeaters 0
dict for {name pins} $clock_groups {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [location_of $driver] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [location_of $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  if {abs($x - $driver_x) + abs($y - $driver_y) < $clock_wire_reach} {
    utl::warn FLW 107 "ECO: clock net $name is slow within $clock_wire_reach um of its driver and keeps its wire"
    continue
  }
  incr clock_repeaters [try_buffer BUFx12f_ASAP7_75t_L $pins \
    [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] eco_clock_wire]
}
utl::info FLW 108 "ECO: $clock_repeaters long clock wires given a repeater halfway"
