# ============================================================================
# eco_final.tcl  Second post-route repair of the top on final wires
# ============================================================================

# Runs in the flow's environment of the variant eco2 (make top-eco2), on a
# copy of the first repair's routed database, 6_0_eco.odb. The shift phase
# of eco.tcl extracts it and lists the shift-mode hold ends first.
#
#   repair  moves the partitions' clock branch, lifts early top registers,
#           splits clock leaves whose far pins see slow edges, gives the
#           listed shift ends their delay cells, repairs slew, capacitance,
#           hold and setup on the extracted parasitics, legalizes only the
#           new and resized cells with a site of padding, strips the wires
#           of every touched net, routes them globally and writes
#           6_0_eco_grt.odb.
#   clear   lists the nets around the pins at which routing stopped.
#   route   keeps every untouched wire and routes the rest in detail. Nets
#           listed in eco_clear.txt lose their wires first (the route
#           target lists the nets at a pin that lost its access).

source $::env(SCRIPTS_DIR)/load.tcl

set phase   $::env(ECO_PHASE)
set results $::env(RESULTS_DIR)
set misses  $results/eco_shift_hold.txt
set spef    $results/6_0_eco.spef
set clear   $results/eco_clear.txt

# Margins in ps, as in the first round
set hold_margin  10
set shift_margin 15
set setup_margin 0

set delay_cell   HB4xp67_ASAP7_75t_L
set delay_ps     {slow 55.0 fast 30.0}
set stage_cell   BUFx12_ASAP7_75t_L

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
}

# ----------------------------------------------------------------------------
# Routing in detail
# ----------------------------------------------------------------------------

if {$phase eq "route"} {
  load_design 6_0_eco_grt.odb 6_0_eco.sdc
  set ::block [ord::get_db_block]

  set cleared 0
  if {[file exists $clear]} {
    set file [open $clear]
    foreach name [split [read $file] "\n"] {
      set net [$::block findNet $name]
      if {$name ne "" && $net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    close $file
  }
  utl::info FLW 75 "ECO: $cleared nets cleared at pins without access"

  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # ECO_GRID adds the supply straps over the northmost rows once routing
  # has fixed every signal wire.
  if {[info exists ::env(ECO_GRID)] && $::env(ECO_GRID)} {
    source [file join [file dirname [info script]] grid_eco.tcl]
  }

  orfs_write_db $results/6_1_fill.odb

  # Timing on fresh extraction of the routed result
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_false_path -to [get_ports {wp_data[*] wp_check[*] wp_valid[*]}]
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_1_eco.spef
  read_spef $results/6_1_eco.spef
  report_state "after routing"
  exit
}

# ----------------------------------------------------------------------------
# Nets at pins without access
# ----------------------------------------------------------------------------

# eco_pins.txt names the pins at which the router stopped, as the router
# prints them. The nets of each pin's cell and of every cell within 2 um of
# it are listed for clearing.
if {$phase eq "clear"} {
  read_db $results/6_0_eco_grt.odb
  set ::block  [ord::get_db_block]
  set ::micron [$::block getDbUnitsPerMicron]
  set reach    [expr {2 * $::micron}]
  set names {}
  set file [open $results/eco_pins.txt]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  foreach pin $pins {
    set inst [$::block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      utl::error FLW 91 "ECO: no cell found for pin $pin"
    }
    set box [$inst getBBox]
    foreach other [$::block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] + $reach < [$box xMin] || [$near xMin] - $reach > [$box xMax]
          || [$near yMax] + $reach < [$box yMin] || [$near yMin] - $reach > [$box yMax]} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} {
          lappend names [$net getName]
        }
      }
    }
  }
  set file [open $clear a]
  puts $file [join [lsort -unique $names] "\n"]
  close $file
  utl::info FLW 92 "ECO: [llength [lsort -unique $names]] nets listed for clearing"
  exit
}

if {$phase ne "repair"} {
  utl::error FLW 61 "ECO_PHASE is $phase, not repair or route"
}

# ----------------------------------------------------------------------------
# Functional mode on the extracted parasitics
# ----------------------------------------------------------------------------

load_design 6_0_eco.odb 6_0_eco.sdc
set ::block  [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_false_path -to [get_ports {wp_data[*] wp_check[*] wp_valid[*]}]
set_propagated_clock [all_clocks]

if {![file exists $spef]} {
  utl::error FLW 62 "ECO: $spef is missing; run the shift phase first"
}

read_spef $spef
report_state "before repair"

# Masters, places and net pins before the edits
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set before {}
foreach inst [$::block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$::block getNets] {
  if {[signal_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

proc location_of {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
}

# Buffers whose loads can't take one (RSZ-3006) are skipped and named.
proc try_buffer {cell pins location name} {
  if {[catch {insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name $name -net_name ${name}_net} message]} {
    utl::warn FLW 74 "ECO: no buffer for [get_full_name [lindex $pins 0]] and [expr {[llength $pins] - 1}] more: $message"
    return 0
  }
  return 1
}

# ----------------------------------------------------------------------------
# Clock arrivals of the listed shift ends
# ----------------------------------------------------------------------------

proc clock_arrivals {names} {
  set found {}
  foreach name $names {
    if {$name eq "-"} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    dict set found $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $found
}

set shift_ends {}
set shift_clock_pins {}
if {![file exists $misses]} {
  utl::error FLW 76 "ECO: $misses is missing; run the shift phase first"
}
set file [open $misses]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 6} {
    utl::error FLW 67 "ECO: unreadable line in $misses: $line"
  }
  lappend shift_ends $line
  lappend shift_clock_pins [lindex $line 4] [lindex $line 5]
}
close $file
set shift_clock_pins [lsort -unique $shift_clock_pins]
set arrivals_before [clock_arrivals $shift_clock_pins]

# ----------------------------------------------------------------------------
# Core clock: the partitions' branch
# ----------------------------------------------------------------------------

# The root, east and west buffers drive 40 to 57 fF over nets of about
# 100 um, and in run top_eco_1 the far partitions' clock pins saw 115 to
# 122 ps edges and came 24 ps after the near ones at SS. The buffers are
# upsized. Their nets are kept at the default width, since a first try at
# twice the width and spacing left 96 rectangle-only violations on M4 and
# M5 that detailed routing could not clear.
set branch_cell BUFx16f_ASAP7_75t_L
foreach name {clock_partition_root clock_partition_east clock_partition_west} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 68 "ECO: $name of the partitions' clock branch is not in the database"
  }
  if {[[$inst getMaster] getName] ne $branch_cell} {
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] $branch_cell
    $inst setDoNotTouch 1
  }
}
set partition_pins {}
foreach pin [get_pins u_chan*/core_clk] {
  lappend partition_pins [format "%.1f" [get_property $pin arrival_max_rise]]
}
utl::info FLW 69 "ECO: partition clock pins at $partition_pins ps (slow, derated, new wires unextracted)"

# ----------------------------------------------------------------------------
# Fragments ahead of pin access
# ----------------------------------------------------------------------------

# ECO_EARLY_FRAGMENTS names edits that remove cells. They run ahead of pin
# access, since the router's pin data does not follow a deleted cell, and
# global routing then crashed in FlexPA::genInstAccessPoints (signal 11).
if {[info exists ::env(ECO_EARLY_FRAGMENTS)]} {
  foreach fragment $::env(ECO_EARLY_FRAGMENTS) {
    source [file join [file dirname [info script]] $fragment]
  }
}

# ----------------------------------------------------------------------------
# Incremental global routing
# ----------------------------------------------------------------------------

remove_fillers
pin_access
global_route -start_incremental

# A net that the repair adds has no extracted parasitics, and in run
# top_eco_2 the hold and slew repairs took such nets as bare pins. With
# ECO_ESTIMATE_NEW, every net is estimated from its global route and the
# extraction is read again over it, so that new and changed nets carry an
# estimate. An estimate from placement here stopped the first edit with
# EST-0104 once incremental routing had begun.
# The resizer then legalizes each new cell as it is added, which needs the
# placer's grid. Every cell is locked while the placer builds it.
if {[info exists ::env(ECO_ESTIMATE_NEW)] && $::env(ECO_ESTIMATE_NEW)} {
  estimate_parasitics -global_routing
  read_spef $spef
  set unlocked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Core clock: early top registers
# ----------------------------------------------------------------------------

# Latencies carry the SDC's late derate. A partition's latest register
# trails its clock pin by 292.5 ps at SS, underated (clock_tree check, run
# top_eco_1). Registers earlier than the window get one buffer stage per
# round. On a leaf whose other registers are late, only the early pins
# take the stage. The write ports' output registers keep their clock, since
# each port's strobe is balanced against them.
set late_derate         1.05
set partition_insertion 292.5
set skew_goal           [expr {[info exists ::env(ECO_SKEW_GOAL)] ? $::env(ECO_SKEW_GOAL) : 90.0}]
set stage_ps            18.0

proc top_register_pins {} {
  set found {}
  foreach pin [get_pins -quiet [all_registers -rise_clock core_clk -clock_pins]] {
    set name [get_full_name $pin]
    if {[regexp {^u_chan\d} $name] || [string match */u_port_pc*/wp_* $name]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile* $cell]} {
      continue
    }
    dict lappend found [get_full_name [get_nets -of_objects $pin]] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $found
}

proc partition_high {} {
  set high 0.0
  foreach pin [get_pins u_chan*/core_clk] {
    set high [expr {max($high, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$high + $::late_derate * $::partition_insertion}]
}

# ----------------------------------------------------------------------------
# Core clock: late leaf buffers
# ----------------------------------------------------------------------------

# A clock leaf buffer of an earlier round that serves registers far from
# their tree sits at the end of a long wire, and in run top_eco_2 its two
# write-address registers closed the core window at 547.1 ps. With
# ECO_LEAF_RETAP, such a buffer past the partitions' latest register takes
# its clock from one level higher, through a repeater halfway along.
if {[info exists ::env(ECO_LEAF_RETAP)] && $::env(ECO_LEAF_RETAP)} {
  set limit [partition_high]
  set retapped 0
  foreach leaf [get_cells -quiet eco_leaf*] {
    set output [get_pins -of_objects $leaf -filter "direction == output"]
    set input  [get_pins -of_objects $leaf -filter "direction == input"]
    set late 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $pin arrival_max_rise] > $limit} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set feed   [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $feed] != 1} {
      utl::warn FLW 97 "ECO: [get_full_name $leaf] has no single-input driver and keeps its clock"
      continue
    }
    set parent [get_nets -of_objects $feed]
    set source [get_pins -of_objects $parent -filter "direction == output"]
    lassign [location_of $source] source_x source_y
    lassign [location_of $input] leaf_x leaf_y
    insert_buffer -buffer_cell $stage_cell -load_pins $input \
      -location [list [expr {($source_x + $leaf_x) / 2}] [expr {($source_y + $leaf_y) / 2}]] \
      -buffer_name eco_retap -net_name eco_retap_net
    set repeater [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set repeater_input [get_pins -of_objects [get_cells -of_objects $repeater] -filter "direction == input"]
    set old_net [get_nets -of_objects $repeater_input]
    set iterm [sta::sta_to_db_pin $repeater_input]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $parent]
    est::estimate_parasitic_net $parent
    est::estimate_parasitic_net $old_net
    incr retapped
    utl::info FLW 98 [format "ECO: %s moved to %s through a repeater" [get_full_name $leaf] [get_full_name $parent]]
  }
  utl::info FLW 99 "ECO: $retapped late clock leaf buffers moved one level up"
}

set sinks [top_register_pins]
set top_high 0.0
dict for {net members} $sinks {
  foreach member $members {
    set top_high [expr {max($top_high, [lindex $member 1])}]
  }
}
set high [expr {max($top_high, [partition_high])}]
set low  [expr {$high - $late_derate * $skew_goal}]
utl::info FLW 70 [format "ECO: core clock window %.1f-%.1f ps (slow, derated), top registers up to %.1f" \
  $low $high $top_high]

# A write port moves as a whole: its clock gate, its valid register and
# its strobe inverter each take the same stage, so that the strobe keeps
# its place against the data. Each port takes as many stages as its
# earliest output register needs.
set port_stages 0
foreach gate [get_cells -hierarchical -quiet */u_port_gate/u_icg] {
  set port [string range [get_full_name $gate] 0 end-[string length /u_port_gate/u_icg]]
  set early 1e9
  foreach pin [get_pins -quiet $port/wp_*_DFF_P_/CLK] {
    set early [expr {min($early, [get_property $pin arrival_max_rise])}]
  }
  if {$early >= $low} {
    continue
  }
  set count [expr {min(2, int(ceil(($low - $early) / ($late_derate * $stage_ps))))}]
  set pins [list [get_pins $port/u_port_gate/u_icg/CLK] [get_pins $port/u_strobe/u_inverter/A]]
  lappend pins {*}[get_pins -quiet $port/wp_valid*/CLK]
  if {[llength $pins] != 3} {
    utl::error FLW 78 "ECO: write port $port has [llength $pins] clock pins, not 3"
  }
  # The valid register hangs on a core-tree leaf of its own, which may come
  # later than the port's gated clock. With ECO_PORT_VALID_OWN it takes only
  # the stages that its own arrival needs, up to the port's count (see
  # eco_valid_unlift.tcl for what the whole count did on the clean build).
  set counts [list $count $count $count]
  if {[info exists ::env(ECO_PORT_VALID_OWN)] && $::env(ECO_PORT_VALID_OWN)} {
    set valid_arrival [get_property [lindex $pins 2] arrival_max_rise]
    set own [expr {max(0, int(ceil(($low - $valid_arrival) / ($late_derate * $stage_ps))))}]
    lset counts 2 [expr {min($count, $own)}]
  }
  # The strobe inverter is a kept cell, which is freed for the edit. A port
  # that can't take all three stages stops the repair.
  foreach pin $pins pin_count $counts {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set stage 0} {$stage < $pin_count} {incr stage} {
      insert_buffer -buffer_cell $stage_cell -load_pins $pin -location [location_of $pin] \
        -buffer_name eco_port_lift -net_name eco_port_lift_net
      incr port_stages
    }
    $inst setDoNotTouch $kept
  }
}
utl::info FLW 79 "ECO: $port_stages clock stages added at the write ports"

set stages 0
for {set round 0} {$round < 6} {incr round} {
  set lifted 0
  dict for {net members} $sinks {
    set early {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member pin arrival
      if {$arrival < $low && $arrival + $late_derate * $stage_ps < $high} {
        lappend early $pin
        lassign [location_of $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $early] == 0} {
      continue
    }
    set net_object [get_nets $net]
    if {[[sta::sta_to_db_net $net_object] isDoNotTouch]} {
      continue
    }
    set location [list [expr {$sum_x / [llength $early]}] [expr {$sum_y / [llength $early]}]]
    incr lifted [try_buffer $stage_cell $early $location eco_lift]
  }
  incr stages $lifted
  if {$lifted == 0} {
    break
  }
  set sinks [top_register_pins]
}

set top_low $high
dict for {net members} $sinks {
  foreach member $members {
    set top_low [expr {min($top_low, [lindex $member 1])}]
  }
}
utl::info FLW 71 [format "ECO: %d clock stages added, earliest top register now %.1f ps" $stages $top_low]

# ----------------------------------------------------------------------------
# Clock leaves with slow far pins
# ----------------------------------------------------------------------------

# Run top_eco_1 left 22 register clock pins over the 60 ps slew limit at
# TT, all on write-address leaves of the end stages whose far pins hang on
# long wires. On any clock leaf with a pin over the bound at SS, each group
# of pins in a 20 um tile away from the driver gets its own buffer.
set slow_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 80.0}]
set tile      [expr {20 * $::micron}]

set leaves {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeregfile* $cell] || [string match wds_chan $cell]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$slew > $slow_slew} {
    dict set slow_leaves $net 1
  }
}

set split 0
if {[info exists slow_leaves]} {
  foreach net [dict keys $slow_leaves] {
    set net_object [get_nets $net]
    set driver [get_pins -quiet -of_objects $net_object -filter "direction == output"]
    if {[llength $driver] != 1 || [[sta::sta_to_db_net $net_object] isDoNotTouch]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set groups {}
    foreach pin [get_pins -of_objects $net_object -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" [list $pin $x $y]
    }
    dict for {key members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $members {
        lassign $member pin x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$reach < 15 * $::micron} {
        continue
      }
      # With ECO_LEAF_REACH, a group farther than that many um from its
      # driver takes its buffer halfway along, so that neither half of the
      # wire is long.
      if {[info exists ::env(ECO_LEAF_REACH)] && $reach > $::env(ECO_LEAF_REACH) * $::micron} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      incr split [try_buffer $stage_cell $pins \
        [list [expr {$x / $::micron}] [expr {$y / $::micron}]] eco_leaf]
    }
  }
}
utl::info FLW 77 "ECO: $split clock leaf buffers added"

# ----------------------------------------------------------------------------
# Shift-mode hold ends
# ----------------------------------------------------------------------------

set arrivals_after [clock_arrivals $shift_clock_pins]

proc clock_move {name corner} {
  global arrivals_before arrivals_after
  if {$name eq "-" || ![dict exists $arrivals_before $name] || ![dict exists $arrivals_after $name]} {
    return 0.0
  }
  set index [expr {$corner eq "slow" ? 0 : 1}]
  return [expr {[lindex [dict get $arrivals_after $name] $index] - [lindex [dict get $arrivals_before $name] $index]}]
}

set needed {}
foreach line $shift_ends {
  lassign $line corner name is_port slack start capture
  set estimate [expr {$slack + [clock_move $start $corner] - [clock_move $capture $corner]}]
  if {$estimate >= $shift_margin} {
    continue
  }
  set count [expr {int(ceil(($shift_margin - $estimate) / [dict get $delay_ps $corner]))}]
  set key [list $name $is_port]
  if {![dict exists $needed $key] || [dict get $needed $key] < $count} {
    dict set needed $key $count
  }
}

unset_dont_use [get_lib_cells */$delay_cell]
set added 0
dict for {key count} $needed {
  lassign $key name is_port
  for {set cell 0} {$cell < $count} {incr cell} {
    if {$is_port} {
      set bterm [$::block findBTerm $name]
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
      set net [get_nets [[$bterm getNet] getName]]
      if {[llength $net] != 1} {
        utl::error FLW 65 "ECO: no single net found at port $name"
      }
      # The write ports' outputs are balanced against their strobe in
      # functional mode, so none takes a delay cell for shift. A port whose
      # net refuses a buffer is named and left.
      if {[string match wp_* $name]} {
        utl::warn FLW 100 "ECO: shift end $name is a write-port output and takes no delay cell"
        break
      }
      if {[catch {insert_buffer -buffer_cell $delay_cell -net $net -location [list $x $y] \
                    -buffer_name eco_shift_delay -net_name eco_shift_delay_net} message]} {
        utl::warn FLW 101 "ECO: no delay cell at port $name: $message"
        break
      }
      incr added
    } else {
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        utl::error FLW 66 "ECO: no single pin found for $name"
      }
      incr added [try_buffer $delay_cell $pin [location_of $pin] eco_shift_delay]
    }
  }
}
utl::info FLW 63 "ECO: [dict size $needed] shift-mode hold ends took $added delay cells"

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------

report_state "after the clock moves"

# In run top_eco_2 the slew repair saw its own new nets without wires, and
# drove 100 um nets with BUFx2 cells that broke the limit once routed. With
# ECO_SKIP_DESIGN_REPAIR, the round's fragments mend the listed slews.
if {![info exists ::env(ECO_SKIP_DESIGN_REPAIR)] || !$::env(ECO_SKIP_DESIGN_REPAIR)} {
  repair_design -slew_margin 15 -cap_margin 10 -verbose
}

# ECO_FRAGMENTS names further edits of one round, sourced in order from
# this folder between the slew repair and the timing repair.
if {[info exists ::env(ECO_FRAGMENTS)]} {
  foreach fragment $::env(ECO_FRAGMENTS) {
    source [file join [file dirname [info script]] $fragment]
  }
}

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# ECO_LATE_FRAGMENTS names edits that follow the timing repair.
if {[info exists ::env(ECO_LATE_FRAGMENTS)]} {
  foreach fragment $::env(ECO_LATE_FRAGMENTS) {
    source [file join [file dirname [info script]] $fragment]
  }
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# New and resized cells keep a site clear on each side. In run top_eco_1 a
# hold buffer placed against a register took the last access point of its
# scan input, and the router stopped with DRT-1231.
set held {}
set moved {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend moved [sta::find_instance [$inst getName]]
  }
}
set_placement_padding -instances $moved -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend touched $inst
  }
}

# Every signal net on a new, resized or moved cell, and every net whose
# pins changed, loses its wires and is routed again.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$::block getNets] {
  set name [$net getName]
  if {[signal_net $net] && ![dict exists $nets $name]
      && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 64 "ECO: [llength $touched] cells new, resized or moved, [dict size $nets] nets to route"

global_route -end_incremental
report_state "after repair, before routing (new nets without parasitics)"
orfs_write_db $results/6_0_eco_grt.odb
