# ============================================================================
# eco_slew.tcl  Slow drivers left by the slew repair
# ============================================================================

# Sourced in the post-route repair after repair_design, on the extracted
# parasitics.

# The resizer buffers a net by its own wire estimate, and in run top_eco_1
# it left 55 pins over the slew limit on extracted wires, most of them on
# select nets that one BUFx6f drove across a stage. A driver still over the
# bound is upsized once, and a gate is given a strong buffer.
set slew_bound 305.0
set slow_drivers {}
with_output_to_variable slew_report {
  report_check_types -max_slew -violators -format end
}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]
      || $slew < $slew_bound} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    dict set slow_drivers [get_full_name $driver] $driver
  }
}
set upsized 0
set buffered 0
set left 0
dict for {name driver} $slow_drivers {
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || [regexp {^BUFx(12f|16f|24)_} $master]} {
    incr left
  } elseif {[regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    replace_cell $cell BUFx12f_ASAP7_75t_$flavour
    incr upsized
  } else {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects $driver] \
      -location [location_of $driver] -buffer_name eco_slew -net_name eco_slew_net
    incr buffered
  }
}
utl::info FLW 93 "ECO: $upsized slow drivers upsized, $buffered given a buffer, $left left as they are"
