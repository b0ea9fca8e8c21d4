# ============================================================================
# pins.tcl  Partition pin sides, from the data flow
# ============================================================================

# Lanes come up from the die's south edge, the crossbar band, staging and
# command port lie to the north, and the ring runs west to east through the
# row of partitions. Each clock pin sits mid-edge, where its tree starts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Port names for ppl. A name with a bracket is compared exactly, because
# string match reads [0] as a character class. Every entry must name at
# least one port, so that no constraint is dropped without notice.
proc chan_ports {entries} {
  set names {}
  set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  foreach entry $entries {
    if {[string first {[} $entry] >= 0} {
      set found [lsearch -all -inline -exact $ports $entry]
    } else {
      set found [lsearch -all -inline -glob $ports $entry]
    }
    if {![llength $found]} {
      error "pins: '$entry' names no port of [[ord::get_db_block] getName]"
    }
    lappend names {*}$found
  }
  return [lsort -unique $names]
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
  xbs_* stg_* rel_* cmd_* core_rst_n scan_mode scan_en
}]

set_io_pin_constraint -region bottom:* -pin_names [chan_ports {
  lane_rst_n lane_valid lane_header* lane_data* lane_credit
}]

# Every scan port of the top lies on the die's west edge, so the chains
# leave the partition on its west edge too.
set_io_pin_constraint -region left:* -pin_names [chan_ports {
  ring_in_* ring_rst_n
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
}]

set_io_pin_constraint -region right:* -pin_names [chan_ports {
  ring_out_*
}]
