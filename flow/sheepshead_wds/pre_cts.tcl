# ============================================================================
# pre_cts.tcl  SRAM clocks and strobe inverters off the tree
# ============================================================================

# The tree builder balances the partitions' insertion with chains of delay
# buffers ahead of every clock gate, and puts the SRAMs on the partitions'
# macro tree, well ahead of the registers that write them. The partitions'
# core clock pins, the SRAM clock pins and the strobe inverters therefore
# leave core_clk here, so that the tree is built for the top's registers
# alone, and post_cts.tcl hangs them on the finished tree.
set block [ord::get_db_block]
set ::late_sinks {}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wds_chan"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  lappend ::late_sinks [list partition [$inst getName] core_clk [[$iterm getNet] getName]]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::late_sinks [list sram [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Strobe inverters
# ----------------------------------------------------------------------------

# From each strobe port back through the delay cells to its inverter
for {set port 0} {[set strobe [$block findBTerm "wp_strobe\[$port\]"]] ne "NULL"} {incr port} {
  set net [$strobe getNet]
  set inverter "NULL"
  while {$inverter eq "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 40 "wp_strobe\[$port\] has no strobe inverter"
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      set inverter $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  set iterm [$inverter findITerm A]
  lappend ::late_sinks [list strobe [$inverter getName] A [[$iterm getNet] getName] $port]
  $inverter setDoNotTouch 0
  $iterm disconnect
}

utl::info FLW 41 "Clock tree: [llength $::late_sinks] partition, SRAM and strobe clock pins held off core_clk"
