# ============================================================================
# pins.tcl  Partition pin sides, from the data flow
# ============================================================================

# Lanes come up from the die's south edge, the crossbar band, staging and
# command port lie to the north, and the ring runs west to east through the
# row of partitions. Each clock pin sits mid-edge, where its tree starts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Port names that match the glob patterns, as ppl takes them.
proc chan_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# M5 tracks start 12 nm in at a 48 nm pitch.
set middle_x [expr {(0.012 + 0.048 * round(([$die xCenter] / double($dbu) - 0.012) / 0.048))}]
set middle_y [expr {[$die yCenter] / double($dbu)}]
set top_y    [expr {[$die yMax] / double($dbu)}]

place_pin -pin_name core_clk -layer M5 -location [list $middle_x $top_y] \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name lane_clk -layer M5 -location [list $middle_x 0] \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M4 -location [list 0 $middle_y] \
  -pin_size {0.24 0.024} -force_to_die_boundary

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set_io_pin_constraint -region top:* -pin_names [chan_ports {
  xbs_* stg_* rel_* cmd_* core_rst_n scan_mode scan_en scan_in\[0\] scan_out\[0\]
}]

set_io_pin_constraint -region bottom:* -pin_names [chan_ports {
  lane_rst_n lane_valid lane_header* lane_data* lane_credit scan_in\[1\] scan_out\[1\]
}]

set_io_pin_constraint -region left:* -pin_names [chan_ports {
  ring_in_* ring_rst_n scan_in\[2\]
}]

set_io_pin_constraint -region right:* -pin_names [chan_ports {
  ring_out_* scan_out\[2\]
}]
