# ============================================================================
# wds_chan_func.sdc  Channel partition constraints, functional mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941   [get_ports core_clk]
create_clock -name lane_clk -period 941   [get_ports lane_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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
# Derates and port environment
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Host lane, lane_clk
# ----------------------------------------------------------------------------

# The host PHY window is given against the lane clock at its pin, so these
# delays carry no reference register.
set lane_inputs [get_ports {lane_valid lane_header[*] lane_data[*]}]
set_input_delay -clock lane_clk -min 120 $lane_inputs
set_input_delay -clock lane_clk -max 420 $lane_inputs

set lane_io [at_mean_arrival lane_clk]
set_input_delay  {*}$lane_io -min 0   [get_ports scan_in[1]]
set_input_delay  {*}$lane_io -max 565 [get_ports scan_in[1]]
set_output_delay {*}$lane_io -min 0   [get_ports scan_out[1]]
set_output_delay {*}$lane_io -max 565 [get_ports scan_out[1]]

# ----------------------------------------------------------------------------
# Top interface, core_clk
# ----------------------------------------------------------------------------

# Both ends of these ports are registers. The top takes 60% of the cycle
# (565 ps) for its register, the wire across the crossbar band and the
# crossbar select, and the partition keeps the other 376 ps.
set top_inputs  [get_ports -filter "direction == input"  {xbs_* stg_* rel_* cmd_*}]
set top_outputs [get_ports -filter "direction == output" {xbs_* stg_* rel_*}]

set core_io [at_mean_arrival core_clk]
set_input_delay  {*}$core_io -min 0   $top_inputs
set_input_delay  {*}$core_io -max 565 $top_inputs
set_output_delay {*}$core_io -min 0   $top_outputs
set_output_delay {*}$core_io -max 565 $top_outputs

# The credit reaches the die pin through a port buffer of the top, which
# takes 50 ps on top of the 425 ps output delay given at that pin.
set_output_delay {*}$core_io -min 0   [get_ports lane_credit]
set_output_delay {*}$core_io -max 475 [get_ports lane_credit]

set_input_delay  {*}$core_io -min 0   [get_ports scan_in[0]]
set_input_delay  {*}$core_io -max 565 [get_ports scan_in[0]]
set_output_delay {*}$core_io -min 0   [get_ports scan_out[0]]
set_output_delay {*}$core_io -max 565 [get_ports scan_out[0]]

# ----------------------------------------------------------------------------
# Register ring, ring_clk
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid scan_in[2]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[2]}]

set ring_io [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_io -min 0    $ring_inputs
set_input_delay  {*}$ring_io -max 4000 $ring_inputs
set_output_delay {*}$ring_io -min 0    $ring_outputs
set_output_delay {*}$ring_io -max 4000 $ring_outputs

# ----------------------------------------------------------------------------
# Resets and clock domain crossings
# ----------------------------------------------------------------------------

# Reset pins are asserted asynchronously into each domain's reset
# synchronizer. Their delay is bounded to one core period and hold is not
# checked.
set reset_inputs [get_ports {core_rst_n lane_rst_n ring_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Lane to core and back: the Gray write pointer and the hold handshake of a
# lane reset enter wds_sync, and buffer words are read only after the
# synchronized pointer has passed them. One core period bounds the skew
# between the bits.
set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# Ring to core and back: a request and acknowledge handshake through
# wds_sync, with the frame fields held until the other side acknowledges.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
