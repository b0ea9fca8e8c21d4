// ============================================================================
// sheepshead_wds.sv  Write-data stager and pseudo-channel router
// ============================================================================

module sheepshead_wds (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic [7:0]    lane_clk,
  input  logic [7:0]    lane_rst_n,
  input  logic [7:0]    lane_valid,
  input  logic [255:0]  lane_header,
  input  logic [1023:0] lane_data,
  output logic [7:0]    lane_credit,

  input  logic [256:0]  rdret_in,
  output logic [256:0]  rdret_out,

  input  logic [7:0]    cmd_valid,
  input  logic [47:0]   cmd_tag,
  input  logic [7:0]    cmd_pc,
  input  logic [15:0]   cmd_sid,

  output logic [1023:0] wp_data,
  output logic [127:0]  wp_check,
  output logic [15:0]   wp_valid,
  output logic [15:0]   wp_strobe,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,

  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out
);

  logic              core_rst;
  logic              ring_rst;

  logic [7:0]        xbs_req;
  logic [7:0][2:0]   xbs_dest;
  logic [7:0]        xbs_grant;
  logic [7:0]        xbs_beat_valid;
  logic [7:0][159:0] xbs_beat;
  logic [7:0][7:0]   granted;

  logic [7:0]        stg_free;
  logic [7:0][4:0]   stg_free_slot;
  logic [7:0]        stg_take;
  logic [7:0]        stg_report;
  logic [7:0][4:0]   stg_report_slot;
  logic [7:0][8:0]   stg_report_key;

  logic [7:0]        rel_valid;
  logic [7:0][6:0]   rel_addr;
  logic [7:0]        rel_port;
  logic [7:0]        rel_direct;
  logic [7:0][8:0]   rel_key;
  logic [7:0]        rel_mismatch;

  logic [7:0]        chan_cmd_valid;
  logic [7:0][5:0]   chan_cmd_tag;
  logic [7:0]        chan_cmd_pc;
  logic [7:0][1:0]   chan_cmd_sid;

  logic [8:0][7:0]   ring_data;
  logic [8:0]        ring_valid;

  logic              reg_access;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [15:0]       reg_wdata;
  logic [15:0]       reg_rdata;
  logic              reg_exists;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wds_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  wds_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Channel partitions
  // --------------------------------------------------------------------------

  wds_chan u_chan0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (lane_clk[0]),
    .lane_rst_n      (lane_rst_n[0]),
    .lane_valid      (lane_valid[0]),
    .lane_header     (lane_header[31:0]),
    .lane_data       (lane_data[127:0]),
    .lane_credit     (lane_credit[0]),
    .xbs_req         (xbs_req[0]),
    .xbs_dest        (xbs_dest[0]),
    .xbs_grant       (xbs_grant[0]),
    .xbs_beat_valid  (xbs_beat_valid[0]),
    .xbs_beat        (xbs_beat[0]),
    .stg_free        (stg_free[0]),
    .stg_free_slot   (stg_free_slot[0]),
    .stg_take        (stg_take[0]),
    .stg_report      (stg_report[0]),
    .stg_report_slot (stg_report_slot[0]),
    .stg_report_key  (stg_report_key[0]),
    .rel_valid       (rel_valid[0]),
    .rel_addr        (rel_addr[0]),
    .rel_port        (rel_port[0]),
    .rel_direct      (rel_direct[0]),
    .rel_key         (rel_key[0]),
    .rel_mismatch    (rel_mismatch[0]),
    .cmd_valid       (chan_cmd_valid[0]),
    .cmd_tag         (chan_cmd_tag[0]),
    .cmd_pc          (chan_cmd_pc[0]),
    .cmd_sid         (chan_cmd_sid[0]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_data[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_out_data   (ring_data[1]),
    .ring_out_valid  (ring_valid[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2:0]),
    .scan_out        (scan_out[2:0])
  );

  wds_chan u_chan1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (lane_clk[1]),
    .lane_rst_n      (lane_rst_n[1]),
    .lane_valid      (lane_valid[1]),
    .lane_header     (lane_header[63:32]),
    .lane_data       (lane_data[255:128]),
    .lane_credit     (lane_credit[1]),
    .xbs_req         (xbs_req[1]),
    .xbs_dest        (xbs_dest[1]),
    .xbs_grant       (xbs_grant[1]),
    .xbs_beat_valid  (xbs_beat_valid[1]),
    .xbs_beat        (xbs_beat[1]),
    .stg_free        (stg_free[1]),
    .stg_free_slot   (stg_free_slot[1]),
    .stg_take        (stg_take[1]),
    .stg_report      (stg_report[1]),
    .stg_report_slot (stg_report_slot[1]),
    .stg_report_key  (stg_report_key[1]),
    .rel_valid       (rel_valid[1]),
    .rel_addr        (rel_addr[1]),
    .rel_port        (rel_port[1]),
    .rel_direct      (rel_direct[1]),
    .rel_key         (rel_key[1]),
    .rel_mismatch    (rel_mismatch[1]),
    .cmd_valid       (chan_cmd_valid[1]),
    .cmd_tag         (chan_cmd_tag[1]),
    .cmd_pc          (chan_cmd_pc[1]),
    .cmd_sid         (chan_cmd_sid[1]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_data[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_out_data   (ring_data[2]),
    .ring_out_valid  (ring_valid[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:3]),
    .scan_out        (scan_out[5:3])
  );

  wds_chan u_chan2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (lane_clk[2]),
    .lane_rst_n      (lane_rst_n[2]),
    .lane_valid      (lane_valid[2]),
    .lane_header     (lane_header[95:64]),
    .lane_data       (lane_data[383:256]),
    .lane_credit     (lane_credit[2]),
    .xbs_req         (xbs_req[2]),
    .xbs_dest        (xbs_dest[2]),
    .xbs_grant       (xbs_grant[2]),
    .xbs_beat_valid  (xbs_beat_valid[2]),
    .xbs_beat        (xbs_beat[2]),
    .stg_free        (stg_free[2]),
    .stg_free_slot   (stg_free_slot[2]),
    .stg_take        (stg_take[2]),
    .stg_report      (stg_report[2]),
    .stg_report_slot (stg_report_slot[2]),
    .stg_report_key  (stg_report_key[2]),
    .rel_valid       (rel_valid[2]),
    .rel_addr        (rel_addr[2]),
    .rel_port        (rel_port[2]),
    .rel_direct      (rel_direct[2]),
    .rel_key         (rel_key[2]),
    .rel_mismatch    (rel_mismatch[2]),
    .cmd_valid       (chan_cmd_valid[2]),
    .cmd_tag         (chan_cmd_tag[2]),
    .cmd_pc          (chan_cmd_pc[2]),
    .cmd_sid         (chan_cmd_sid[2]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_data[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_out_data   (ring_data[3]),
    .ring_out_valid  (ring_valid[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8:6]),
    .scan_out        (scan_out[8:6])
  );

  wds_chan u_chan3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (lane_clk[3]),
    .lane_rst_n      (lane_rst_n[3]),
    .lane_valid      (lane_valid[3]),
    .lane_header     (lane_header[127:96]),
    .lane_data       (lane_data[511:384]),
    .lane_credit     (lane_credit[3]),
    .xbs_req         (xbs_req[3]),
    .xbs_dest        (xbs_dest[3]),
    .xbs_grant       (xbs_grant[3]),
    .xbs_beat_valid  (xbs_beat_valid[3]),
    .xbs_beat        (xbs_beat[3]),
    .stg_free        (stg_free[3]),
    .stg_free_slot   (stg_free_slot[3]),
    .stg_take        (stg_take[3]),
    .stg_report      (stg_report[3]),
    .stg_report_slot (stg_report_slot[3]),
    .stg_report_key  (stg_report_key[3]),
    .rel_valid       (rel_valid[3]),
    .rel_addr        (rel_addr[3]),
    .rel_port        (rel_port[3]),
    .rel_direct      (rel_direct[3]),
    .rel_key         (rel_key[3]),
    .rel_mismatch    (rel_mismatch[3]),
    .cmd_valid       (chan_cmd_valid[3]),
    .cmd_tag         (chan_cmd_tag[3]),
    .cmd_pc          (chan_cmd_pc[3]),
    .cmd_sid         (chan_cmd_sid[3]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_data[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_out_data   (ring_data[4]),
    .ring_out_valid  (ring_valid[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:9]),
    .scan_out        (scan_out[11:9])
  );

  wds_chan u_chan4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (lane_clk[4]),
    .lane_rst_n      (lane_rst_n[4]),
    .lane_valid      (lane_valid[4]),
    .lane_header     (lane_header[159:128]),
    .lane_data       (lane_data[639:512]),
    .lane_credit     (lane_credit[4]),
    .xbs_req         (xbs_req[4]),
    .xbs_dest        (xbs_dest[4]),
    .xbs_grant       (xbs_grant[4]),
    .xbs_beat_valid  (xbs_beat_valid[4]),
    .xbs_beat        (xbs_beat[4]),
    .stg_free        (stg_free[4]),
    .stg_free_slot   (stg_free_slot[4]),
    .stg_take        (stg_take[4]),
    .stg_report      (stg_report[4]),
    .stg_report_slot (stg_report_slot[4]),
    .stg_report_key  (stg_report_key[4]),
    .rel_valid       (rel_valid[4]),
    .rel_addr        (rel_addr[4]),
    .rel_port        (rel_port[4]),
    .rel_direct      (rel_direct[4]),
    .rel_key         (rel_key[4]),
    .rel_mismatch    (rel_mismatch[4]),
    .cmd_valid       (chan_cmd_valid[4]),
    .cmd_tag         (chan_cmd_tag[4]),
    .cmd_pc          (chan_cmd_pc[4]),
    .cmd_sid         (chan_cmd_sid[4]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_data[4]),
    .ring_in_valid   (ring_valid[4]),
    .ring_out_data   (ring_data[5]),
    .ring_out_valid  (ring_valid[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[14:12]),
    .scan_out        (scan_out[14:12])
  );

  wds_chan u_chan5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (lane_clk[5]),
    .lane_rst_n      (lane_rst_n[5]),
    .lane_valid      (lane_valid[5]),
    .lane_header     (lane_header[191:160]),
    .lane_data       (lane_data[767:640]),
    .lane_credit     (lane_credit[5]),
    .xbs_req         (xbs_req[5]),
    .xbs_dest        (xbs_dest[5]),
    .xbs_grant       (xbs_grant[5]),
    .xbs_beat_valid  (xbs_beat_valid[5]),
    .xbs_beat        (xbs_beat[5]),
    .stg_free        (stg_free[5]),
    .stg_free_slot   (stg_free_slot[5]),
    .stg_take        (stg_take[5]),
    .stg_report      (stg_report[5]),
    .stg_report_slot (stg_report_slot[5]),
    .stg_report_key  (stg_report_key[5]),
    .rel_valid       (rel_valid[5]),
    .rel_addr        (rel_addr[5]),
    .rel_port        (rel_port[5]),
    .rel_direct      (rel_direct[5]),
    .rel_key         (rel_key[5]),
    .rel_mismatch    (rel_mismatch[5]),
    .cmd_valid       (chan_cmd_valid[5]),
    .cmd_tag         (chan_cmd_tag[5]),
    .cmd_pc          (chan_cmd_pc[5]),
    .cmd_sid         (chan_cmd_sid[5]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_data[5]),
    .ring_in_valid   (ring_valid[5]),
    .ring_out_data   (ring_data[6]),
    .ring_out_valid  (ring_valid[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:15]),
    .scan_out        (scan_out[17:15])
  );

  wds_chan u_chan6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (lane_clk[6]),
    .lane_rst_n      (lane_rst_n[6]),
    .lane_valid      (lane_valid[6]),
    .lane_header     (lane_header[223:192]),
    .lane_data       (lane_data[895:768]),
    .lane_credit     (lane_credit[6]),
    .xbs_req         (xbs_req[6]),
    .xbs_dest        (xbs_dest[6]),
    .xbs_grant       (xbs_grant[6]),
    .xbs_beat_valid  (xbs_beat_valid[6]),
    .xbs_beat        (xbs_beat[6]),
    .stg_free        (stg_free[6]),
    .stg_free_slot   (stg_free_slot[6]),
    .stg_take        (stg_take[6]),
    .stg_report      (stg_report[6]),
    .stg_report_slot (stg_report_slot[6]),
    .stg_report_key  (stg_report_key[6]),
    .rel_valid       (rel_valid[6]),
    .rel_addr        (rel_addr[6]),
    .rel_port        (rel_port[6]),
    .rel_direct      (rel_direct[6]),
    .rel_key         (rel_key[6]),
    .rel_mismatch    (rel_mismatch[6]),
    .cmd_valid       (chan_cmd_valid[6]),
    .cmd_tag         (chan_cmd_tag[6]),
    .cmd_pc          (chan_cmd_pc[6]),
    .cmd_sid         (chan_cmd_sid[6]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_data[6]),
    .ring_in_valid   (ring_valid[6]),
    .ring_out_data   (ring_data[7]),
    .ring_out_valid  (ring_valid[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[20:18]),
    .scan_out        (scan_out[20:18])
  );

  wds_chan u_chan7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (lane_clk[7]),
    .lane_rst_n      (lane_rst_n[7]),
    .lane_valid      (lane_valid[7]),
    .lane_header     (lane_header[255:224]),
    .lane_data       (lane_data[1023:896]),
    .lane_credit     (lane_credit[7]),
    .xbs_req         (xbs_req[7]),
    .xbs_dest        (xbs_dest[7]),
    .xbs_grant       (xbs_grant[7]),
    .xbs_beat_valid  (xbs_beat_valid[7]),
    .xbs_beat        (xbs_beat[7]),
    .stg_free        (stg_free[7]),
    .stg_free_slot   (stg_free_slot[7]),
    .stg_take        (stg_take[7]),
    .stg_report      (stg_report[7]),
    .stg_report_slot (stg_report_slot[7]),
    .stg_report_key  (stg_report_key[7]),
    .rel_valid       (rel_valid[7]),
    .rel_addr        (rel_addr[7]),
    .rel_port        (rel_port[7]),
    .rel_direct      (rel_direct[7]),
    .rel_key         (rel_key[7]),
    .rel_mismatch    (rel_mismatch[7]),
    .cmd_valid       (chan_cmd_valid[7]),
    .cmd_tag         (chan_cmd_tag[7]),
    .cmd_pc          (chan_cmd_pc[7]),
    .cmd_sid         (chan_cmd_sid[7]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_data[7]),
    .ring_in_valid   (ring_valid[7]),
    .ring_out_data   (ring_data[8]),
    .ring_out_valid  (ring_valid[8]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:21]),
    .scan_out        (scan_out[23:21])
  );

  // Chains 24 to 31 belong to the top's own registers and are stitched in
  // the flow.
  assign scan_out[31:24] = 8'h00;

  // --------------------------------------------------------------------------
  // Command port
  // --------------------------------------------------------------------------

  wds_command_port u_command (
    .clk            (core_clk),
    .rst            (core_rst),
    .cmd_valid      (cmd_valid),
    .cmd_tag        (cmd_tag),
    .cmd_pc         (cmd_pc),
    .cmd_sid        (cmd_sid),
    .chan_cmd_valid (chan_cmd_valid),
    .chan_cmd_tag   (chan_cmd_tag),
    .chan_cmd_pc    (chan_cmd_pc),
    .chan_cmd_sid   (chan_cmd_sid)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  wds_crossbar u_crossbar (
    .clk       (core_clk),
    .rst       (core_rst),
    .xbs_req   (xbs_req),
    .xbs_dest  (xbs_dest),
    .stg_free  (stg_free),
    .xbs_grant (xbs_grant),
    .stg_take  (stg_take),
    .granted   (granted)
  );

  // --------------------------------------------------------------------------
  // Staging and write ports
  // --------------------------------------------------------------------------

  wds_staging #(
    .CHANNEL (3'd0)
  ) u_stage0 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .take            (stg_take[0]),
    .granted         (granted[0]),
    .free_slot       (stg_free_slot[0]),
    .lane_beat_valid (xbs_beat_valid),
    .lane_beat       (xbs_beat),
    .stg_report      (stg_report[0]),
    .stg_report_slot (stg_report_slot[0]),
    .stg_report_key  (stg_report_key[0]),
    .rel_valid       (rel_valid[0]),
    .rel_addr        (rel_addr[0]),
    .rel_port        (rel_port[0]),
    .rel_direct      (rel_direct[0]),
    .rel_key         (rel_key[0]),
    .rel_mismatch    (rel_mismatch[0]),
    .wp_data         (wp_data[127:0]),
    .wp_check        (wp_check[15:0]),
    .wp_valid        (wp_valid[1:0]),
    .wp_strobe       (wp_strobe[1:0])
  );

  wds_staging #(
    .CHANNEL (3'd1)
  ) u_stage1 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .take            (stg_take[1]),
    .granted         (granted[1]),
    .free_slot       (stg_free_slot[1]),
    .lane_beat_valid (xbs_beat_valid),
    .lane_beat       (xbs_beat),
    .stg_report      (stg_report[1]),
    .stg_report_slot (stg_report_slot[1]),
    .stg_report_key  (stg_report_key[1]),
    .rel_valid       (rel_valid[1]),
    .rel_addr        (rel_addr[1]),
    .rel_port        (rel_port[1]),
    .rel_direct      (rel_direct[1]),
    .rel_key         (rel_key[1]),
    .rel_mismatch    (rel_mismatch[1]),
    .wp_data         (wp_data[255:128]),
    .wp_check        (wp_check[31:16]),
    .wp_valid        (wp_valid[3:2]),
    .wp_strobe       (wp_strobe[3:2])
  );

  wds_staging #(
    .CHANNEL (3'd2)
  ) u_stage2 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .take            (stg_take[2]),
    .granted         (granted[2]),
    .free_slot       (stg_free_slot[2]),
    .lane_beat_valid (xbs_beat_valid),
    .lane_beat       (xbs_beat),
    .stg_report      (stg_report[2]),
    .stg_report_slot (stg_report_slot[2]),
    .stg_report_key  (stg_report_key[2]),
    .rel_valid       (rel_valid[2]),
    .rel_addr        (rel_addr[2]),
    .rel_port        (rel_port[2]),
    .rel_direct      (rel_direct[2]),
    .rel_key         (rel_key[2]),
    .rel_mismatch    (rel_mismatch[2]),
    .wp_data         (wp_data[383:256]),
    .wp_check        (wp_check[47:32]),
    .wp_valid        (wp_valid[5:4]),
    .wp_strobe       (wp_strobe[5:4])
  );

  wds_staging #(
    .CHANNEL (3'd3)
  ) u_stage3 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .take            (stg_take[3]),
    .granted         (granted[3]),
    .free_slot       (stg_free_slot[3]),
    .lane_beat_valid (xbs_beat_valid),
    .lane_beat       (xbs_beat),
    .stg_report      (stg_report[3]),
    .stg_report_slot (stg_report_slot[3]),
    .stg_report_key  (stg_report_key[3]),
    .rel_valid       (rel_valid[3]),
    .rel_addr        (rel_addr[3]),
    .rel_port        (rel_port[3]),
    .rel_direct      (rel_direct[3]),
    .rel_key         (rel_key[3]),
    .rel_mismatch    (rel_mismatch[3]),
    .wp_data         (wp_data[511:384]),
    .wp_check        (wp_check[63:48]),
    .wp_valid        (wp_valid[7:6]),
    .wp_strobe       (wp_strobe[7:6])
  );

  wds_staging #(
    .CHANNEL (3'd4)
  ) u_stage4 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .take            (stg_take[4]),
    .granted         (granted[4]),
    .free_slot       (stg_free_slot[4]),
    .lane_beat_valid (xbs_beat_valid),
    .lane_beat       (xbs_beat),
    .stg_report      (stg_report[4]),
    .stg_report_slot (stg_report_slot[4]),
    .stg_report_key  (stg_report_key[4]),
    .rel_valid       (rel_valid[4]),
    .rel_addr        (rel_addr[4]),
    .rel_port        (rel_port[4]),
    .rel_direct      (rel_direct[4]),
    .rel_key         (rel_key[4]),
    .rel_mismatch    (rel_mismatch[4]),
    .wp_data         (wp_data[639:512]),
    .wp_check        (wp_check[79:64]),
    .wp_valid        (wp_valid[9:8]),
    .wp_strobe       (wp_strobe[9:8])
  );

  wds_staging #(
    .CHANNEL (3'd5)
  ) u_stage5 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .take            (stg_take[5]),
    .granted         (granted[5]),
    .free_slot       (stg_free_slot[5]),
    .lane_beat_valid (xbs_beat_valid),
    .lane_beat       (xbs_beat),
    .stg_report      (stg_report[5]),
    .stg_report_slot (stg_report_slot[5]),
    .stg_report_key  (stg_report_key[5]),
    .rel_valid       (rel_valid[5]),
    .rel_addr        (rel_addr[5]),
    .rel_port        (rel_port[5]),
    .rel_direct      (rel_direct[5]),
    .rel_key         (rel_key[5]),
    .rel_mismatch    (rel_mismatch[5]),
    .wp_data         (wp_data[767:640]),
    .wp_check        (wp_check[95:80]),
    .wp_valid        (wp_valid[11:10]),
    .wp_strobe       (wp_strobe[11:10])
  );

  wds_staging #(
    .CHANNEL (3'd6)
  ) u_stage6 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .take            (stg_take[6]),
    .granted         (granted[6]),
    .free_slot       (stg_free_slot[6]),
    .lane_beat_valid (xbs_beat_valid),
    .lane_beat       (xbs_beat),
    .stg_report      (stg_report[6]),
    .stg_report_slot (stg_report_slot[6]),
    .stg_report_key  (stg_report_key[6]),
    .rel_valid       (rel_valid[6]),
    .rel_addr        (rel_addr[6]),
    .rel_port        (rel_port[6]),
    .rel_direct      (rel_direct[6]),
    .rel_key         (rel_key[6]),
    .rel_mismatch    (rel_mismatch[6]),
    .wp_data         (wp_data[895:768]),
    .wp_check        (wp_check[111:96]),
    .wp_valid        (wp_valid[13:12]),
    .wp_strobe       (wp_strobe[13:12])
  );

  wds_staging #(
    .CHANNEL (3'd7)
  ) u_stage7 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .take            (stg_take[7]),
    .granted         (granted[7]),
    .free_slot       (stg_free_slot[7]),
    .lane_beat_valid (xbs_beat_valid),
    .lane_beat       (xbs_beat),
    .stg_report      (stg_report[7]),
    .stg_report_slot (stg_report_slot[7]),
    .stg_report_key  (stg_report_key[7]),
    .rel_valid       (rel_valid[7]),
    .rel_addr        (rel_addr[7]),
    .rel_port        (rel_port[7]),
    .rel_direct      (rel_direct[7]),
    .rel_key         (rel_key[7]),
    .rel_mismatch    (rel_mismatch[7]),
    .wp_data         (wp_data[1023:896]),
    .wp_check        (wp_check[127:112]),
    .wp_valid        (wp_valid[15:14]),
    .wp_strobe       (wp_strobe[15:14])
  );

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------

  wds_passthrough u_passthrough (
    .clk       (core_clk),
    .rdret_in  (rdret_in),
    .rdret_out (rdret_out)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  assign ring_data[0]  = ring_in_data;
  assign ring_valid[0] = ring_in_valid;

  wds_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_data[8]),
    .ring_in_valid  (ring_valid[8]),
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

  wds_top_regs u_regs (
    .clk        (core_clk),
    .rst        (core_rst),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_exists (reg_exists),
    .stg_take   (stg_take)
  );

endmodule
