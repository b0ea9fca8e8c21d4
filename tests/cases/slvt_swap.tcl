# ============================================================================
# slvt_swap.tcl  Every logic cell swapped to its SLVT twin
# ============================================================================

read_db $::env(CASE_ODB)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} $name -> cell]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  set twin [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

puts "slvt_swap: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUTPUT)
