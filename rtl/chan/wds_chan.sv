// ============================================================================
// wds_chan.sv  Channel partition: one host lane and one channel
// ============================================================================

module wds_chan (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic         lane_valid,
  input  logic [31:0]  lane_header,
  input  logic [127:0] lane_data,
  output logic         lane_credit,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out,
  output logic         xbs_req,
  output logic [2:0]   xbs_dest,
  input  logic         xbs_grant,
  output logic         xbs_beat_valid,
  output logic [159:0] xbs_beat,
  output logic         stg_free,
  output logic [4:0]   stg_free_slot,
  input  logic         stg_take,
  input  logic         stg_report,
  input  logic [4:0]   stg_report_slot,
  input  logic [8:0]   stg_report_key,
  output logic         rel_valid,
  output logic [6:0]   rel_addr,
  output logic         rel_port,
  output logic         rel_direct,
  output logic [8:0]   rel_key,
  input  logic         rel_mismatch,
  input  logic         cmd_valid,
  input  logic [5:0]   cmd_tag,
  input  logic         cmd_pc,
  input  logic [1:0]   cmd_sid
);

  // The partition is hardened once and its eight copies take no override,
  // so the table depth is a constant of the module. It was set at trial
  // synthesis to come nearest 20,000 placed cells.
  localparam int OUTSTANDING = 32;

  logic         core_rst;
  logic         lane_rst;
  logic         lane_rst_core;
  logic         ring_rst;
  logic         side_hold;
  logic         side_rst;
  logic         hold_ack;
  logic         stop;
  logic         lane_up;

  logic         capture_valid;
  logic         capture_training;
  logic [12:0]  capture_header;
  logic [127:0] capture_data;

  logic         read_ready;
  logic         read_valid;
  logic         read_training;
  logic [12:0]  read_header;
  logic [127:0] read_data;

  logic         queue_accept;
  logic         encode_valid;
  logic [12:0]  encode_header;
  logic [143:0] encode_beat;
  logic         train_up;
  logic         train_error;
  logic         queue_idle;
  logic         burst_sent;
  logic         burst_discarded;

  logic         reg_access;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         reg_exists;
  logic [19:0]  wl;
  logic         count_miss;
  logic         count_overlap;
  logic         count_tag_error;
  logic         count_replaced;
  logic         count_stale;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wds_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  wds_reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst       (lane_rst)
  );

  wds_reset_sync u_lane_reset_core (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst       (lane_rst_core)
  );

  wds_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // Lane core side
  assign side_rst = core_rst | side_hold;

  // ==========================================================================
  // Lane receive
  // ==========================================================================

  wds_lane_capture u_capture (
    .lane_clk         (lane_clk),
    .lane_rst         (lane_rst),
    .lane_valid       (lane_valid),
    .lane_header      (lane_header),
    .lane_data        (lane_data),
    .capture_valid    (capture_valid),
    .capture_training (capture_training),
    .capture_header   (capture_header),
    .capture_data     (capture_data)
  );

  wds_elastic_buffer u_buffer (
    .lane_clk         (lane_clk),
    .lane_rst         (lane_rst),
    .scan_en          (scan_en),
    .capture_valid    (capture_valid),
    .capture_training (capture_training),
    .capture_header   (capture_header),
    .capture_data     (capture_data),
    .core_clk         (core_clk),
    .side_rst         (side_rst),
    .side_hold        (side_hold),
    .hold_ack         (hold_ack),
    .read_ready       (read_ready),
    .read_valid       (read_valid),
    .read_training    (read_training),
    .read_header      (read_header),
    .read_data        (read_data)
  );

  wds_encode u_encode (
    .core_clk      (core_clk),
    .side_rst      (side_rst),
    .scan_en       (scan_en),
    .lane_up       (lane_up),
    .read_valid    (read_valid),
    .read_training (read_training),
    .read_header   (read_header),
    .read_data     (read_data),
    .read_ready    (read_ready),
    .queue_accept  (queue_accept),
    .encode_valid  (encode_valid),
    .encode_header (encode_header),
    .encode_beat   (encode_beat),
    .train_up      (train_up),
    .train_error   (train_error)
  );

  wds_lane_queue u_queue (
    .core_clk        (core_clk),
    .side_rst        (side_rst),
    .scan_en         (scan_en),
    .stop            (stop),
    .encode_valid    (encode_valid),
    .encode_header   (encode_header),
    .encode_beat     (encode_beat),
    .queue_accept    (queue_accept),
    .xbs_req         (xbs_req),
    .xbs_dest        (xbs_dest),
    .xbs_grant       (xbs_grant),
    .xbs_beat_valid  (xbs_beat_valid),
    .xbs_beat        (xbs_beat),
    .burst_sent      (burst_sent),
    .burst_discarded (burst_discarded),
    .idle            (queue_idle)
  );

  wds_credit u_credit (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .lane_rst_core   (lane_rst_core),
    .hold_ack        (hold_ack),
    .queue_idle      (queue_idle),
    .burst_sent      (burst_sent),
    .burst_discarded (burst_discarded),
    .train_up        (train_up),
    .side_hold       (side_hold),
    .stop            (stop),
    .lane_up         (lane_up),
    .lane_credit     (lane_credit)
  );

  // ==========================================================================
  // Release
  // ==========================================================================

  wds_release #(
    .OUTSTANDING (OUTSTANDING)
  ) u_release (
    .core_clk        (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .wl              (wl),
    .stg_free        (stg_free),
    .stg_free_slot   (stg_free_slot),
    .stg_take        (stg_take),
    .stg_report      (stg_report),
    .stg_report_slot (stg_report_slot),
    .stg_report_key  (stg_report_key),
    .rel_valid       (rel_valid),
    .rel_addr        (rel_addr),
    .rel_port        (rel_port),
    .rel_direct      (rel_direct),
    .rel_key         (rel_key),
    .rel_mismatch    (rel_mismatch),
    .cmd_valid       (cmd_valid),
    .cmd_tag         (cmd_tag),
    .cmd_pc          (cmd_pc),
    .cmd_sid         (cmd_sid),
    .count_miss      (count_miss),
    .count_overlap   (count_overlap),
    .count_tag_error (count_tag_error),
    .count_replaced  (count_replaced),
    .count_stale     (count_stale)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  wds_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_exists     (reg_exists)
  );

  wds_chan_regs #(
    .OUTSTANDING (OUTSTANDING)
  ) u_regs (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_exists        (reg_exists),
    .count_miss        (count_miss),
    .count_overlap     (count_overlap),
    .count_tag_error   (count_tag_error),
    .count_replaced    (count_replaced),
    .count_stale       (count_stale),
    .count_bad_channel (burst_discarded),
    .count_train_error (train_error),
    .lane_up           (lane_up),
    .wl                (wl)
  );

  // Scan chains are stitched in the flow.
  assign scan_out = 3'b000;

endmodule
