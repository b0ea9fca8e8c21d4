# ============================================================================
# scan_skip_flop.tcl  Scan chain that bypasses one flop
# ============================================================================

# Reads a stitched database and writes its netlist with one scan flop left
# out of its chain: the next flop's SI takes the skipped flop's SI net. The
# chain is then one flop shorter than the flow reported.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set skipped ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDFH* [[$driver getMaster] getName]]} {
      set upstream [[$driver findITerm SI] getNet]
      $scan_input disconnect
      $scan_input connect $upstream
      set skipped [$driver getName]
      break
    }
  }
  if {$skipped ne ""} {
    break
  }
}

if {$skipped eq ""} {
  error "no scan flop drives another one's SI"
}
puts "scan_skip_flop: [$inst getName] now takes the SI of $skipped"
write_verilog $::env(CASE_NETLIST)
