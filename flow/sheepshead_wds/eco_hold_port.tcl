# ============================================================================
# eco_hold_port.tcl  Hold ends from input ports held to a higher floor
# ============================================================================

# Sourced in a post-route repair after repair_timing, among
# ECO_LATE_FRAGMENTS. An end whose path starts at an input port and whose
# hold slack is under the floor gets a cell ahead of its pin: a delay cell
# where setup allows it, a small buffer elsewhere.
#
# In run top_eco_3 the end from cmd_tag[1] left the repair at 10 ps and
# reached sign-off at -0.9 ps. The input budgets count from the core
# clock's mean arrival, which the round's clock stages moved by 1.5 ps, and
# the rest of the loss was not traced. ECO_PORT_HOLD_FLOOR sets the floor
# in ps. At most ECO_PORT_HOLD_MOST ends, the worst first, take a cell, so
# that a floor set too high can't flood the die with delay cells; the rest
# are named. On the routed top of the clean build, before any repair round,
# 205 ends from input ports (the read-return pass-through and the command
# tag) lay between 10 and 20 ps once the hold repair had run.
set port_floor [expr {[info exists ::env(ECO_PORT_HOLD_FLOOR)] ? $::env(ECO_PORT_HOLD_FLOOR) : 20.0}]
set port_most  [expr {[info exists ::env(ECO_PORT_HOLD_MOST)] ? $::env(ECO_PORT_HOLD_MOST) : 250}]
set port_room  90.0

# The ends are read first and edited after, since a path end's
# properties can't be read once the netlist has changed (a first try
# stopped in sta::Path::prevArc).
set port_found {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $port_floor] {
  if {[[get_property $end startpoint] is_top_level_port]} {
    lappend port_found [list [$end pin] [expr {[$end slack] * 1e12}]]
  }
}

set port_ends {}
set port_left {}
set port_mended 0
foreach found $port_found {
  lassign $found pin slack
  set name [get_full_name $pin]
  set slack [format "%.1f" $slack]
  if {[$pin is_top_level_port] || [llength $port_ends] >= $port_most} {
    lappend port_left "$name $slack"
    continue
  }
  lappend port_ends "$name $slack"
  # The end's own pin object serves, since a register's name holds
  # brackets that a pattern would read.
  set setup [get_property $pin slack_max]
  set cell [expr {$setup > $port_room ? $delay_cell : "BUFx2_ASAP7_75t_L"}]
  incr port_mended [try_buffer $cell [list $pin] [location_of $pin] eco_hold_port]
}
utl::info FLW 105 "ECO: $port_mended cells on [llength $port_ends] ends from input ports under $port_floor ps: [join $port_ends {, }]"
if {[llength $port_left] > 0} {
  utl::warn FLW 106 "ECO: [llength $port_left] ends from input ports under $port_floor ps left: [join $port_left {, }]"
}
report_state "after the input-port hold ends"
