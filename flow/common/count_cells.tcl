# ============================================================================
# count_cells.tcl  Cells, flops and area per unit of a database
# ============================================================================

# Database and depth of the hierarchical names that make a unit
set db_name [expr {[info exists ::env(COUNT_DB)] ? $::env(COUNT_DB) : "1_synth.odb"}]
set depth   [expr {[info exists ::env(COUNT_DEPTH)] ? $::env(COUNT_DEPTH) : 1}]
read_db $::env(RESULTS_DIR)/$db_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set units {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set parts [split [$inst getName] /]
  set levels [expr {min($depth, [llength $parts] - 1)}]
  set unit  [expr {$levels > 0 ? [join [lrange $parts 0 $levels-1] /] : "(top)"}]
  set area  [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set flop  [regexp {^(DFF|SDF|DHL|DLL)} $name]
  set slvt  [string match *_SL $name]
  foreach {key value} [list cells 1 flops $flop area $area slvt $slvt] {
    dict set units $unit $key [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] + $value : $value}]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total [dict create cells 0 flops 0 area 0.0 slvt 0]
puts [format "%-28s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts [format "%-28s %8d %8d %10.1f" $unit [dict get $row cells] [dict get $row flops] [dict get $row area]]
  foreach key {cells flops area slvt} {
    dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
  }
}
puts [format "%-28s %8d %8d %10.1f" total [dict get $total cells] [dict get $total flops] [dict get $total area]]
puts [format "SLVT cells: %d of %d (%.1f%%)" [dict get $total slvt] [dict get $total cells] \
  [expr {100.0 * [dict get $total slvt] / max(1, [dict get $total cells])}]]
