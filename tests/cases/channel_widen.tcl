# ============================================================================
# channel_widen.tcl  Last partition moved east, widening its channel
# ============================================================================

read_db $::env(CASE_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set shift  [expr {4 * $micron}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wds_chan"} {
    lappend partitions [list $inst [[$inst getBBox] xMin]]
  }
}
if {[llength $partitions] == 0} {
  error "no wds_chan instance"
}

set last [lindex [lsort -integer -index 1 $partitions] end 0]
# A partition is placed FIRM, and only a PLACED one can be moved.
set status [$last getPlacementStatus]
lassign [$last getLocation] x y
$last setPlacementStatus PLACED
$last setLocation [expr {$x + $shift}] $y
$last setPlacementStatus $status
puts "channel_widen: [$last getName] moved 4 um east"
write_db $::env(CASE_OUTPUT)
