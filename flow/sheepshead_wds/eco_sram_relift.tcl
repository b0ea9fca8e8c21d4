# ============================================================================
# eco_sram_relift.tcl  SRAM clock lift stages taken off the SRAMs' pins
# ============================================================================

# Sourced in a post-route repair among ECO_EARLY_FRAGMENTS, since it removes
# cells, with the extracted parasitics read and ::block and ::micron set.
#
# eco_sram_clock.tcl placed each lift stage at the SRAM's clock pin. On the
# clean build's fourth round, u_stage0/u_ram_low's stage sat on the row
# stub between the west die edge and the SRAM (x = 7.2 um), whose rail
# read 10.1 mV of VSS drop before and 16.1 mV with the stage, 2.30%
# against 2.25% (sign-off's ir check). The same stage at u_stage6/u_ram_low
# also split the long wire from the kept SRAM clock buffer to the pin and
# brought the pin 8.5 ps earlier instead of later.
#
# Each eco_sram_lift buffer more than sram_relift_reach um from the driver
# of its input is removed, and the SRAM pin takes the buffer's input net
# again. The pins are listed in ::sram_relift_pins, and eco_sram_clock.tcl
# (with ECO_SRAM_LIFT_AT_DRIVER) gives each of them one stage again, beside
# the driver.
set sram_relift_reach 10.0

set ::sram_relift_pins {}
set relift_removed {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![string match *eco_sram_lift* $name]} {
    continue
  }
  set input  [$inst findITerm A]
  set output [$inst findITerm Y]
  set feed   [$input getNet]
  set net    [$output getNet]
  if {$feed eq "NULL" || $net eq "NULL"} {
    utl::error FLW 112 "ECO: SRAM lift buffer $name is not connected"
  }
  set driver NULL
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 113 "ECO: the input of SRAM lift buffer $name has no driver"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$input getAvgXY] found input_x input_y
  set reach [expr {(abs($driver_x - $input_x) + abs($driver_y - $input_y)) / double($::micron)}]
  if {$reach <= $sram_relift_reach} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    utl::error FLW 114 "ECO: SRAM lift buffer $name does not drive one SRAM pin alone"
  }
  set load [lindex $loads 0]
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $load connect $feed
  lappend ::sram_relift_pins $pin
  lappend relift_removed [format "%s (%.1f um from its driver)" $name $reach]
}
utl::info FLW 115 "ECO: [llength $relift_removed] SRAM lift buffers removed from the pins: [join $relift_removed {, }]"
