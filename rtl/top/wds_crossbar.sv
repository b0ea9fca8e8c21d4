// ============================================================================
// wds_crossbar.sv  Burst arbitration of the 8x8 lane crossbar
// ============================================================================

module wds_crossbar (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      xbs_req,
  input  logic [7:0][2:0] xbs_dest,
  input  logic [7:0]      stg_free,
  output logic [7:0]      xbs_grant,
  output logic [7:0]      stg_take,
  output logic [7:0][7:0] granted
);

  logic [7:0][7:0] grant;
  logic [7:0]      lane_grant;

  // One arbiter per channel
  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    wds_crossbar_arbiter #(
      .CHANNEL (3'(channel))
    ) u_arbiter (
      .clk       (clk),
      .rst       (rst),
      .xbs_req   (xbs_req),
      .xbs_dest  (xbs_dest),
      .slot_free (stg_free[channel]),
      .grant     (grant[channel]),
      .take      (stg_take[channel]),
      .granted   (granted[channel])
    );
  end

  // Grants by lane
  always_comb begin
    lane_grant = '0;
    for (int channel = 0; channel < 8; channel++) begin
      lane_grant = lane_grant | grant[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbs_grant <= '0;
    end else begin
      xbs_grant <= lane_grant;
    end
  end

endmodule
