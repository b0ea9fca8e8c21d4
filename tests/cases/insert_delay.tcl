# ============================================================================
# insert_delay.tcl  Delay cells in front of one register pin
# ============================================================================

# CASE_PIN CLK skews one register's clock, D lengthens the path into it.
read_db $::env(CASE_ODB)
set block  [ord::get_db_block]
set delay  [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set cells  [expr {$::env(CASE_PIN) eq "CLK" ? 12 : 40}]

set register "NULL"
foreach inst [$block getInsts] {
  if {[string match $::env(CASE_REGISTER) [$inst getName]]
      && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
if {$register eq "NULL"} {
  error "no register matches $::env(CASE_REGISTER)"
}

set pin [$register findITerm $::env(CASE_PIN)]
set net [$pin getNet]
$pin disconnect
for {set index 0} {$index < $cells} {incr index} {
  set cell [odb::dbInst_create $block $delay "case_delay_$index"]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "case_delay_net_$index"]
  [$cell findITerm Y] connect $net
}
$pin connect $net

puts "insert_delay: $cells delay cells before [$register getName]/$::env(CASE_PIN)"
write_verilog $::env(CASE_NETLIST)
