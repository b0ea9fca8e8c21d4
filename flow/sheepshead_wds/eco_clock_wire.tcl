# ============================================================================
# eco_clock_wire.tcl  Repeaters on long clock wires over the slew bound
# ============================================================================

# Sourced in a post-route repair among ECO_FRAGMENTS, on the extracted
# parasitics. eco_wire.tcl and eco_slew.tcl leave clock nets alone. On the
# clean build's second round, buffers that round 1 had put on the ring
# clock's far leaf groups (eco_ring*) saw 387 to 511 ps at their inputs,
# at the end of wires from one driver. Any clock pin over the bound gets,
# with the other slow pins of its net (in the same tile, see below), a
# strong buffer halfway between the driver and them. The hold repair that
# follows mends what the new stage moves.
#
# The first form took all slow pins of a net as one group. On the clean
# build's third round the ring clock net clknet_3_5_1_ring_clk had its
# slow pins 56 to 108 um from the driver in three directions, the one
# repeater sat 17 um from the driver, and the worst slew rose from 510.9
# to 553.7 ps in the session (the routed result met the limit). With
# ECO_CLOCK_WIRE_TILE, in um, each branch gets its own repeater; without
# it, round 3 keeps the first form, which is the form that its routed
# database was made with.
set clock_wire_bound 290.0
set clock_wire_reach 30.0
set clock_wire_tile  [expr {[info exists ::env(ECO_CLOCK_WIRE_TILE)] ? $::env(ECO_CLOCK_WIRE_TILE) : 0.0}]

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
  set tile {}
  if {$clock_wire_tile > 0} {
    lassign [location_of $pin] x y
    set tile [list [expr {int($x / $clock_wire_tile)}] [expr {int($y / $clock_wire_tile)}]]
  }
  dict lappend clock_groups [list [get_full_name $net] $tile] $pin
}

set clock_repeaters 0
dict for {key pins} $clock_groups {
  set name [lindex $key 0]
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
    utl::warn FLW 107 "ECO: clock pins of $name slow within $clock_wire_reach um of the driver keep their wire"
    continue
  }
  incr clock_repeaters [try_buffer BUFx12f_ASAP7_75t_L $pins \
    [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] eco_clock_wire]
}
utl::info FLW 108 "ECO: $clock_repeaters long clock wire branches given a repeater halfway"
