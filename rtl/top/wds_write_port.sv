// ============================================================================
// wds_write_port.sv  Pseudo-channel write port and its strobe
// ============================================================================

module wds_write_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold_load,
  input  logic [127:0] read_data,
  input  logic [15:0]  read_check,
  input  logic         take_sram,
  input  logic         take_low,
  input  logic         take_high,
  output logic [63:0]  wp_data,
  output logic [7:0]   wp_check,
  output logic         wp_valid,
  output logic         wp_strobe
);

  logic         hold_clk;
  logic [127:0] hold_data;
  logic [15:0]  hold_check;
  logic         take;
  logic         load;
  logic         port_clk;
  logic [71:0]  half_beat;

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  wds_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data  <= read_data;
    hold_check <= read_check;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // Half-beat select. The three steps never fall in one cycle on a port,
  // so the select is a plain AND-OR.
  assign half_beat = ({72{take_sram}} & {read_check[7:0], read_data[63:0]})
                   | ({72{take_low}}  & {hold_check[7:0], hold_data[63:0]})
                   | ({72{take_high}} & {hold_check[15:8], hold_data[127:64]});

  assign take = take_sram | take_low | take_high;

  // Data and check bits hold their last value while the port is idle. The
  // steps come from staging registers that clear at the same edge as
  // wp_valid, so the load is also blocked in reset.
  assign load = take & ~rst;

  wds_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {wp_check, wp_data} <= half_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wp_valid <= 1'b0;
    end else begin
      wp_valid <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Strobe
  // --------------------------------------------------------------------------

  wds_strobe u_strobe (
    .clk    (clk),
    .strobe (wp_strobe)
  );

endmodule
