// ============================================================================
// wds_crossbar_arbiter.sv  Round-robin burst grant of one crossbar output
// ============================================================================

module wds_crossbar_arbiter #(
  parameter logic [2:0] CHANNEL = 3'd0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      xbs_req,
  input  logic [7:0][2:0] xbs_dest,
  input  logic            slot_free,
  output logic [7:0]      grant,
  output logic            take,
  output logic [7:0]      granted
);

  logic [7:0] request;
  logic [1:0] spacing;
  logic       open;
  logic       granted_seen;
  logic [7:0] after_last;
  logic [7:0] candidates;
  logic       lower_found;

  // Lanes whose head burst names this channel
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      request[lane] = xbs_req[lane] & (xbs_dest[lane] == CHANNEL);
    end
  end

  // Four-cycle grant spacing
  assign open = slot_free & (spacing == 2'd0);

  // Lanes after the last grant
  always_comb begin
    granted_seen = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      after_last[lane] = granted_seen;
      granted_seen     = granted_seen | granted[lane];
    end
  end

  assign candidates = |(request & after_last) ? request & after_last : request;

  // Lowest candidate wins
  always_comb begin
    lower_found = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      grant[lane] = open & candidates[lane] & ~lower_found;
      lower_found = lower_found | candidates[lane];
    end
  end

  // Reset as if lane 7 had been granted last, so lane 0 comes first.
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 2'd0;
      take    <= 1'b0;
      granted <= 8'b1000_0000;
    end else begin
      take <= |grant;
      if (|grant) begin
        spacing <= 2'd3;
        granted <= grant;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

endmodule
