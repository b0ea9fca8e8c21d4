# ============================================================================
# post_cts.tcl  Tree cells kept, port delay cells, timing repair
# ============================================================================

# Cells that are kept from repair are also kept from global_connect, so
# their supply pins are connected before they are marked.
global_connect

# ----------------------------------------------------------------------------
# Clock tree cells
# ----------------------------------------------------------------------------

# Every driver of a tree net keeps the master that the tree builder
# balanced. Setup repair otherwise swaps the buffers above a critical clock
# gate to SLVT, which moved that gated branch 23 ps early.
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 30 "Clock tree: $kept buffers and gates kept from repair"

# ----------------------------------------------------------------------------
# Lane inputs
# ----------------------------------------------------------------------------

# The lane inputs have 120 ps of minimum input delay at the pin, while the
# capture registers sit about 190 ps down the lane tree at SS. Hold repair
# closed that with about seven small buffers an input. One delay cell an
# input, the same for all, covers it at a fraction of the cells.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set lane_ports [get_ports {lane_valid lane_header[*] lane_data[*]}]

# The hold path of each register that a lane input reaches, at SS
proc lane_paths {ports} {
  return [find_timing_paths -from $ports -path_delay min -corner slow \
            -group_path_count 1000 -endpoint_path_count 1]
}

proc lane_hold_slack {ports} {
  set worst 1e9
  foreach path [lane_paths $ports] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set before [lane_hold_slack $lane_ports]

set delay_cells {}
set endpoints [lmap path [lane_paths $lane_ports] {get_full_name [get_property $path endpoint]}]
foreach pin $endpoints {
  lappend delay_cells [insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins [get_pins $pin] \
    -buffer_name lane_hold -net_name lane_hold_net]
}

estimate_parasitics -placement
set after [lane_hold_slack $lane_ports]

utl::info FLW 31 [format "Lane hold: %d x %s, worst hold slack at SS %.1f ps before, %.1f ps after" \
  [llength $endpoints] $::env(HOLD_DELAY_CELL) $before $after]

# ----------------------------------------------------------------------------
# Ring outputs
# ----------------------------------------------------------------------------

# In shift mode every clock pin carries scan_clk, and the output delays
# count from the mean arrival of all registers, about 220 ps at SS. The
# ring registers sit about 60 ps down their own tree, so their outputs
# missed hold by up to 36 ps. The flow times the functional mode only, so
# one delay cell goes before each of these ports.
set ring_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {ring_out_*} [$bterm getName]] && [$bterm getName] ne {scan_out[2]}} {
    continue
  }
  lappend delay_cells [insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -net [[$bterm getNet] getName] \
    -buffer_name ring_hold -net_name ring_hold_net]
  incr ring_ports
}
utl::info FLW 32 "Ring hold: $ring_ports x $::env(HOLD_DELAY_CELL) before the ring-domain outputs"

# The delay cells are kept from repair, which would otherwise trade them
# for chains of small buffers.
global_connect
foreach cell $delay_cells {
  [sta::sta_to_db_inst $cell] setDoNotTouch 1
}

source $::env(FLOW_COMMON)/post_cts.tcl
