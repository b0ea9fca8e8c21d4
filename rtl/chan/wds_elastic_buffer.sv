// ============================================================================
// wds_elastic_buffer.sv  Lane-to-core elastic buffer with Gray pointers
// ============================================================================

module wds_elastic_buffer (
  input  logic         lane_clk,
  input  logic         lane_rst,
  input  logic         scan_en,
  input  logic         capture_valid,
  input  logic         capture_training,
  input  logic [12:0]  capture_header,
  input  logic [127:0] capture_data,
  input  logic         core_clk,
  input  logic         side_rst,
  input  logic         side_hold,
  output logic         hold_ack,
  input  logic         read_ready,
  output logic         read_valid,
  output logic         read_training,
  output logic [12:0]  read_header,
  output logic [127:0] read_data
);

  localparam int ENTRY_WIDTH = 142;

  logic                   hold_lane;
  logic                   ready;
  logic                   held;
  logic                   accept;
  logic [3:0]             write_gray;
  logic [3:0]             write_binary;
  logic [3:0]             write_next;
  logic [ENTRY_WIDTH-1:0] entry_value [8];
  logic [3:0]             write_sync;
  logic [3:0]             read_count;
  logic [7:0]             read_select;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [3:0]             read_gray;
  logic                   read_fire;

  // ==========================================================================
  // Lane side
  // ==========================================================================

  wds_sync u_hold_sync (
    .clk (lane_clk),
    .d   (side_hold),
    .q   (hold_lane)
  );

  // After a lane reset no beat is taken until the core side has been held
  // and the write pointer cleared. Otherwise a beat could enter while the
  // core side is still finishing a granted burst.
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      ready <= 1'b0;
    end else if (held) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    held <= hold_lane & (write_gray == 4'd0) & ~lane_rst;
  end

  assign accept = capture_valid & ready & ~lane_rst & ~hold_lane;

  // Write pointer
  assign write_binary[3] = write_gray[3];
  assign write_binary[2] = write_binary[3] ^ write_gray[2];
  assign write_binary[1] = write_binary[2] ^ write_gray[1];
  assign write_binary[0] = write_binary[1] ^ write_gray[0];
  assign write_next      = write_binary + 4'd1;

  // The pointer is cleared only while the core side is held, so the core
  // never sees it jump.
  always_ff @(posedge lane_clk) begin
    if (hold_lane) begin
      write_gray <= 4'd0;
    end else if (accept) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Entries
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    wds_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (accept & (write_binary[2:0] == 3'(index))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {capture_training, capture_header, capture_data};
    end

    assign entry_value[index] = value;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  wds_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_sync)
  );

  wds_sync u_held_sync (
    .clk (core_clk),
    .d   (held),
    .q   (hold_ack)
  );

  // Read pointer
  assign read_gray  = read_count ^ (read_count >> 1);
  assign read_valid = ~side_rst & (write_sync != read_gray);
  assign read_fire  = read_valid & read_ready;

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      read_count <= 4'd0;
    end else if (read_fire) begin
      read_count <= read_count + 4'd1;
    end
  end

  // A one-hot copy of the read position drives the entry select, so that
  // the wide mux does not wait for a decoder and its fanout tree.
  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      read_select <= 8'd1;
    end else if (read_fire) begin
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  // Entry select
  always_comb begin
    read_entry = '0;
    for (int index = 0; index < 8; index++) begin
      read_entry = read_entry | (entry_value[index] & {ENTRY_WIDTH{read_select[index]}});
    end
  end

  assign {read_training, read_header, read_data} = read_entry;

endmodule
