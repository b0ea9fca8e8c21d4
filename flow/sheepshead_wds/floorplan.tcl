# ============================================================================
# floorplan.tcl  Partition row, staging SRAMs and top-level pins
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set die       [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_top   [expr {double([$die yMax]) / $micron}]

# Macro origins sit on a common multiple of the M3, M5 and M7 pitches in x
# and of the M4 and M6 pitches in y, so that the pins of the partition and
# the SRAMs stay on the top's routing tracks.
set grid_x 0.576
set grid_y 0.192

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc instance_index {inst} {
  regexp {(\d+)$} [$inst getName] -> index
  return $index
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] \
               [expr {double([$master getHeight]) / $micron}]]
}

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

set channel_max 12.0
set row_lift    4.0

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wds_chan"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[instance_index $a] - [instance_index $b]}}}} $partitions]
set partition_count [llength $partitions]

lassign [macro_size [lindex $partitions 0]] partition_width partition_height

# Channels as wide as allowed, the row centred on the die
set partition_pitch [snap_down [expr {$partition_width + $channel_max}] $grid_x]
set row_width [expr {($partition_count - 1) * $partition_pitch + $partition_width}]
set row_left  [snap [expr {($die_width - $row_width) / 2.0}] $grid_x]
set row_base  [snap_up $row_lift $grid_y]
set channel   [expr {$partition_pitch - $partition_width}]

if {$row_left < 0} {
  utl::error FLW 1 "Partition row of [format %.1f $row_width] um does not fit the die"
}

foreach inst $partitions {
  set index [instance_index $inst]
  set x [expr {$row_left + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_base] -orientation R0
  $inst setPlacementStatus FIRM
}

set row_top [expr {$row_base + $partition_height}]

utl::info FLW 2 [format "Partitions %.2f x %.2f um at pitch %.3f, channels %.3f um, row %.3f to %.3f um" \
  $partition_width $partition_height $partition_pitch $channel $row_left [expr {$row_left + $row_width}]]

# ----------------------------------------------------------------------------
# Staging SRAMs
# ----------------------------------------------------------------------------

# The crossbar band lies between the partitions and the SRAMs. Above each
# partition its channel's three SRAMs stand side by side, unrotated, each
# with its pin edge (west) facing an equal gap that opens into the band.
set band_height 70.0
set gap_min     4.0

set sram_base [snap_up [expr {$row_top + $band_height}] $grid_y]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories $inst
  }
}

set sram_order {u_ram_low u_ram_high u_ram_check}

foreach inst $memories {
  set name [$inst getName]
  if {![regexp {u_stage(\d+)[./]+(u_ram_[a-z]+)} $name -> chan wrapper]} {
    utl::error FLW 3 "SRAM $name belongs to no channel"
  }
  set position [lsearch -exact $sram_order $wrapper]
  lassign [macro_size $inst] sram_width sram_height

  set gap [expr {($partition_pitch - 3 * $sram_width) / 3.0}]
  set column_left [expr {$row_left + $chan * $partition_pitch - $channel / 2.0}]
  set x [snap [expr {$column_left + ($position + 1) * $gap + $position * $sram_width}] $grid_x]

  place_macro -macro_name $name -location [list $x $sram_base] -orientation R0
  $inst setPlacementStatus FIRM
}

# Every SRAM's pin edge must see at least gap_min of free width to its west
foreach inst $memories {
  set box [$inst getBBox]
  set west [expr {double([$box xMin]) / $micron}]
  set clear $west
  foreach other $memories {
    set other_box [$other getBBox]
    set east [expr {double([$other_box xMax]) / $micron}]
    if {$other ne $inst && $east <= $west && abs([$other_box yMin] - [$box yMin]) < [$box getDY]} {
      set clear [expr {min($clear, $west - $east)}]
    }
  }
  if {$clear < $gap_min} {
    utl::error FLW 4 [format "SRAM %s has %.2f um in front of its pins" [$inst getName] $clear]
  }
}

lassign [macro_size [lindex $memories 0]] sram_width sram_height
set sram_top [expr {$sram_base + $sram_height}]

utl::info FLW 5 [format "%d SRAMs from %.3f to %.3f um, band %.3f to %.3f um, north strip %.2f um" \
  [llength $memories] $sram_base $sram_top $row_top $sram_base [expr {$die_top - $sram_top}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
