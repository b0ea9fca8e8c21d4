# ============================================================================
# grid_eco.tcl  M6 supply straps over the top's northmost rows
# ============================================================================

# Sourced in a session that holds the routed top. The core grid's last M6
# pair lies 9.5 um below the core's north edge, so the rows above it reach
# M7 only along the 0.12 um M5 straps. One more M6 strap per rail is laid
# halfway up that band with the core grid's width, spacing and via arrays.
# It is cut back wherever a signal wire, a signal via or a block comes
# within the clearance, and no signal wire is moved.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

if {[odb::dbBoolProperty_find $block grid_eco] ne "NULL"} {
  puts "grid_eco: already applied, nothing done"
  return
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set m5        [$tech findLayer M5]
set m6        [$tech findLayer M6]
set m7        [$tech findLayer M7]
set step      [expr {round(5.4 * $units)}]
set clearance [expr {round(0.2 * $units)}]
set shortest  [expr {round(2.0 * $units)}]
set via5      [$block findVia via5_6_120_288_1_2_58_322]
set via6      [$block findVia via6_7_544_288_4_7_78_78]
set core_top  [[$block getCoreArea] yMax]

if {$via5 eq "NULL" || $via6 eq "NULL"} {
  error "grid_eco: the core grid's V5 and V6 arrays are not in the database"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Signal wires on M6, signal vias with an M6 plate and blocks, within the
# band, as boxes
proc band_blockages {band_bottom band_top} {
  global block m6
  set blockages {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item yMax] < $band_bottom || [$item yMin] > $band_top} {
          continue
        }
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            set via [$item getVia]
          }
          if {[$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6} {
            continue
          }
        } elseif {[$item getTechLayer] ne $m6} {
          continue
        }
        lappend blockages [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] >= $band_bottom && [$box yMin] <= $band_top} {
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $blockages
}

proc highest_strap {swire layer} {
  set best ""
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > 100 * [$box getDY]
        && ($best eq "" || [$box yMin] > [$best yMin])} {
      set best $box
    }
  }
  return $best
}

# The strap's x span less every blockage within the clearance, without
# pieces shorter than the shortest
proc free_pieces {x0 x1 y0 y1 blockages} {
  global clearance shortest
  set cuts {}
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$by1 + $clearance > $y0 && $by0 - $clearance < $y1} {
      lappend cuts [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]]
    }
  }
  set spans {}
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $start} {
      lappend spans [list $start [expr {min($c0, $x1)}]]
    }
    set start [expr {max($start, $c1)}]
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  set pieces {}
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] >= $shortest} {
      lappend pieces $span
    }
  }
  return $pieces
}

# Via arrays where the net's own straps of the layer cross a piece whole
proc join_straps {swire layer via piece y0 y1} {
  lassign $piece px0 px1
  set ym [expr {($y0 + $y1) / 2}]
  set viabox [$via getBBox]
  set half [expr {([$viabox xMax] - [$viabox xMin]) / 2}]
  set joined 0
  foreach strap [$swire getWires] {
    if {[$strap isVia] || [$strap getTechLayer] ne $layer || [$strap yMin] > $y0 || [$strap yMax] < $y1} {
      continue
    }
    set xm [expr {([$strap xMin] + [$strap xMax]) / 2}]
    if {$xm - $half < $px0 || $xm + $half > $px1} {
      continue
    }
    odb::dbSBox_create $swire $via $xm $ym STRIPE
    incr joined
  }
  return $joined
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set plans {}
set band_bottom $core_top
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  set last  [highest_strap $swire $m6]
  if {$last eq ""} {
    error "grid_eco: $name has no M6 strap"
  }
  set y0 [expr {[$last yMin] + $step}]
  set y1 [expr {[$last yMax] + $step}]
  if {$y1 > $core_top} {
    error "grid_eco: the $name strap would leave the core"
  }
  lappend plans [list $name $swire [$last xMin] [$last xMax] $y0 $y1]
  set band_bottom [expr {min($band_bottom, $y0)}]
}

set blockages [band_blockages [expr {$band_bottom - $clearance}] $core_top]
puts "grid_eco: [llength $blockages] signal shapes and blocks on M6 in the band"

foreach plan $plans {
  lassign $plan name swire x0 x1 y0 y1
  set pieces [free_pieces $x0 $x1 $y0 $y1 $blockages]
  set length 0
  set arrays5 0
  set arrays6 0
  foreach piece $pieces {
    lassign $piece px0 px1
    odb::dbSBox_create $swire $m6 $px0 $y0 $px1 $y1 STRIPE
    incr length [expr {$px1 - $px0}]
    incr arrays5 [join_straps $swire $m5 $via5 $piece $y0 $y1]
    incr arrays6 [join_straps $swire $m7 $via6 $piece $y0 $y1]
  }
  puts [format "grid_eco: %s M6 at y %.3f um, %d pieces, %.1f um, %d V5 and %d V6 arrays" \
          $name [expr {double($y0) / $units}] [llength $pieces] [expr {double($length) / $units}] \
          $arrays5 $arrays6]
}

odb::dbBoolProperty_create $block grid_eco 1
