# ============================================================================
# eco.tcl  Post-route repair of the top on its routed database
# ============================================================================

# Runs in the flow's environment of the variant eco (make top-eco), on a
# copy of the routed database, 6_0_eco.odb, in two sessions. ECO_PHASE
# names the session.
#
#   shift   reads the shift-mode SDC, extracts the parasitics, and lists
#           every hold miss of that mode, which the flow does not time.
#   repair  reads the functional SDC as the flow does, gives each listed
#           shift miss its delay cells, repairs slew, capacitance, hold and
#           setup on the extracted parasitics, legalizes the new and
#           resized cells alone, routes the nets that they touch, fills,
#           and writes 6_1_fill.odb for the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl

set phase   $::env(ECO_PHASE)
set results $::env(RESULTS_DIR)
set misses  $results/eco_shift_hold.txt
set spef    $results/6_0_eco.spef

# Margins in ps. Hold is repaired to 10 ps and setup to 0 at both corners.
set hold_margin  10
set setup_margin 0

# A delay cell adds about 55 ps at SS and 30 ps at FF with its load.
set delay_cell   HB4xp67_ASAP7_75t_L
set delay_ps     {slow 55.0 fast 30.0}

# ----------------------------------------------------------------------------
# Shift mode: hold misses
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

  # One line for each endpoint and corner short of the margin: corner,
  # endpoint, whether it is a port, and its slack in ps.
  set file [open $misses w]
  set count 0
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [$end pin]
      set name [get_full_name $pin]
      set slack [expr {[$end slack] * 1e12}]
      puts $file [format "%s %s %d %.1f" $corner $name [$pin is_top_level_port] $slack]
      incr count
    }
  }
  close $file
  utl::info FLW 60 "ECO: $count shift-mode hold ends short of $hold_margin ps"
  report_worst_slack -min
  exit
}

if {$phase ne "repair"} {
  utl::error FLW 61 "ECO_PHASE is $phase, not shift or repair"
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

# The state before the edits, so that unchanged cells can be held in place
# and only the nets that the edits touch lose their wires
set before {}
foreach inst [$::block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
pin_access
global_route -start_incremental

# ----------------------------------------------------------------------------
# Shift-mode hold misses
# ----------------------------------------------------------------------------

# Each endpoint gets as many delay cells as its worse corner needs. A port
# takes them in a chain ahead of it, a register pin at the pin.
set needed {}
if {[file exists $misses]} {
  set file [open $misses]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] != 4} {
      continue
    }
    lassign $line corner name is_port slack
    set count [expr {int(ceil(($hold_margin - $slack) / [dict get $delay_ps $corner]))}]
    set key [list $name $is_port]
    if {![dict exists $needed $key] || [dict get $needed $key] < $count} {
      dict set needed $key $count
    }
  }
  close $file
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
      insert_buffer -buffer_cell $delay_cell -net $net \
        -location [list $x $y] -buffer_name eco_shift_delay -net_name eco_shift_delay_net
    } else {
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        utl::error FLW 66 "ECO: no single pin found for $name"
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
        -buffer_name eco_shift_delay -net_name eco_shift_delay_net
    }
    incr added
  }
}
utl::info FLW 63 "ECO: [dict size $needed] shift-mode hold ends took $added delay cells"

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

set touched {}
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

foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend touched $inst
  }
}

# Every signal net on a new, resized or moved cell loses its wires and is
# routed again.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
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

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $results/6_1_fill.odb

# Timing on fresh extraction of the routed result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_1_eco.spef
read_spef $results/6_1_eco.spef
report_state "after repair"
