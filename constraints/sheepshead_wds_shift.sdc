# ============================================================================
# sheepshead_wds_shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 10000

# The tester drives one shift clock on every clock port
create_clock -name scan_clk -period $scan_period \
  [get_ports {core_clk lane_clk[*] ring_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and every scan multiplexer
# selects its chain input, so only shift paths are timed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Tester interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

set clock_ports [get_ports {core_clk lane_clk[*] ring_clk}]
set mode_ports  [get_ports {scan_mode scan_en}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0 && [lsearch -exact $mode_ports $port] < 0} {
    lappend data_inputs $port
  }
}

set_input_delay  {*}$tester -max 4000 $data_inputs
set_input_delay  {*}$tester -min 0    $data_inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Functional captures
# ----------------------------------------------------------------------------

# With scan_en high every scan flop loads SI, so the data inputs of the
# registers carry nothing that shift depends on, and the synchronizers'
# first stages, which are no scan flops, hold no chain bit. Their D pins
# are not timed in this mode. Paths between the clock domains, such as the
# ring request into the core synchronizer, then need no hold repair for
# shift. That SI alone is loaded rests on the scan flop's function with
# SE high; the scan shift simulation shifts every chain of the netlist
# with scan_en high and the functional logic running.
set_false_path -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]

# The ENA pins of the clock gates are not timed either. Their test enable is
# scan_en, which holds each gate open, so GCLK follows CLK whatever ENA is.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
