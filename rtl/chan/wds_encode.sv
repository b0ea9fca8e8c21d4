// ============================================================================
// wds_encode.sv  SEC-DED encode stage and training beat handling
// ============================================================================

module wds_encode (
  input  logic         core_clk,
  input  logic         side_rst,
  input  logic         scan_en,
  input  logic         lane_up,
  input  logic         read_valid,
  input  logic         read_training,
  input  logic [12:0]  read_header,
  input  logic [127:0] read_data,
  output logic         read_ready,
  input  logic         queue_accept,
  output logic         encode_valid,
  output logic [12:0]  encode_header,
  output logic [143:0] encode_beat,
  output logic         train_up,
  output logic         train_error
);

  logic         read_fire;
  logic         load;
  logic         data_seen;
  logic         encode_clk;
  logic [15:0]  check;

  // Read and drop
  assign read_ready  = ~encode_valid | queue_accept;
  assign read_fire   = read_valid & read_ready;
  assign load        = read_fire & ~read_training & lane_up;
  assign train_up    = read_fire & read_training & ~lane_up;
  assign train_error = read_fire & read_training & lane_up & data_seen;

  // The host keeps sending training beats until its first credit returns, so
  // those still in the buffer after the lane comes up are dropped silently.
  // Only a training beat after the first data beat counts as an error.
  always_ff @(posedge core_clk) begin
    if (side_rst | ~lane_up) begin
      data_seen <= 1'b0;
    end else if (load) begin
      data_seen <= 1'b1;
    end
  end

  // Check bits per half beat
  wds_secded_encode u_encode_low (
    .data  (read_data[63:0]),
    .check (check[7:0])
  );

  wds_secded_encode u_encode_high (
    .data  (read_data[127:64]),
    .check (check[15:8])
  );

  // Stage register
  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      encode_valid <= 1'b0;
    end else if (read_ready) begin
      encode_valid <= load;
    end
  end

  wds_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    encode_header <= read_header;
    encode_beat   <= {check, read_data};
  end

endmodule
