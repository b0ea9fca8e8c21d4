# ============================================================================
# sync_in_chain.tcl  Synchronizer flop that feeds a scan input
# ============================================================================

# Reads a stitched database and writes its netlist with the SI of one scan
# flop moved to the output of a register that is no scan flop. That register
# then holds a chain bit, which shift mode loads through its untimed D pin.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no register other than a scan flop"
}
set register_output [[$register findITerm QN] getNet]
if {$register_output eq "NULL"} {
  error "[$register getName] drives no net"
}

set moved ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $register_output
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no scan flop"
}

# Physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

puts "sync_in_chain: [$moved getName] now takes its SI from [$register getName]"
write_verilog -remove_cells $physical $::env(CASE_NETLIST)
