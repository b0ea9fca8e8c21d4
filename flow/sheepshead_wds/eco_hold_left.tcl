# ============================================================================
# eco_hold_left.tcl  Hold ends that the timing repair leaves
# ============================================================================

# Sourced in a post-route repair after repair_timing, which can leave a few
# ends under its margin in every round. Each end under the floor gets a
# cell ahead of its pin: a delay cell where setup allows it, a small
# buffer elsewhere.
set hold_floor  5.0
set delay_room  90.0

set mended 0
set left {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $hold_floor] {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    lappend left $name
    continue
  }
  set setup [get_property [get_pins $name] slack_max]
  set cell [expr {$setup > $delay_room ? $delay_cell : "BUFx2_ASAP7_75t_L"}]
  incr mended [try_buffer $cell [get_pins $name] [location_of [get_pins $name]] eco_hold_left]
}
utl::info FLW 96 "ECO: $mended hold ends under $hold_floor ps given a cell, [llength $left] ports left ($left)"
report_state "after the hold ends"
