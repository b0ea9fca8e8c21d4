# ============================================================================
# util_channels.tcl  Partition utilization and top channel widths
# ============================================================================

# Whole rows, tap cells and the buffers of placement move the figure a few
# points from the target at which the outline was sized, so three points
# either side count as on target.
set target_pct     58.0
set tolerance_pct  3.0
set channel_max_um 12.0
set partitions     8
set failures       0

proc open_database {path} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_db $path
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts it
set chan_path $::env(UTIL_CHAN)
puts [format "%-16s %10s %10s %10s %10s  %s" level "cells um2" "core um2" utilization target verdict]
if {![file exists $chan_path]} {
  puts [format "%-16s %10s %10s %10s %9.0f%%  missing %s" wds_chan - - - $target_pct $chan_path]
  incr failures
} else {
  set block [open_database $chan_path]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  set verdict ok
  if {abs($utilization - $target_pct) > $tolerance_pct} {
    set verdict [format "off by %+.1f points" [expr {$utilization - $target_pct}]]
    incr failures
  }
  puts [format "%-16s %10.1f %10.1f %9.1f%% %9.0f%%  %s" [$block getName] $area $core_area \
    $utilization $target_pct $verdict]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

puts ""
set top_path $::env(UTIL_TOP)
if {![file exists $top_path]} {
  puts "channels: missing $top_path"
  incr failures
} else {
  set block [open_database $top_path]
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wds_chan"} {
      lappend placed [list [$inst getName] [microns [[$inst getBBox] xMin]] \
                        [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMin]]]
    }
  }
  set placed [lsort -real -index 1 $placed]
  if {[llength $placed] != $partitions} {
    puts "channels: [llength $placed] wds_chan instances, $partitions expected"
    incr failures
  }

  puts [format "%-20s %10s %10s %10s  %s" channel "from um" "to um" "width um" verdict]
  for {set index 1} {$index < [llength $placed]} {incr index} {
    lassign [lindex $placed [expr {$index - 1}]] west_name - west_right
    lassign [lindex $placed $index] east_name east_left
    set width [expr {$east_left - $west_right}]
    set verdict ok
    if {$width > $channel_max_um + 1e-6} {
      set verdict "wider than $channel_max_um um"
      incr failures
    } elseif {$width <= 0.0} {
      set verdict overlap
      incr failures
    }
    puts [format "%-20s %10.3f %10.3f %10.3f  %s" "$west_name-$east_name" \
      $west_right $east_left $width $verdict]
  }
}

if {$failures > 0} {
  puts "util_channels FAIL: $failures of the rows above"
  exit 1
}
puts "util_channels PASS"
