# ============================================================================
# gate_test_low.tcl  Clock gate with its test enable tied low
# ============================================================================

# Reads a stitched database and writes its netlist with the SE pin of one
# clock gate moved from scan_en to a tie-low cell. In shift mode that gate
# then follows ENA, whose paths the shift SDC does not time.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set gate [$block findInst $::env(CASE_GATE)]
if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "no clock gate $::env(CASE_GATE)"
}

# Tie-low cell
set master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "no master TIELOx1_ASAP7_75t_L"
}
set tie [odb::dbInst_create $block $master case_test_low]
set net [odb::dbNet_create $block case_test_low]
[$tie findITerm L] connect $net

# The clock gate is marked dont_touch. The mark is cleared in this
# session only, so that the pin can be moved, and the database is not saved.
$gate setDoNotTouch 0
set test_enable [$gate findITerm SE]
$test_enable disconnect
$test_enable connect $net

# Physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set signals 0
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$cell getName]
    }
  }
}

puts "gate_test_low: [$gate getName] now takes its SE from [$tie getName]"
write_verilog -remove_cells $physical $::env(CASE_NETLIST)
