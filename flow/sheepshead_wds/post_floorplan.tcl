# ============================================================================
# post_floorplan.tcl  Scan flops and write strobe delay cells
# ============================================================================

source flow/common/scan.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The first stage of each wds_sync stays a plain flop, so that no chain
# passes through it. The reset synchronizers' asynchronous stages have no
# scan equivalent and are left as they are.
scan::swap_flops scan_en {*/sync_stage1*}

# ----------------------------------------------------------------------------
# SRAM ties
# ----------------------------------------------------------------------------

# The floorplan gives every constant SRAM pin a tie cell of its own, about
# 1,800 at this level. One tie cell of each level per SRAM is enough, since
# the pins lie together on its west edge.
set block [ord::get_db_block]
set removed 0

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "fakeregfile_128x64"} continue
  set kept {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set tie "NULL"
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} $master -> level]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq "NULL"} continue
    if {![dict exists $kept $level]} {
      dict set kept $level $net
      continue
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    $iterm connect [dict get $kept $level]
    incr removed
  }
}

utl::info FLW 22 "SRAM ties: $removed tie cells merged into one of each level per SRAM"

# ----------------------------------------------------------------------------
# Strobe delay
# ----------------------------------------------------------------------------

# Each strobe leaves its port's inverter and passes the delay cells named in
# STROBE_DELAY_CELLS, about 100 ps at the slow corner, so that its rising
# edge sits near the middle of the driver's window. The data registers of
# the port share the inverter's clock leaf and see none of this delay.
for {set port 0} {[set strobe [$block findBTerm "wp_strobe\[$port\]"]] ne "NULL"} {incr port} {
  set net [$strobe getNet]
  set inverter "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]} {
    utl::error FLW 20 "wp_strobe\[$port\] is not driven by its strobe inverter"
  }

  # Each buffer goes in after the net's present driver, so the chain grows
  # toward the port. ORFS names it inside the strobe's own module.
  set chain {}
  foreach cell $::env(STROBE_DELAY_CELLS) {
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
      -buffer_name wp_strobe_delay$port -net_name wp_strobe_chain$port]
    lappend chain [sta::sta_to_db_inst $buffer]
  }

  # Kept from repair and buffer removal once the chain stands
  $inverter setDoNotTouch 1
  foreach inst $chain {
    $inst setDoNotTouch 1
  }
}

utl::info FLW 21 "Strobe delay: $port ports, $::env(STROBE_DELAY_CELLS) after each inverter"
