# ============================================================================
# eco_wire.tcl  Repeaters on long signal wires over the slew bound
# ============================================================================

# Sourced in a post-route repair ahead of eco_slew.tcl, on the extracted
# parasitics. A load far from its driver sees the slew of the wire itself,
# and a buffer beside the load then takes the same slew at its input. The
# slow loads of each net are grouped, and a group farther than the reach
# from its driver gets a strong buffer halfway along.
set wire_bound 290.0
set wire_reach 40.0

# The kit's limit is 320 ps at every corner. It is lowered to the bound
# for the report alone.
set_max_transition $wire_bound [current_design]
with_output_to_variable slew_report {
  report_check_types -max_slew -violators -format end
}
set_max_transition 320 [current_design]

set far_groups {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    continue
  }
  # A partition's bus pin is found by its plain name, a register's pin by
  # its name with the brackets escaped.
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  dict lappend far_groups [get_full_name $net] $pin
}

set repeaters 0
dict for {name pins} $far_groups {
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
  if {abs($x - $driver_x) + abs($y - $driver_y) < $wire_reach} {
    continue
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
    -buffer_name eco_wire -net_name eco_wire_net
  incr repeaters
}
utl::info FLW 95 "ECO: $repeaters long wires given a repeater halfway"
