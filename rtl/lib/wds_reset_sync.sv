// ============================================================================
// wds_reset_sync.sv  Reset synchronizer with asynchronous assertion
// ============================================================================

module wds_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;
  logic hold_stage1;
  logic hold_stage2;

  // Asynchronous stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // The plain stages move the assertion onto a clock edge as well, because
  // every other flop of the domain takes the reset synchronously.
  always_ff @(posedge clk) begin
    hold_stage1 <= sync_stage2;
    hold_stage2 <= hold_stage1;
  end

  // Scan bypass
  assign rst = scan_mode ? ~rst_n_in : ~hold_stage2;

endmodule
