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

# A net whose far loads still see a slow edge from a strong driver is
# limited by its wire. Its slow loads are grouped in 20 um tiles, and each
# group gets a buffer of its own at its centre.
with_output_to_variable slew_report {
  report_check_types -max_slew -violators -format end
}
set far_loads {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]
      || $slew < $slew_bound} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![regexp {^BUFx(12f|16f|24)_} [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  lassign [location_of $pin] x y
  dict lappend far_loads [get_full_name $net] [list $pin $x $y]
}
set split 0
dict for {name loads} $far_loads {
  set groups {}
  foreach load $loads {
    lassign $load pin x y
    dict lappend groups "[expr {int($x / 20.0)}] [expr {int($y / 20.0)}]" $load
  }
  dict for {key members} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name eco_slew_far -net_name eco_slew_far_net
    incr split
  }
}
utl::info FLW 94 "ECO: [dict size $far_loads] wire-limited nets, $split load groups given a buffer"
