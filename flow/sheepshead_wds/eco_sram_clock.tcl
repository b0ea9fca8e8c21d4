# ============================================================================
# eco_sram_clock.tcl  SRAM clock pins lifted into the core clock window
# ============================================================================

# Sourced in a post-route repair among ECO_FRAGMENTS, after the clock moves
# of eco_final.tcl and ahead of its timing repair, so that the hold repair
# mends the SRAM inputs whose capture edge moves later. It uses the window
# that eco_final.tcl has set (low, high, late_derate, stage_ps, stage_cell).
#
# In run top_eco_3 the SRAMs' clock pins spanned 421.5 to 498.0 ps at SS
# (clock_tree check, underated) and opened the core window 15.5 ps ahead of
# the earliest register, since the lift loop of eco_final.tcl leaves the
# SRAMs out. Each SRAM whose latest clock pin arrives ahead of the window
# takes as many buffer stages as it needs, two at most, on its read and
# write clock pins together, so that both keep their place to each other.
#
# With ECO_SRAM_EACH_PIN, each clock pin ahead of the window takes its own
# stages instead. The two pins sit on nets of their own, and no Liberty arc
# joins them. On the clean build's third round every SRAM's write clock lay
# inside the window while read clocks came up to 21.4 ps earlier (slow,
# underated), and the earliest, u_stage5/u_ram_check's, opened the core
# window to 100.5 ps at SS (clock_tree check).
#
# With ECO_SRAM_LIFT_AT_DRIVER as well, a pin's stage goes beside the driver
# of the pin's net rather than at the pin, and each pin that
# eco_sram_relift.tcl took stages from (::sram_relift_pins) gets as many
# again (::sram_relift_stages), whatever its arrival reads: the removal
# leaves its net without extracted parasitics. On the clean build's fourth
# round a stage at the pin put a strong buffer on a weakly fed row stub
# beside the SRAM.
set sram_most_stages 2
set sram_each_pin [expr {[info exists ::env(ECO_SRAM_EACH_PIN)] && $::env(ECO_SRAM_EACH_PIN)}]
set ::sram_at_driver [expr {[info exists ::env(ECO_SRAM_LIFT_AT_DRIVER)] && $::env(ECO_SRAM_LIFT_AT_DRIVER)}]
if {![info exists ::sram_relift_pins]} {
  set ::sram_relift_pins {}
}
if {![info exists ::sram_relift_stages]} {
  set ::sram_relift_stages {}
}

proc sram_lift_location {pin} {
  if {!$::sram_at_driver} {
    return [location_of $pin]
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 116 "ECO: the net of SRAM pin [get_full_name $pin] has no single driver"
  }
  return [location_of $driver]
}

set sram_stages 0
set sram_lifted {}
foreach inst [$::block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set pins [get_pins -quiet [list $name/rclk $name/wclk]]
  if {[llength $pins] != 2} {
    utl::error FLW 102 "ECO: SRAM $name has [llength $pins] clock pins, not 2"
  }
  set late 0.0
  set early_pins {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 103 "ECO: SRAM pin [get_full_name $pin] has no clock arrival"
    }
    set late [expr {max($late, $arrival)}]
    if {$arrival < $low} {
      lappend early_pins [list $pin $arrival]
    }
  }
  if {$sram_each_pin} {
    set entries {}
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {$pin_name in $::sram_relift_pins} {
        lappend entries [list $pin relift \
          [expr {[dict exists $::sram_relift_stages $pin_name] ? [dict get $::sram_relift_stages $pin_name] : 1}]]
      }
    }
    foreach entry $early_pins {
      lassign $entry pin arrival
      if {[get_full_name $pin] in $::sram_relift_pins} {
        continue
      }
      set count [expr {min($sram_most_stages, int(ceil(($low - $arrival) / ($late_derate * $stage_ps))))}]
      while {$count > 0 && $arrival + $count * $late_derate * $stage_ps > $high} {
        incr count -1
      }
      lappend entries [list $pin $arrival $count]
    }
    foreach entry $entries {
      lassign $entry pin arrival count
      set added 0
      for {set stage 0} {$stage < $count} {incr stage} {
        incr added [try_buffer $stage_cell [list $pin] [sram_lift_location $pin] eco_sram_lift]
      }
      if {$added > 0} {
        incr sram_stages $added
        lappend sram_lifted "[get_full_name $pin] [expr {[string is double -strict $arrival] ? [format %.1f $arrival] : $arrival}]"
      }
    }
    continue
  }
  if {$late >= $low} {
    continue
  }
  set count [expr {min($sram_most_stages, int(ceil(($low - $late) / ($late_derate * $stage_ps))))}]
  # A stage that would take the SRAM past the window's end is left out.
  while {$count > 0 && $late + $count * $late_derate * $stage_ps > $high} {
    incr count -1
  }
  # The two pins are buffered as one load group where they share a net,
  # and each on its own where they do not.
  set groups {}
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set added 0
  for {set stage 0} {$stage < $count} {incr stage} {
    foreach net [dict keys $groups] {
      set members [dict get $groups $net]
      incr added [try_buffer $stage_cell $members [location_of [lindex $members 0]] eco_sram_lift]
    }
  }
  if {$added > 0} {
    incr sram_stages $added
    lappend sram_lifted [format "%s %.1f" $name $late]
  }
}
utl::info FLW 104 [format "ECO: %d SRAM clock stages added on %d SRAMs or pins ahead of %.1f ps (slow, derated): %s" \
  $sram_stages [llength $sram_lifted] $low [join $sram_lifted {, }]]
report_state "after the SRAM clock lift"
