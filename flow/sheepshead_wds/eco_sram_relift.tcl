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
# of its input is removed, with the lift buffers that it feeds on the way
# to the pin, and the SRAM pin takes the first buffer's input net again. A
# pin that needed two stages has such a chain: on run mend_1's fourth
# round, u_stage6/u_ram_check's read clock took two. The pins are listed
# in ::sram_relift_pins with the stages taken from each in
# ::sram_relift_stages, and eco_sram_clock.tcl (with
# ECO_SRAM_LIFT_AT_DRIVER) gives each of them as many stages again, beside
# the driver.
set sram_relift_reach 10.0

set ::sram_relift_pins {}
set ::sram_relift_stages {}
set relift_removed {}
set lift_names {}
foreach inst [$::block getInsts] {
  if {[string match *eco_sram_lift* [$inst getName]]} {
    lappend lift_names [$inst getName]
  }
}
foreach name $lift_names {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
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
  # A stage fed by another lift stage is taken with the head of its chain.
  if {[string match *eco_sram_lift* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$input getAvgXY] found input_x input_y
  set reach [expr {(abs($driver_x - $input_x) + abs($driver_y - $input_y)) / double($::micron)}]
  if {$reach <= $sram_relift_reach} {
    continue
  }
  # A pin that needed two stages has a chain of two lift buffers.
  set chain [list $inst]
  set tail_net $net
  while {1} {
    set loads {}
    foreach iterm [$tail_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 114 "ECO: SRAM lift buffer $name does not drive one SRAM pin alone"
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$next getMaster] isBlock]} {
      break
    }
    if {![string match *eco_sram_lift* [$next getName]]} {
      utl::error FLW 114 "ECO: SRAM lift buffer $name does not drive one SRAM pin alone"
    }
    lappend chain $next
    set tail_net [[$next findITerm Y] getNet]
  }
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  $load disconnect
  foreach stage $chain {
    set stage_net [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    if {$stage_net ne "NULL"} {
      odb::dbNet_destroy $stage_net
    }
  }
  $load connect $feed
  lappend ::sram_relift_pins $pin
  dict set ::sram_relift_stages $pin [llength $chain]
  lappend relift_removed [format "%s (%.1f um from its driver, chain of %d)" $name $reach [llength $chain]]
}
utl::info FLW 115 "ECO: [llength $relift_removed] SRAM lift buffers removed from the pins: [join $relift_removed {, }]"
