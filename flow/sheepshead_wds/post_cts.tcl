# ============================================================================
# post_cts.tcl  Tree balance, tree cells kept, timing repair
# ============================================================================

source flow/sheepshead_wds/balance_tree.tcl

# Saved for analysis and for a restart of repair
write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# ----------------------------------------------------------------------------
# Tree cells kept
# ----------------------------------------------------------------------------

# Setup repair would otherwise resize tree buffers that the builder
# balanced. Supply pins are connected first, because a kept cell is also
# skipped by global_connect.
set kept {}
foreach inst [$::block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect

foreach net [$::block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend kept [$driver getInst]
  }
}
# Clock gates stay free. No other gate cell may replace them, and a kept
# gate would stop the slew repair from buffering scan_en ahead of its SE pin
# (RSZ-3006).
foreach inst $kept {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival, so the SDC is read again
# on the built tree. ORFS has unset SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# With both corners in one session, the strobe clocks take their latency
# from a mix of the corners, and their data paths read several hundred ps
# worse than with one corner loaded. The write-port outputs are balanced by
# hand and judged one corner at a time, so the flow leaves them alone.
set_false_path -to [get_ports {wp_data[*] wp_check[*] wp_valid[*]}]

# ----------------------------------------------------------------------------
# Hold ahead of repair
# ----------------------------------------------------------------------------

# The resizer repairs hold with BUFx2 alone, about 12 ps each at FF, and
# the port inputs (minimum input delay 0 against the mean arrival) and the
# SRAM write inputs need 50 to 90 ps. Each endpoint more than 5 ps short
# therefore first gets an HB4xp67 delay cell (about 30 ps at FF and 55 ps
# at SS) at its pin, where its setup has 100 ps to spare, in up to three
# rounds. The resizer then repairs what is left. Cell and net names differ,
# since a netlist cannot hold a wire and an instance of one name.
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_L]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  # A path end lasts only until the next search, so the pins are taken
  # first.
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max -5] {
    lappend ends [$end pin]
  }
  set pins {}
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set setup [find_timing_paths -to $pin -path_delay max]
    if {[llength $setup] > 0 && [[lindex $setup 0] slack] < 100e-12} {
      continue
    }
    lappend pins $pin
  }
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
      -buffer_name hold_delay -net_name hold_delay_net
  }
  utl::info FLW 47 "Hold: round $round, [llength $pins] endpoints took a delay cell"
}

# The tree balance and the delay cells come after the placement's slew
# repair, and a delay cell drives a slow edge, so slew and capacitance are
# repaired again before timing.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
