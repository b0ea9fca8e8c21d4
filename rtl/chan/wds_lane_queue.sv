// ============================================================================
// wds_lane_queue.sv  Three-burst lane queue and crossbar request
// ============================================================================

module wds_lane_queue (
  input  logic         core_clk,
  input  logic         side_rst,
  input  logic         scan_en,
  input  logic         stop,
  input  logic         encode_valid,
  input  logic [12:0]  encode_header,
  input  logic [143:0] encode_beat,
  output logic         queue_accept,
  output logic         xbs_req,
  output logic [2:0]   xbs_dest,
  input  logic         xbs_grant,
  output logic         xbs_beat_valid,
  output logic [159:0] xbs_beat,
  output logic         burst_sent,
  output logic         burst_discarded,
  output logic         idle
);

  // Header fields
  localparam int CHANNEL_LSB = 0;
  localparam int PC_BIT      = 4;
  localparam int SID_LSB     = 5;
  localparam int TAG_LSB     = 7;

  logic [143:0] entry_value [12];
  logic [3:0]   slot_channel [3];
  logic [8:0]   slot_key [3];
  logic [1:0]   count;
  logic [1:0]   write_slot;
  logic [1:0]   write_beat;
  logic [1:0]   head_slot;
  logic [1:0]   next_slot;
  logic [1:0]   send_beat;
  logic [11:0]  send_select;
  logic [143:0] send_entry;
  logic         write;
  logic         write_done;
  logic         sending;
  logic         discard;
  logic         leave;
  logic [1:0]   candidate_slot;
  logic         candidate_complete;
  logic         candidate_ok;
  logic         beat_clk;
  logic [157:0] beat_out;
  logic [8:0]   encode_key;

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign queue_accept = (count != 2'd3);
  assign write        = encode_valid & queue_accept;
  assign write_done   = write & (write_beat == 2'd3);
  assign encode_key   = {encode_header[SID_LSB +: 2],
                         encode_header[PC_BIT],
                         encode_header[TAG_LSB +: 6]};

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic         entry_clk;
      logic [143:0] value;

      wds_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write & (write_slot == 2'(slot)) & (write_beat == 2'(beat))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= encode_beat;
      end

      assign entry_value[slot * 4 + beat] = value;

      // Burst header
      if (beat == 0) begin : g_header
        logic [3:0] channel;
        logic [8:0] key;

        always_ff @(posedge entry_clk) begin
          channel <= encode_header[CHANNEL_LSB +: 4];
          key     <= encode_key;
        end

        assign slot_channel[slot] = channel;
        assign slot_key[slot]     = key;
      end
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  assign next_slot       = (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;
  assign sending         = xbs_grant | (send_beat != 2'd0);
  assign burst_sent      = (send_beat == 2'd3);
  assign discard         = ~stop & (send_beat == 2'd0) & (count != 2'd0) & slot_channel[head_slot][3];
  assign burst_discarded = discard;
  assign leave           = burst_sent | discard;

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      count <= 2'd0;
    end else if (write_done != leave) begin
      count <= write_done ? count + 2'd1 : count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      write_slot <= 2'd0;
      write_beat <= 2'd0;
    end else if (write) begin
      write_beat <= write_beat + 2'd1;
      if (write_done) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      head_slot <= 2'd0;
    end else if (leave) begin
      head_slot <= next_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      send_beat <= 2'd0;
    end else if (sending) begin
      send_beat <= send_beat + 2'd1;
    end
  end

  // One-hot copy of {head_slot, send_beat} for the entry select. It steps
  // by one entry per beat sent and by a whole slot on a discard.
  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      send_select <= 12'd1;
    end else if (sending) begin
      send_select <= {send_select[10:0], send_select[11]};
    end else if (discard) begin
      send_select <= {send_select[7:0], send_select[11:8]};
    end
  end

  // ==========================================================================
  // Crossbar request
  // ==========================================================================

  // From the third beat of a granted burst on, the request shows the next
  // burst, so that a lane that always wins sends one burst every four cycles.
  assign candidate_slot     = (send_beat == 2'd0) ? head_slot : next_slot;
  assign candidate_complete = (send_beat == 2'd0) ? (count != 2'd0) : count[1];
  assign candidate_ok       = candidate_complete & ~slot_channel[candidate_slot][3];

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      xbs_req <= 1'b0;
    end else begin
      xbs_req <= candidate_ok & ~stop & ~xbs_grant & (send_beat != 2'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      xbs_dest <= 3'd0;
    end else if (candidate_complete) begin
      xbs_dest <= slot_channel[candidate_slot][2:0];
    end
  end

  assign idle = ~sending & ~xbs_req;

  // ==========================================================================
  // Beat output
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (side_rst) begin
      xbs_beat_valid <= 1'b0;
    end else begin
      xbs_beat_valid <= sending;
    end
  end

  wds_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (sending),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_comb begin
    send_entry = '0;
    for (int index = 0; index < 12; index++) begin
      send_entry = send_entry | (entry_value[index] & {144{send_select[index]}});
    end
  end

  // Routing tag of channel, beat index and key
  always_ff @(posedge beat_clk) begin
    beat_out <= {slot_channel[head_slot][2:0],
                 send_beat,
                 slot_key[head_slot],
                 send_entry};
  end

  assign xbs_beat = {2'b00, beat_out};

endmodule
