# ============================================================================
# outline.tcl  Partition outline at the start utilization
# ============================================================================

# Sourced twice. Before the floorplan it sets DIE_AREA and CORE_AREA from
# the synthesized netlist. After the scan swap it sizes the outline again
# from the cells then in place, because the floorplan's own sizing and dead
# logic removal move the area by a few percent.

source $::env(FLOW_COMMON)/scan.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Cell area with scan flops
# ----------------------------------------------------------------------------

# A plain flop that the swap will replace counts at its SDFH twin's area,
# so that the start utilization holds with scan in place.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [scan::scan_master $inst $::env(SCAN_KEEP_PLAIN)]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two rows of margin keep the pins and the strap ends off the cell rows.
set margin      [expr {2 * $row_h}]
set width       $::env(CHAN_WIDTH_UM)
set core_sites  [expr {int(($width - 2 * $margin) / $site_w)}]
set core_width  [expr {$core_sites * $site_w}]
set utilization [expr {$::env(CHAN_UTILIZATION) / 100.0}]

# An even row count puts a ground rail on both core edges. Once the outline
# is frozen, CHAN_HEIGHT_UM gives the rows, and the floorplan check holds
# the start utilization within a point of the plan.
if {[info exists ::env(CHAN_HEIGHT_UM)] && $::env(CHAN_HEIGHT_UM) ne ""} {
  set rows [expr {int(round(($::env(CHAN_HEIGHT_UM) - 2 * $margin) / $row_h))}]
} else {
  set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_h))}]
  set rows [expr {$rows + $rows % 2}]
}
set core_height [expr {$rows * $row_h}]
set height      [expr {$core_height + 2 * $margin}]

set die_area  [list 0 0 $width [format %.3f $height]]
set core_area [list $margin $margin [format %.3f [expr {$margin + $core_width}]] \
                 [format %.3f [expr {$margin + $core_height}]]]

if {[llength [$block getRows]] == 0} {
  set ::env(DIE_AREA)  $die_area
  set ::env(CORE_AREA) $core_area
} else {
  # Rows and tracks are rebuilt. Pins, taps and the grid come later.
  initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)
}

puts [format "Outline: %.1f um2 of cells with scan, %d rows, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $rows $width $height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
