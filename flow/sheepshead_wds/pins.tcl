# ============================================================================
# pins.tcl  Top-level pins by interface edge
# ============================================================================

# Expects the partition row and SRAMs placed by floorplan.tcl, whose
# partitions, row_top, sram_base, partition_width, partition_pitch, channel
# and die sizes it reads.

set vertical_layer   M5
set horizontal_layer M4
set track            0.048

proc bus_ports {base first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# Pins spread at whole tracks from left to right (or bottom to top)
proc spread {names layer start span edge fixed track} {
  set pitch [expr {max(1, floor($span / [llength $names] / $track)) * $track}]
  set first [expr {$start + ($span - ([llength $names] - 1) * $pitch) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    if {$edge in {north south}} {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -force_to_die_boundary
    }
    incr index
  }
}

set placed {}
set beside_partition 0

# ----------------------------------------------------------------------------
# Ports wired straight to one partition pin
# ----------------------------------------------------------------------------

# Lane ports, credits and any partition-only port on the partition's south
# edge get a pin right below it. A port of the westmost partition's west
# edge gets a pin level with it.
set westmost [lindex $partitions 0]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "wds_chan"} continue

  set pin_box  [$iterm getBBox]
  set inst_box [$inst getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
    }
  }

  if {[$pin_box yMin] == [$inst_box yMin]} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
    lappend placed [$bterm getName]
    incr beside_partition
  } elseif {[$pin_box xMin] == [$inst_box xMin] && $inst eq $westmost} {
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list 0 $y] -force_to_die_boundary
    lappend placed [$bterm getName]
    incr beside_partition
  }
}

# ----------------------------------------------------------------------------
# Write ports, north, above their channel
# ----------------------------------------------------------------------------

# Port 2i takes the west half and port 2i+1 the east half above partition i.
# The strobe stands in the middle of its port's data pins.
set write_ports [expr {2 * $partition_count}]

for {set port 0} {$port < $write_ports} {incr port} {
  set chan [expr {$port / 2}]
  set names [concat \
    [bus_ports wp_data  [expr {64 * $port}]      32] \
    [bus_ports wp_check [expr {8 * $port}]        4] \
    "wp_strobe\[$port\]" "wp_valid\[$port\]" \
    [bus_ports wp_check [expr {8 * $port + 4}]    4] \
    [bus_ports wp_data  [expr {64 * $port + 32}] 32]]
  set half [expr {$partition_width / 2.0}]
  set start [expr {$row_left + $chan * $partition_pitch + ($port % 2) * $half}]
  spread $names $vertical_layer $start $half north $die_top $track
  lappend placed {*}$names
}

# ----------------------------------------------------------------------------
# Pass-through, north in and south out, one group per channel
# ----------------------------------------------------------------------------

# Each group's input and output pins share their tracks, so a bit runs down
# one straight line through the channel between two partitions.
set return_bits 0
while {[$block findBTerm "rdret_in\[$return_bits\]"] ne "NULL"} {
  incr return_bits
}

set channels [expr {$partition_count - 1}]
set group_size [expr {int(ceil(double($return_bits) / $channels))}]

for {set gap 0} {$gap < $channels} {incr gap} {
  set first [expr {$gap * $group_size}]
  set count [expr {min($group_size, $return_bits - $first)}]
  set start [expr {$row_left + $gap * $partition_pitch + $partition_width}]
  spread [bus_ports rdret_in  $first $count] $vertical_layer $start $channel north $die_top $track
  spread [bus_ports rdret_out $first $count] $vertical_layer $start $channel south 0 $track
  lappend placed {*}[bus_ports rdret_in $first $count] {*}[bus_ports rdret_out $first $count]
}

# ----------------------------------------------------------------------------
# Command notices, east, across the crossbar band
# ----------------------------------------------------------------------------

set names {}
for {set chan 0} {$chan < $partition_count} {incr chan} {
  lappend names "cmd_valid\[$chan\]" {*}[bus_ports cmd_tag [expr {6 * $chan}] 6] \
    "cmd_pc\[$chan\]" {*}[bus_ports cmd_sid [expr {2 * $chan}] 2]
}
spread $names $horizontal_layer $row_top [expr {$sram_base - $row_top}] east $die_width $track
lappend placed {*}$names

# ----------------------------------------------------------------------------
# Clocks, resets, ring and scan, west
# ----------------------------------------------------------------------------

# Whatever is left goes to the west edge across the band, the core clock in
# the middle so that its tree starts level with the crossbar.
set names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $placed && $name ne "core_clk"} {
    lappend names $name
  }
}
set names [lsort -dictionary $names]
set middle [expr {[llength $names] / 2}]
set names [linsert $names $middle core_clk]

spread $names $horizontal_layer $row_top [expr {$sram_base - $row_top}] west 0 $track

utl::info FLW 11 [format "Pins: %d beside partition pins, %d by interface, %d on the west edge" \
  $beside_partition [expr {[llength $placed] - $beside_partition}] [llength $names]]
