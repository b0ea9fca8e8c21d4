# ============================================================================
# strobe_bypass.tcl  Strobe of write port 0 without its delay cells
# ============================================================================

# The cells between the port and its inverter are removed and the port is
# joined to the inverter's output, so the strobe edge comes too early for
# the window.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set port  [$block findBTerm "wp_strobe\[0\]"]
set net   [$port getNet]

set passed {}
for {set depth 0} {$depth < 32} {incr depth} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "no cell drives [$net getName]"
  }
  set master [[$driver getMaster] getName]
  if {[string match INV* $master]} {
    break
  }
  lappend passed $driver $net
  set net [[$driver findITerm A] getNet]
}

if {![string match INV* $master]} {
  error "no inverter found behind wp_strobe\[0\]"
}
$port disconnect
foreach {cell output} $passed {
  $cell setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
$port connect $net
puts "strobe_bypass: [expr {[llength $passed] / 2}] cells removed, wp_strobe\[0\] now driven by [$driver getName]"
write_verilog $::env(CASE_NETLIST)
