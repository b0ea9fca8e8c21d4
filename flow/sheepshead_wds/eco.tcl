# ============================================================================
# eco.tcl  Post-route repair of the top on its routed database
# ============================================================================

# Runs in the flow's environment of the variant eco (make top-eco), on a
# copy of the routed database, 6_0_eco.odb, in three sessions. ECO_PHASE
# names the session.
#
#   shift   reads the shift-mode SDC, extracts the parasitics, and lists
#           every shift-mode hold end near or below its margin, with the
#           clock pins that launch and capture it.
#   repair  reads the functional SDC as the flow does, moves the clock
#           trees (core clock skew across the hierarchy, ring clock slew),
#           gives each listed shift end the delay cells that its slack
#           needs once the clock moves are counted, repairs slew,
#           capacitance, hold and setup on the extracted parasitics,
#           legalizes the new and resized cells alone, strips the wires of
#           every net whose pins changed or moved, routes them globally,
#           and writes 6_0_eco_grt.odb.
#   route   routes the whole die again in detail from the guides, fills,
#           and writes 6_1_fill.odb for the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl

set phase   $::env(ECO_PHASE)
set results $::env(RESULTS_DIR)
set misses  $results/eco_shift_hold.txt
set spef    $results/6_0_eco.spef

# Margins in ps. Hold is repaired to 10 ps and setup to 0 at both corners.
# Shift ends get 5 ps more, since their slack is estimated across the clock
# moves.
set hold_margin  10
set shift_margin 15
set setup_margin 0

# Shift ends within this much of the margin are listed, since the clock
# moves can take up to about 70 ps from them.
set shift_window 90

# A delay cell adds about 55 ps at SS and 30 ps at FF with its load.
set delay_cell   HB4xp67_ASAP7_75t_L
set delay_ps     {slow 55.0 fast 30.0}

# ----------------------------------------------------------------------------
# Shift mode: hold ends
# ----------------------------------------------------------------------------

if {$phase eq "shift"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $results/6_0_eco.odb
  set ::clock_tree_built 1
  read_sdc constraints/sheepshead_wds_shift.sdc
  source $::env(LAYER_PARASITICS_FILE)

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef

  # ECO_TESTER_OFFSET gives, for each corner, how much earlier flat timing
  # places the tester's reference than this session does. Both take the
  # mean arrival of the scan clock, but flat timing counts the partitions'
  # registers in it. Ends launched from an input port lose that much slack.
  set tester_offset {}
  if {[info exists ::env(ECO_TESTER_OFFSET)]} {
    set tester_offset $::env(ECO_TESTER_OFFSET)
  }

  # One line for each endpoint and corner: corner, endpoint, whether it is
  # a port, slack in ps, the pin that launches it (a register's output, a
  # partition's output or a port) and the clock pin that captures it
  set listed [expr {$shift_margin + $shift_window}]
  dict for {corner offset} $tester_offset {
    set listed [expr {max($listed, $shift_margin + $shift_window + $offset)}]
  }

  set file [open $misses w]
  set count 0
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $listed] {
      set pin [$end pin]
      set name [get_full_name $pin]
      set slack [expr {[$end slack] * 1e12}]
      set start_pin [get_property $end startpoint]
      set start [get_full_name $start_pin]
      if {[dict exists $tester_offset $corner] && [$start_pin is_top_level_port]} {
        set slack [expr {$slack - [dict get $tester_offset $corner]}]
      }
      if {$slack > $shift_margin + $shift_window} {
        continue
      }
      # An output port has no capturing pin, and the property then names an
      # unrelated register.
      set capture [get_property $end endpoint_clock_pin]
      if {$capture eq "" || [$pin is_top_level_port]} {
        set capture "-"
      } else {
        set capture [get_full_name $capture]
      }
      puts $file [format "%s %s %d %.1f %s %s" $corner $name [$pin is_top_level_port] $slack $start $capture]
      incr count
    }
  }
  close $file
  utl::info FLW 60 "ECO: $count shift-mode hold ends within [expr {$shift_margin + $shift_window}] ps"
  report_worst_slack -min
  exit
}

# ----------------------------------------------------------------------------
# Routing in detail
# ----------------------------------------------------------------------------

if {$phase eq "route"} {
  load_design 6_0_eco_grt.odb 6_0_eco.sdc
  set ::block [ord::get_db_block]

  # Every signal wire is removed and the die is routed again from its
  # guides. Routed incrementally, with the old wires kept, the router
  # stopped in its third pass with DRT-1231 on a register pin beside the
  # new cells (run top_eco_1).
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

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
  puts "ECO after routing"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
  exit
}

if {$phase ne "repair"} {
  utl::error FLW 61 "ECO_PHASE is $phase, not shift, repair or route"
}

# ----------------------------------------------------------------------------
# Functional mode: the flow's constraints on the extracted parasitics
# ----------------------------------------------------------------------------

load_design 6_0_eco.odb 6_0_eco.sdc
set ::block  [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# As after the tree: port budgets from the built tree, and the write-port
# outputs, balanced by hand against their strobes, left to the sign-off's
# one-corner runs (see post_cts.tcl).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_false_path -to [get_ports {wp_data[*] wp_check[*] wp_valid[*]}]
set_propagated_clock [all_clocks]

if {![file exists $spef]} {
  utl::error FLW 62 "ECO: $spef is missing; run the shift phase first"
}
read_spef $spef

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
}

report_state "before repair"

# The state before the edits: each cell's master and place, and each
# signal net's pins, so that unchanged cells can be held in place and only
# the nets that the edits touch lose their wires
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

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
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

# ----------------------------------------------------------------------------
# Clock arrivals of the listed shift ends, before the clock moves
# ----------------------------------------------------------------------------

# Max arrivals come from the slow corner and min arrivals from the fast one.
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
if {[file exists $misses]} {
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
}
set shift_clock_pins [lsort -unique $shift_clock_pins]
set arrivals_before [clock_arrivals $shift_clock_pins]

# ----------------------------------------------------------------------------
# Core clock: the partitions' branch
# ----------------------------------------------------------------------------

# Latencies below carry the SDC's late derate, which scales them all alike.
set late_derate 1.05

# The partitions' registers sat 60 ps behind the top's (clock_tree check,
# run top_route_2). Their branch loses its feed buffer, so that the root
# buffer hangs on the feed's own input net.
proc partition_clock_arrivals {} {
  set found {}
  foreach pin [get_pins u_chan*/core_clk] {
    lappend found [get_property $pin arrival_max_rise]
  }
  return $found
}

set partition_before [partition_clock_arrivals]
set feed [$::block findInst clock_partition_feed]
set root [$::block findInst clock_partition_root]
if {$root eq "NULL"} {
  utl::error FLW 68 "ECO: the partitions' clock branch is not in the database"
}

# A database that has been through this repair has no feed buffer left.
set branch_moved [expr {$feed ne "NULL"}]
if {$branch_moved} {
  set feed_input  [[$feed findITerm A] getNet]
  set feed_output [[$feed findITerm Y] getNet]
  set root_input  [$root findITerm A]
  foreach object [list $feed $root $feed_input $feed_output] {
    $object setDoNotTouch 0
  }
  $root_input disconnect
  $root_input connect $feed_input
  odb::dbInst_destroy $feed
  if {[llength [$feed_output getITerms]] == 0} {
    odb::dbNet_destroy $feed_output
  }
  $root setDoNotTouch 1
} else {
  utl::info FLW 73 "ECO: the partitions' branch has no feed buffer and is left as it is"
}
set partition_after [partition_clock_arrivals]
utl::info FLW 69 [format "ECO: partition clock pins %.1f-%.1f ps before, %.1f-%.1f ps after (slow, derated)" \
  [tcl::mathfunc::min {*}$partition_before] [tcl::mathfunc::max {*}$partition_before] \
  [tcl::mathfunc::min {*}$partition_after] [tcl::mathfunc::max {*}$partition_after]]

# ----------------------------------------------------------------------------
# Incremental global routing
# ----------------------------------------------------------------------------

# The branch was edited ahead of pin access, since the router's pin data
# does not follow a deleted cell. The root's input is connected once more
# so that the router sees its net change.
remove_fillers
pin_access
global_route -start_incremental
if {$branch_moved} {
  $root setDoNotTouch 0
  $root_input disconnect
  $root_input connect $feed_input
  $root setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Core clock: early top registers
# ----------------------------------------------------------------------------

# A partition's latest register trails its clock pin by 292.4 ps at SS
# (clock_tree check, run top_route_2). Top registers earlier than the
# window below get one more clock buffer stage per round. The write
# ports' output registers keep their clock, since each port's strobe is
# balanced against them by hand.
set partition_insertion 292.4
set skew_goal           92.0

proc top_register_nets {} {
  set ::port_nets {}
  set ::net_objects {}
  set nets {}
  foreach pin [get_pins -quiet [all_registers -rise_clock core_clk -clock_pins]] {
    set name [get_full_name $pin]
    if {[regexp {^u_chan\d} $name]} {
      continue
    }
    set net_object [get_nets -of_objects $pin]
    set net [get_full_name $net_object]
    dict set ::net_objects $net $net_object
    if {[string match */u_port_pc*/wp_* $name]} {
      dict set ::port_nets $net 1
    }
    dict lappend nets $net [get_property $pin arrival_max_rise]
  }
  return $nets
}

set nets [top_register_nets]
set top_high 0.0
dict for {net arrivals} $nets {
  set top_high [expr {max($top_high, [tcl::mathfunc::max {*}$arrivals])}]
}
set high [expr {max($top_high,
                    [tcl::mathfunc::max {*}$partition_after] + $late_derate * $partition_insertion)}]
set low  [expr {$high - $late_derate * $skew_goal}]
utl::info FLW 70 [format "ECO: core clock window %.1f-%.1f ps (slow, derated), top registers up to %.1f" \
  $low $high $top_high]

# An edit that the resizer refuses (RSZ-3003, RSZ-3006: a load pin or a
# net it can't buffer) is named and skipped, so that one refused leaf does
# not stop the round. The clean build of commit 3a2cf67 stopped here on a
# leaf that also feeds an SRAM's kept clock buffer.
proc eco_insert {what args} {
  if {[catch {insert_buffer {*}$args} message]} {
    utl::warn FLW 74 "ECO: no buffer for $what: $message"
    return 0
  }
  return 1
}

set stage_cell BUFx12_ASAP7_75t_L
set stages 0
for {set round 0} {$round < 8} {incr round} {
  set lifted 0
  dict for {net arrivals} $nets {
    set early [tcl::mathfunc::min {*}$arrivals]
    set late  [tcl::mathfunc::max {*}$arrivals]
    if {[dict exists $::port_nets $net] || $early >= $low || $late + 15.0 > $high} {
      continue
    }
    set net_object [dict get $::net_objects $net]
    set driver [get_pins -quiet -of_objects $net_object -filter "direction == output"]
    if {[llength $driver] != 1 || [[sta::sta_to_db_net $net_object] isDoNotTouch]} {
      continue
    }
    # A kept cell on the leaf, such as an SRAM's clock buffer, keeps its
    # clock; the leaf's other loads take the stage.
    set loads {}
    foreach load [get_pins -quiet -of_objects $net_object -filter "direction == input"] {
      if {![[sta::sta_to_db_inst [get_cells -of_objects $load]] isDoNotTouch]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    incr lifted [eco_insert "clock leaf $net" -buffer_cell $stage_cell -load_pins $loads \
      -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
      -buffer_name eco_skew -net_name eco_skew_net]
  }
  incr stages $lifted
  if {$lifted == 0} {
    break
  }
  set nets [top_register_nets]
}

set top_low $high
dict for {net arrivals} $nets {
  if {![dict exists $::port_nets $net]} {
    set top_low [expr {min($top_low, [tcl::mathfunc::min {*}$arrivals])}]
  }
}
utl::info FLW 71 [format "ECO: %d clock stages added, earliest top register now %.1f ps" $stages $top_low]

# ----------------------------------------------------------------------------
# Ring clock: long leaf nets
# ----------------------------------------------------------------------------

# The ring clock's leaves ran up to 470 um from a single buffer, and 44
# register clock pins missed the 60 ps slew limit. Its net into three
# partitions reached 400 ps at SS. On every net of the tree, each group of
# clock pins in a 40 um tile away from the driver gets its own buffer.
set ring_nets {}
foreach pin [get_pins -quiet [all_registers -clock ring_clk -clock_pins]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ni {CLK ring_clk}} {
    continue
  }
  set net_object [get_nets -of_objects $pin]
  dict set ring_objects [get_full_name $net_object] $net_object
  lassign [$iterm getAvgXY] found x y
  dict lappend ring_nets [get_full_name $net_object] [list $pin $x $y]
}

set tile [expr {40 * $::micron}]
set ring_buffers 0
dict for {name sinks} $ring_nets {
  set net_object [dict get $ring_objects $name]
  set driver [get_pins -quiet -of_objects $net_object -filter "direction == output"]
  if {[llength $driver] != 1 || [[sta::sta_to_db_net $net_object] isDoNotTouch]} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set groups {}
  foreach sink $sinks {
    lassign $sink pin x y
    dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $sink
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
    if {abs($x - $driver_x) + abs($y - $driver_y) < 25 * $::micron} {
      continue
    }
    incr ring_buffers [eco_insert "ring clock leaf $name" -buffer_cell $stage_cell -load_pins $pins \
      -location [list [expr {$x / $::micron}] [expr {$y / $::micron}]] \
      -buffer_name eco_ring -net_name eco_ring_net]
  }
}
utl::info FLW 72 "ECO: $ring_buffers ring clock buffers added"

# ----------------------------------------------------------------------------
# Shift-mode hold ends
# ----------------------------------------------------------------------------

# A shift end's slack moves with the arrival at its launching pin and at
# its capturing clock pin.
# Each end gets as many delay cells as its worse corner needs. A port takes
# them in a chain ahead of it, a register pin at the pin.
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
      if {![eco_insert "shift end $name" -buffer_cell $delay_cell -net $net \
              -location [list $x $y] -buffer_name eco_shift_delay -net_name eco_shift_delay_net]} {
        break
      }
    } else {
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        utl::error FLW 66 "ECO: no single pin found for $name"
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {![eco_insert "shift end $name" -buffer_cell $delay_cell -load_pins $pin \
              -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
              -buffer_name eco_shift_delay -net_name eco_shift_delay_net]} {
        break
      }
    }
    incr added
  }
}
utl::info FLW 63 "ECO: [dict size $needed] shift-mode hold ends took $added delay cells"

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------

report_state "after the clock moves"
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

set held {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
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
