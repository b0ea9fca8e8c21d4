# ============================================================================
# outline.tcl  Partition outline from the synthesized cell area
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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

# An even row count puts a ground rail on both core edges.
set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_h))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_h}]
set height      [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: %.1f um2 of cells, %d rows, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $rows $width $height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
