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
  logic                   write;
  logic                   training_unread;
  logic [3:0]             training_position;
  logic [3:0]             read_sync;
  logic [3:0]             read_position;
  logic [3:0]             read_distance;
  logic                   training_read;
  logic [3:0]             write_gray;
  logic [3:0]             write_binary;
  logic [3:0]             write_next;
  logic [ENTRY_WIDTH-1:0] entry_value [8];
  logic [3:0]             write_sync;
  logic [3:0]             read_count;
  logic [3:0]             read_next;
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
  assign write  = accept & ~(capture_training & training_unread);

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
    end else if (write) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Read pointer as the lane sees it
  wds_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_sync)
  );

  assign read_position[3] = read_sync[3];
  assign read_position[2] = read_position[3] ^ read_sync[2];
  assign read_position[1] = read_position[2] ^ read_sync[1];
  assign read_position[0] = read_position[1] ^ read_sync[0];

  // Credits leave one entry beyond the data beats, so only one training beat
  // may wait in the buffer. A training beat that arrives before the lane has
  // seen the previous one read is dropped, because with the lane queue full
  // the core side cannot take a training beat out from behind the data.
  always_ff @(posedge lane_clk) begin
    if (lane_rst || hold_lane) begin
      training_unread <= 1'b0;
    end else if (write && capture_training) begin
      training_unread <= 1'b1;
    end else if (training_read) begin
      training_unread <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write && capture_training) begin
      training_position <= write_binary;
    end
  end

  // A distance of 1 to 4 counts as read. The copy can step two codes in
  // one lane cycle, and while the beat is unread it trails the position by
  // at most 10, so a distance of 6 to 15 or 0 means not yet read.
  assign read_distance = read_position - training_position;
  assign training_read = (read_distance != 4'd0) & (read_distance <= 4'd4);

  // Entries
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    wds_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write & (write_binary[2:0] == 3'(index))),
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
  assign read_valid = ~side_rst & (write_sync != read_gray);
  assign read_fire  = read_valid & read_ready;
  assign read_next  = read_count + 4'd1;

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      read_count <= 4'd0;
    end else if (read_fire) begin
      read_count <= read_next;
    end
  end

  // The Gray pointer that crosses to the lane side is a register, so the
  // crossing carries no glitch. It clears on the hold alone, a cycle after
  // the count on a core reset, so that the lane sees the hold no later than
  // the jump to zero.
  always_ff @(posedge core_clk) begin
    if (side_hold) begin
      read_gray <= 4'd0;
    end else if (read_fire) begin
      read_gray <= read_next ^ (read_next >> 1);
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
