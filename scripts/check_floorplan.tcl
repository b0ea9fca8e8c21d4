# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ============================================================================

# Runs in the flow's environment (make chan-check), so that ::env holds the
# level's settings. CHECK_DB names another database than the placed one.

source $::env(FLOW_COMMON)/scan.tcl

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Sides of the signal pins, outline, layers and macro rules of each level.
set plan [dict create \
  wds_chan [dict create \
    width_um          40.0 \
    height_um         129.06 \
    start_utilization 58.0 \
    bottom_layer      M2 \
    top_layer         M6 \
    supply_layers     {M1 M2 M5 M6} \
    supply_pins       M6 \
    north             {xbs_* stg_* rel_* cmd_*} \
    south             {lane_valid lane_header* lane_data* lane_credit} \
    west              {ring_in_* scan_in* scan_out*} \
    east              {ring_out_*} \
    orientations      {R0 MY} \
    macro_gap_um      4.0 \
    partition         {} \
    channel_um        12.0] \
  sheepshead_wds [dict create \
    width_um          416.0 \
    height_um         260.0 \
    bottom_layer      M2 \
    top_layer         M7 \
    supply_layers     {M1 M2 M5 M6 M7 M8 M9} \
    supply_pins       {} \
    north             {rdret_in* wp_*} \
    south             {lane_* rdret_out*} \
    west              {core_clk core_rst_n ring_* scan_*} \
    east              {cmd_*} \
    orientations      {R0 MY} \
    macro_gap_um      4.0 \
    partition         wds_chan \
    channel_um        12.0]]

set design $::env(DESIGN_NAME)
if {![dict exists $plan $design]} {
  error "check_floorplan: no plan for $design"
}
set rules [dict get $plan $design]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $item  $detail"
  } else {
    incr failed
    puts "FAIL  $item  $detail"
  }
}

proc some {names} {
  set count [llength $names]
  set shown [join [lrange $names 0 4] ", "]
  return [expr {$count > 5 ? "$shown and [expr {$count - 5}] more" : $shown}]
}

# ----------------------------------------------------------------------------
# Configured outline
# ----------------------------------------------------------------------------

# With CHECK_DIE_AREA (x0 y0 x1 y1 in um, as the flow's DIE_AREA) only the
# outline is checked, before any database exists.
if {[info exists ::env(CHECK_DIE_AREA)]} {
  if {[llength $::env(CHECK_DIE_AREA)] != 4 || ![string is list $::env(CHECK_DIE_AREA)]} {
    puts "FAIL  outline/area  unreadable DIE_AREA '$::env(CHECK_DIE_AREA)'"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
  }
  lassign $::env(CHECK_DIE_AREA) x0 y0 x1 y1
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  result outline/width [expr {abs($width - [dict get $rules width_um]) <= 0.005}] \
    [format "DIE_AREA %.2f um wide, plan %.2f um" $width [dict get $rules width_um]]
  result outline/height [expr {abs($height - [dict get $rules height_um]) <= 0.005}] \
    [format "DIE_AREA %.2f um tall, plan %.2f um" $height [dict get $rules height_um]]
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. An area goal alone would pass any
# die of the same area, so width and height are held each to 5 nm.
set width  [um [$die dx]]
set height [um [$die dy]]
result outline/width [expr {abs($width - [dict get $rules width_um]) <= 0.005}] \
  [format "die %.2f um wide, plan %.2f um" $width [dict get $rules width_um]]
result outline/height [expr {abs($height - [dict get $rules height_um]) <= 0.005}] \
  [format "die %.2f um tall, plan %.2f um" $height [dict get $rules height_um]]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {![is_physical $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {[dict exists $rules start_utilization]} {
  # The outline is sized on the floorplan with the scan flops in place,
  # before taps, port buffers and repair.
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set floorplan_core  [$floorplan_block getCoreArea]
  set start_area 0.0
  foreach inst [$floorplan_block getInsts] {
    if {![is_physical [$inst getMaster]]} {
      set start_area [expr {$start_area + [area_um2 [$inst getMaster]]}]
    }
  }
  set start [expr {100.0 * $start_area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
  result utilization/start [expr {abs($start - [dict get $rules start_utilization]) <= 1.0}] \
    [format "%.1f%% of the core at the floorplan with scan flops, plan %.0f%%" $start [dict get $rules start_utilization]]
}
result utilization/placed [expr {$placed < 100.0}] [format "%.1f%% of the core after placement" $placed]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc side_of {bterm} {
  global die
  set box ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set box $shape
    }
  }
  if {$box eq ""} {
    return unplaced
  }
  set distances [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  return $nearest
}

foreach side {north south west east} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern [dict get $rules $side] {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        set found [side_of $bterm]
        if {$found ne $side} {
          lappend wrong "[$bterm getName] ($found)"
        }
        break
      }
    }
  }
  result pins/$side [expr {$count > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "off the $side edge: [some $wrong]" : "$count pins on the $side edge"}]
}

# ----------------------------------------------------------------------------
# Macros, keep-outs and channels
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni [dict get $rules orientations]} {
    lappend turned "[$inst getName] ([$inst getOrient])"
  }
}
result macros/orientation [expr {![llength $turned]}] \
  [expr {[llength $turned] ? "not [dict get $rules orientations]: [some $turned]" : "[llength $macros] macros, all [join [dict get $rules orientations] { or }]"}]

# Gap between two boxes, 0 where they overlap in both axes.
proc gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [um [expr {max($dx, $dy)}]]
}

set close {}
set wide  {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [lindex $macros $i]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [lindex $macros $j]
    set space [gap [$a getBBox] [$b getBBox]]
    if {$space < [dict get $rules macro_gap_um]} {
      lappend close "[$a getName]-[$b getName] ([format %.2f $space] um)"
    }
  }
}
result macros/spacing [expr {![llength $close]}] \
  [expr {[llength $close] ? "closer than [dict get $rules macro_gap_um] um: [some $close]" : "every macro pair at least [dict get $rules macro_gap_um] um apart"}]

# Hardened partitions stand in one row with channels between neighbours.
set row {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in [dict get $rules partition]} {
    lappend row [list $inst [[$inst getBBox] xMin]]
  }
}
set row [lsort -integer -index 1 $row]
for {set i 1} {$i < [llength $row]} {incr i} {
  set left  [[lindex $row $i-1 0] getBBox]
  set right [[lindex $row $i 0] getBBox]
  set channel [um [expr {[$right xMin] - [$left xMax]}]]
  if {$channel > [dict get $rules channel_um]} {
    lappend wide "[[lindex $row $i-1 0] getName]-[[lindex $row $i 0] getName] ([format %.2f $channel] um)"
  }
}
result macros/channels [expr {![llength $wide]}] \
  [expr {[llength $wide] ? "wider than [dict get $rules channel_um] um: [some $wide]" : "[llength $row] partitions, channels at most [dict get $rules channel_um] um"}]

# No standard cell may sit in a macro's halo or outside the core.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend intruders "[$inst getName] (outside the core)"
    continue
  }
  foreach macro $macros {
    set halo [$macro getHalo]
    set keep [$macro getBBox]
    set left  [expr {[$keep xMin] - ($halo ne "NULL" ? [$halo xMin] : 0)}]
    set right [expr {[$keep xMax] + ($halo ne "NULL" ? [$halo xMax] : 0)}]
    set low   [expr {[$keep yMin] - ($halo ne "NULL" ? [$halo yMin] : 0)}]
    set high  [expr {[$keep yMax] + ($halo ne "NULL" ? [$halo yMax] : 0)}]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $low && [$box yMin] < $high} {
      lappend intruders "[$inst getName] (in [$macro getName])"
    }
  }
}
result keepouts/cells [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? [some $intruders] : "every cell inside the core and clear of macro halos"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech   [ord::get_db_tech]
set bottom [[$tech findLayer [dict get $rules bottom_layer]] getRoutingLevel]
set top    [[$tech findLayer [dict get $rules top_layer]] getRoutingLevel]

result layers/settings [expr {$::env(MIN_ROUTING_LAYER) eq [dict get $rules bottom_layer] && \
                              $::env(MAX_ROUTING_LAYER) eq [dict get $rules top_layer]}] \
  "routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), plan [dict get $rules bottom_layer] to [dict get $rules top_layer]"

set outside {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins [$layer getName] 1
      } elseif {[$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
        lappend outside "[$bterm getName] ([$layer getName])"
      }
    }
  }
}
result layers/signal_pins [expr {![llength $outside]}] \
  [expr {[llength $outside] ? "outside [dict get $rules bottom_layer] to [dict get $rules top_layer]: [some $outside]" : "every signal pin within [dict get $rules bottom_layer] to [dict get $rules top_layer]"}]
set wanted [dict get $rules supply_pins]
result layers/supply_pins [expr {[lsort [dict keys $supply_pins]] eq [lsort $wanted]}] \
  "supply pins on [expr {[dict size $supply_pins] ? [join [lsort [dict keys $supply_pins]] {, }] : {no layer}}], plan [expr {[llength $wanted] ? [join $wanted {, }] : {none}}]"

# Shapes under 1 um are via landings, not rails or straps.
set grid {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && max([$shape getDX], [$shape getDY]) >= $dbu} {
        dict set grid [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set grid [lsort [dict keys $grid]]
result layers/grid [expr {$grid eq [lsort [dict get $rules supply_layers]]}] \
  "supply grid on [expr {[llength $grid] ? [join $grid {, }] : {no layer}}], plan [join [dict get $rules supply_layers] {, }]"

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result layers/supply_connected [expr {![llength $unpowered]}] \
  [expr {[llength $unpowered] ? "supply pins off their net: [some $unpowered]" : "every supply pin on its supply net"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Whether a net depends on input ports alone, as the scan and reset
# controls do, through no register.
proc from_ports {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  lassign [scan::driver $net] kind source
  if {$kind eq "port"} {
    return 1
  }
  if {$kind ne "pin" || [is_register [$source getInst]]} {
    return 0
  }
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && ![from_ports [$iterm getNet] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

# A plain flop whose D comes from one register of another clock domain is
# a synchronizer's first stage. The walk back from D passes gates whose
# other inputs come from ports, such as the scan_mode bypass of a reset,
# and inverters, because DFFHQN has only QN.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [scan::driver $net] kind source
    if {$kind ne "pin"} {
      return 0
    }
    set driver [$source getInst]
    if {[is_register $driver]} {
      return [expr {[scan::clock_port [$driver findITerm CLK]] ne [scan::clock_port [$inst findITerm CLK]]}]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ![from_ports [$iterm getNet]]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# SI pins and output ports that a net reaches, through buffers and inverters.
proc reached {net} {
  set pins  {}
  set ports {}
  set nets  [list $net]
  set seen  {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan::is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $pins $ports]
}

set specification $::env(SCAN_CHAINS)
set chains {}
foreach word $specification {
  if {[string is integer -strict $word]} {
    dict set chains $word $port
  } else {
    set port $word
  }
}

set chained {}
dict for {number port} $chains {
  set problems {}
  set length 0
  set last ""
  set bterm [$block findBTerm "scan_in\[$number\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {1} {
    lassign [reached $net] pins ports
    if {[llength $pins] > 1} {
      lappend problems "forks after [expr {$last eq {} ? "scan_in\[$number\]" : [$last getName]}]"
      break
    }
    if {[llength $pins] == 0} {
      if {"scan_out\[$number\]" ni $ports} {
        lappend problems "ends at [expr {$last eq {} ? "scan_in\[$number\]" : [$last getName]}] without reaching scan_out\[$number\]"
      }
      break
    }
    set inst [[lindex $pins 0] getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend problems "loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $number
    set domain [scan::clock_port [$inst findITerm CLK]]
    if {$domain ne $port} {
      lappend problems "[$inst getName] is on $domain"
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [first_stage $last]} {
    lappend problems "ends on the synchronizer first stage [$last getName]"
  }
  result scan/chain$number [expr {$length > 0 && ![llength $problems]}] \
    [expr {[llength $problems] ? [some $problems] : "$length flops on $port"}]
}

set unchained {}
set stages    {}
set plain     {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[scan::is_scan_flop $inst]} {
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [$inst getName]
    }
    if {[first_stage $inst]} {
      lappend stages [$inst getName]
    }
  } elseif {[regexp {^DFFHQN} [[$inst getMaster] getName]] && ![first_stage $inst]} {
    lappend plain [$inst getName]
  }
}
result scan/all_chained [expr {![llength $unchained]}] \
  [expr {[llength $unchained] ? "not in a chain: [some $unchained]" : "[dict size $chained] scan flops in [dict size $chains] chains"}]
result scan/first_stages [expr {![llength $stages]}] \
  [expr {[llength $stages] ? "synchronizer first stages made scan flops: [some $stages]" : "no synchronizer first stage is a scan flop"}]
result scan/plain_flops [expr {![llength $plain]}] \
  [expr {[llength $plain] ? "plain flops that are no synchronizer first stage: [some $plain]" : "every plain flop is a synchronizer first stage"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
