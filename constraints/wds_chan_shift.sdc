# ============================================================================
# wds_chan_shift.sdc  Channel partition constraints, scan shift mode
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives every clock pin with the one shift clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk ring_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds both scan controls high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Ports, scan_clk
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n lane_rst_n ring_rst_n}]
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_rst_n lane_rst_n ring_rst_n}} {
    lappend timed_inputs $port
  }
}

set scan_io [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_io -min 0    $timed_inputs
set_input_delay  {*}$scan_io -max 4000 $timed_inputs
set_output_delay {*}$scan_io -min 0    [all_outputs]
set_output_delay {*}$scan_io -max 4000 [all_outputs]

# The tester holds every reset pin inactive while it shifts. With scan_mode
# high the pins reach the logic through the synchronizer bypass, so they are
# held at 1 here. Functional mode times them.
set_case_analysis 1 $reset_inputs

# ----------------------------------------------------------------------------
# Functional captures
# ----------------------------------------------------------------------------

# With scan_en high every scan flop loads SI, so the data inputs of the
# registers carry nothing in this mode and are not timed. Paths between
# the clock domains then need no hold repair for shift.
set_false_path -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]

# The ENA pins of the clock gates are not timed either. Their test enable is
# scan_en, which holds each gate open, so GCLK follows CLK whatever ENA is.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
