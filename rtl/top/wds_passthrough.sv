// ============================================================================
// wds_passthrough.sv  Two-stage read-return pass-through
// ============================================================================

module wds_passthrough (
  input  logic         clk,
  input  logic [256:0] rdret_in,
  output logic [256:0] rdret_out
);

  logic [256:0] return_stage1;
  logic [256:0] return_stage2;

  // No reset, so that a core reset leaves the neighbouring read path's
  // returns in flight.
  always_ff @(posedge clk) begin
    return_stage1 <= rdret_in;
    return_stage2 <= return_stage1;
  end

  assign rdret_out = return_stage2;

endmodule
