# ============================================================================
# eco_valid_unlift.tcl  Write-port valid registers given back their clock
# ============================================================================

# Sourced in a post-route repair among ECO_EARLY_FRAGMENTS, since it removes
# cells, with the extracted parasitics read and ::block and ::micron set.
#
# The port lift of eco_final.tcl moves a write port as a whole: its clock
# gate, its strobe inverter and its valid register each take the stages
# that the port's earliest data register needs. The data registers hang on
# the port's gated clock, but the valid register hangs on a leaf of the
# core tree, which may already come later. On the clean build's third
# round, u_stage1/u_port_pc1's valid register came 52.2 ps after its
# port's latest data register at SS (slow, derated) behind two lift
# stages, and sign-off's port skew read it 56.4 ps after the mean arrival
# of the port registers, against 47.05 ps.
#
# Each valid register that trails its port's latest data register by more
# than valid_trail is moved, one lift stage at a time, to the input of the
# eco_port_lift buffer that drives it, while that buffer drives nothing
# else. Each bypassed buffer is removed with its net. A stage's delay is
# read from the arrivals at its input and output before any edit.
set valid_trail [expr {[info exists ::env(ECO_VALID_TRAIL)] ? $::env(ECO_VALID_TRAIL) : 20.0}]

proc unlift_driver {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return {}
  }
  return $drivers
}

set unlifted {}
set removed  0
foreach gate [get_cells -hierarchical -quiet */u_port_gate/u_icg] {
  set port [string range [get_full_name $gate] 0 end-[string length /u_port_gate/u_icg]]
  set data_high 0.0
  set data_count 0
  foreach pin [get_pins -quiet $port/wp_*_DFF_P_/CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 109 "ECO: [get_full_name $pin] has no clock arrival"
    }
    set data_high [expr {max($data_high, $arrival)}]
    incr data_count
  }
  set valid [get_pins -quiet $port/wp_valid*/CLK]
  if {$data_count == 0 || [llength $valid] != 1} {
    utl::error FLW 110 "ECO: write port $port has $data_count data registers and [llength $valid] valid registers"
  }
  set arrival [get_property $valid arrival_max_rise]
  set start   $arrival

  # Walk up the lift chain while the register still trails.
  set bypassed {}
  set sink $valid
  while {$arrival - $data_high > $valid_trail} {
    set driver [unlift_driver $sink]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match eco_port_lift* [get_full_name $cell]]} {
      break
    }
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set arrival [expr {$arrival - ([get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise])}]
    lappend bypassed $cell
    set sink $input
  }
  if {[llength $bypassed] == 0} {
    continue
  }

  # The register takes the net at the input of the last bypassed stage.
  set feed [sta::sta_to_db_net [get_nets -of_objects $sink]]
  set iterm [sta::sta_to_db_pin $valid]
  $iterm disconnect
  foreach cell $bypassed {
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  $iterm connect $feed
  lappend unlifted [format "%s %.1f to %.1f (data up to %.1f)" [get_full_name $valid] $start $arrival $data_high]
}
utl::info FLW 111 [format "ECO: %d lift stages removed ahead of %d valid registers trailing their data by over %.1f ps: %s" \
  $removed [llength $unlifted] $valid_trail [join $unlifted {; }]]
