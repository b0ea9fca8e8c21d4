# ============================================================================
# eco_hold_ring_out.tcl  Ring-clock outputs held against the ring's mean
# ============================================================================

# Sourced in a post-route repair after repair_timing, among
# ECO_LATE_FRAGMENTS.
#
# The ring outputs (ring_out_data, ring_out_valid, and the scan outputs of
# the ring chains in functional mode) are timed from the ring clock's mean
# arrival. Sign-off and this session take that mean over the registers
# that they see, with each partition as its timing view, while the own
# flat-timing check takes it over every ring register in the partitions
# too. On run mend_1's round 5 the flat check read ring_out_data[5] at
# -5.6 ps of hold at FF: its register hangs on an early ring leaf (166.7 ps)
# and its data reached the port at 304.4 ps, against a mean of 302.1 ps and
# 8 ps of uncertainty, while sign-off passed it.
#
# Here the flat mean is estimated as the mean fast arrival of the
# partitions' ring clock pins plus the partitions' own ring insertion at
# FF (ECO_RING_INSERTION_FAST ps; 34.2 ps from u_chan6's pin to its ring
# registers in that flat check, whose pins averaged 267.6 ps against the
# mean of 302.1 ps). Each ring output whose fast arrival lies less than
# ECO_RING_OUT_FLOOR ps past that mean and the uncertainty takes delay
# cells ahead of the port's last buffer. The ring clock's period is
# 10 ns and its outputs have 4 ns of budget, so setup has room.
set ring_floor     [expr {[info exists ::env(ECO_RING_OUT_FLOOR)] ? $::env(ECO_RING_OUT_FLOOR) : 15.0}]
set ring_insertion [expr {[info exists ::env(ECO_RING_INSERTION_FAST)] ? $::env(ECO_RING_INSERTION_FAST) : 34.2}]
set ring_hold_uncertainty 8.0
set ring_chains {2 5 8 11 14 17 20 23 31}

set ring_pins [get_pins u_chan*/ring_clk]
if {[llength $ring_pins] != 8} {
  utl::error FLW 121 "ECO: [llength $ring_pins] partition ring clock pins, not 8"
}
set ring_sum 0.0
foreach pin $ring_pins {
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 122 "ECO: [get_full_name $pin] has no clock arrival"
  }
  set ring_sum [expr {$ring_sum + $arrival}]
}
set ring_mean [expr {$ring_sum / [llength $ring_pins] + $ring_insertion}]

set ring_ports [get_ports {ring_out_data[*] ring_out_valid}]
foreach chain $ring_chains {
  lappend ring_ports [get_ports "scan_out\[$chain\]"]
}

# Ends are read first and edited after.
set ring_needs {}
# A port has no arrival of its own, so the driver's output pin stands for
# it; the wire to the port adds well under 1 ps.
proc ring_port_driver {port} {
  set bterm [$::block findBTerm [get_full_name $port]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set drivers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 125 "ECO: ring output [get_full_name $port] has no single driver"
  }
  return [lindex $drivers 0]
}

foreach port $ring_ports {
  set driver [ring_port_driver $port]
  set arrival [expr {min([get_property $driver arrival_min_rise], [get_property $driver arrival_min_fall])}]
  if {![string is double -strict $arrival]} {
    utl::error FLW 126 "ECO: ring output [get_full_name $port] has no arrival"
  }
  set margin [expr {$arrival - $ring_mean - $ring_hold_uncertainty}]
  if {$margin >= $ring_floor} {
    continue
  }
  set count [expr {int(ceil(($ring_floor - $margin) / [dict get $delay_ps fast]))}]
  lappend ring_needs [list $port $driver $margin $count]
}

set ring_mended {}
foreach need $ring_needs {
  lassign $need port driver margin count
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    utl::warn FLW 123 [format "ECO: ring output %s at %.1f ps has no single-input driver and takes no cell" \
      [get_full_name $port] $margin]
    continue
  }
  set added 0
  for {set cell 0} {$cell < $count} {incr cell} {
    incr added [try_buffer $delay_cell [list $inputs] [location_of $inputs] eco_hold_ring]
  }
  lappend ring_mended [format "%s %.1f (%d)" [get_full_name $port] $margin $added]
}
utl::info FLW 124 [format "ECO: ring mean %.1f ps at FF estimated; %d ring outputs under %.1f ps took delay cells: %s" \
  $ring_mean [llength $ring_mended] $ring_floor [join $ring_mended {, }]]
report_state "after the ring output hold ends"
