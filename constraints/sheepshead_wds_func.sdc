# ============================================================================
# sheepshead_wds_func.sdc  Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941
set lane_period 941
set ring_period 10000
set lanes       8
set write_ports 16

create_clock -name core_clk -period $core_period [get_ports core_clk]

for {set lane 0} {$lane < $lanes} {incr lane} {
  create_clock -name lane_clk$lane -period $lane_period [get_ports "lane_clk\[$lane\]"]
}

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Each strobe is core_clk forwarded through its port's inverter and delay
# cells. The clock is defined on the output pin, so that the strobe path
# counts as its source latency.
for {set port 0} {$port < $write_ports} {incr port} {
  create_generated_clock -name wp_strobe$port \
    -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 -invert \
    [get_ports "wp_strobe\[$port\]"]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both scan controls low. The flow sets FLOW_SCAN_FREE
# to leave them free, because the resizer neither buffers a constant net
# nor repairs hold on the shift paths behind it.
if {!([info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE))} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports {wp_data[*] wp_check[*] wp_valid[*] wp_strobe[*]}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its arcs carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Core interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Command notices, east
set command_ports [get_ports {cmd_valid[*] cmd_tag[*] cmd_pc[*] cmd_sid[*]}]
set_input_delay {*}$core_outside -max 470 $command_ports
set_input_delay {*}$core_outside -min 0   $command_ports

# Pass-through bus, north in and south out
set_input_delay  {*}$core_outside -max 470 [get_ports {rdret_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {rdret_in[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {rdret_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {rdret_out[*]}]

# Lane credits, south
set_output_delay {*}$core_outside -max 425 [get_ports {lane_credit[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {lane_credit[*]}]

# ----------------------------------------------------------------------------
# Host lanes, each against its own clock at the pin
# ----------------------------------------------------------------------------

for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_ports [get_ports "lane_valid\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend lane_ports [get_ports "lane_header\[$bit\]"]
  }
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend lane_ports [get_ports "lane_data\[$bit\]"]
  }
  set_input_delay -clock lane_clk$lane -max 420 $lane_ports
  set_input_delay -clock lane_clk$lane -min 120 $lane_ports
}

# ----------------------------------------------------------------------------
# Write ports, each against its own strobe at the pin
# ----------------------------------------------------------------------------

# The driver needs data from 350 ps before to 300 ps after each rising strobe
for {set port 0} {$port < $write_ports} {incr port} {
  set data_ports [get_ports "wp_valid\[$port\]"]
  for {set bit [expr {64 * $port}]} {$bit < 64 * ($port + 1)} {incr bit} {
    lappend data_ports [get_ports "wp_data\[$bit\]"]
  }
  for {set bit [expr {8 * $port}]} {$bit < 8 * ($port + 1)} {incr bit} {
    lappend data_ports [get_ports "wp_check\[$bit\]"]
  }
  set_output_delay -clock wp_strobe$port -max 350  $data_ports
  set_output_delay -clock wp_strobe$port -min -300 $data_ports
}

# Until the tree is built, clocks are ideal and each strobe would leave with
# the core edge. Its inverter, delay cells and driver (about 140 ps at SS)
# stand in as latency, which the built tree replaces.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 140 [get_clocks wp_strobe*]
}

# ----------------------------------------------------------------------------
# Register ring, west
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_data[*] ring_out_valid}]

# ----------------------------------------------------------------------------
# Scan chains, idle in functional mode
# ----------------------------------------------------------------------------

# Chain ends keep their domain's budget so that none is left unconstrained
set core_chains {24 25 26 27 28 29 30}
set ring_chains {31}

for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend core_chains [expr {3 * $lane}]
  lappend ring_chains [expr {3 * $lane + 2}]
  set lane_chain [expr {3 * $lane + 1}]
  set_input_delay  -clock lane_clk$lane -max 470 [get_ports "scan_in\[$lane_chain\]"]
  set_input_delay  -clock lane_clk$lane -min 0   [get_ports "scan_in\[$lane_chain\]"]
  set_output_delay -clock lane_clk$lane -max 470 [get_ports "scan_out\[$lane_chain\]"]
  set_output_delay -clock lane_clk$lane -min 0   [get_ports "scan_out\[$lane_chain\]"]
}

foreach chain $core_chains {
  set_input_delay  {*}$core_outside -max 470 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$core_outside -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 470 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0   [get_ports "scan_out\[$chain\]"]
}

foreach chain $ring_chains {
  set_input_delay  {*}$ring_outside -max 470 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$ring_outside -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$ring_outside -max 470 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$ring_outside -min 0   [get_ports "scan_out\[$chain\]"]
}

# With scan_en low no register loads SI, and scan_out must not be sampled
# in this mode (Interface Specification, section 1.2). The chain ends'
# setup is therefore not timed here, which spares the far partitions'
# chains a 400 um run to the west edge within half a period. Their hold
# stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets and clock-domain crossings
# ----------------------------------------------------------------------------

# Reset pins are asserted asynchronously into each domain's reset
# synchronizer, here and in the partitions. Their delay is bounded to one
# core period and hold is not checked.
set reset_inputs [get_ports {core_rst_n ring_rst_n lane_rst_n[*]}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring to core and back inside u_ring_node: request and acknowledge levels
# pass wds_sync, and the frame fields and read data they qualify stay still
# until the other side has answered. One core period bounds the skew
# between the bits.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
