# ============================================================================
# clusters.tcl  Fences for write-port and pass-through registers
# ============================================================================

set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set site       [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $micron}]

set core_top [expr {double([[$block getCoreArea] yMax]) / $micron}]

proc dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# The register behind a net: its driver, followed back through inverters
# and buffers to the flop, which comes last. Every cell passed is returned.
proc register_behind {net} {
  set cells {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    lappend cells $driver
    if {![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc port_register {name} {
  return [register_behind [[[ord::get_db_block] findBTerm $name] getNet]]
}

# A fence is cut inward to whole sites and rows, or the legalizer may put a
# member on a site that straddles its edge.
proc fence {name box cells} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set site_width  [$site getWidth]
  set site_height [$site getHeight]
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_width)) * $site_width}]
  set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site_width)) * $site_width}]
  set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $site_height)) * $site_height}]
  set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $site_height)) * $site_height}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# Partition row as placed by floorplan.tcl
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wds_chan"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> left
  regexp {(\d+)$} [$b getName] -> right
  expr {$left - $right}
}}} $partitions]

set boxes [lmap inst $partitions {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}
}]

# ----------------------------------------------------------------------------
# Write ports
# ----------------------------------------------------------------------------

# The 73 registers of a port, its strobe inverter and delay cells stand in
# twelve rows under the port's pins.
set port_rows 12

for {set port 0} {[$block findBTerm "wp_strobe\[$port\]"] ne "NULL"} {incr port} {
  lassign [lindex $boxes [expr {$port / 2}]] x0 y0 x1 y1
  set half [expr {($x1 - $x0) / 2.0}]
  set left [expr {$x0 + ($port % 2) * $half}]
  set box  [list $left [expr {$core_top - $port_rows * $row_height}] [expr {$left + $half}] $core_top]

  set cells [port_register "wp_strobe\[$port\]"]
  lappend cells {*}[port_register "wp_valid\[$port\]"]
  for {set bit [expr {64 * $port}]} {$bit < 64 * ($port + 1)} {incr bit} {
    lappend cells {*}[port_register "wp_data\[$bit\]"]
  }
  for {set bit [expr {8 * $port}]} {$bit < 8 * ($port + 1)} {incr bit} {
    lappend cells {*}[port_register "wp_check\[$bit\]"]
  }
  fence write_port$port $box [lsort -unique $cells]
}

# ----------------------------------------------------------------------------
# Pass-through
# ----------------------------------------------------------------------------

# Stage 1 of a bit stands under its input pin at the north edge, above the
# channel its group runs down. Stage 2 stands at the channel's mouth, just
# below the crossbar band. Stage 2 drives rdret_out and stage 1 feeds it.
set stage_rows 8

set return_bits 0
while {[$block findBTerm "rdret_in\[$return_bits\]"] ne "NULL"} {
  incr return_bits
}
set channels   [expr {[llength $partitions] - 1}]
set group_size [expr {int(ceil(double($return_bits) / $channels))}]

for {set gap 0} {$gap < $channels} {incr gap} {
  set mouth [lindex $boxes $gap 3]

  # The channel's rows, cut back from the partitions by their halo
  set left  [lindex $boxes [expr {$gap + 1}] 0]
  set right [lindex $boxes $gap 2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_left  [expr {double([$box xMin]) / $micron}]
    set row_right [expr {double([$box xMax]) / $micron}]
    if {[$box yMax] <= [dbu $mouth] && $row_left >= [lindex $boxes $gap 2] \
          && $row_right <= [lindex $boxes [expr {$gap + 1}] 0]} {
      set left  [expr {min($left, $row_left)}]
      set right [expr {max($right, $row_right)}]
    }
  }

  set first [expr {$gap * $group_size}]
  set last  [expr {min($return_bits, $first + $group_size) - 1}]
  set upper {}
  set lower {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set stage2 [port_register "rdret_out\[$bit\]"]
    lappend lower {*}$stage2
    lappend upper {*}[register_behind [[[lindex $stage2 end] findITerm D] getNet]]
  }

  fence return_upper$gap [list $left [expr {$core_top - $stage_rows * $row_height}] $right $core_top] $upper
  fence return_lower$gap [list $left [expr {$mouth - $stage_rows * $row_height}] $right $mouth] $lower
}

utl::info FLW 30 "Fences: $port write ports, $channels pass-through channels with two stages each"
