// ============================================================================
// wds_credit.sv  Lane state, core-side hold and credit return
// ============================================================================

module wds_credit (
  input  logic core_clk,
  input  logic core_rst,
  input  logic lane_rst_core,
  input  logic hold_ack,
  input  logic queue_idle,
  input  logic burst_sent,
  input  logic burst_discarded,
  input  logic train_up,
  output logic side_hold,
  output logic stop,
  output logic lane_up,
  output logic lane_credit
);

  localparam logic [2:0] TRAINING_CREDITS = 3'd5;

  logic       pending;
  logic       drained;
  logic [2:0] count;
  logic       due;
  logic       send;

  // ==========================================================================
  // Core-side hold
  // ==========================================================================

  // A lane reset is kept pending, because it may end before the granted
  // burst and the due credits are out.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending <= 1'b0;
    end else begin
      pending <= ~side_hold & (pending | lane_rst_core);
    end
  end

  assign stop    = pending | lane_rst_core;
  assign drained = queue_idle & (count == 3'd0) & ~due & ~(lane_up & lane_credit) & ~hold_ack;

  // The hold is released only after the lane side has acknowledged it with
  // its write pointer cleared and its own reset over. The acknowledge must
  // also have fallen from the previous hold before a new one is taken.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      side_hold <= 1'b1;
    end else if (side_hold) begin
      side_hold <= ~hold_ack | lane_rst_core;
    end else begin
      side_hold <= pending & drained;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  assign due  = burst_sent | burst_discarded;
  assign send = lane_up & ~lane_credit & (due | (count != 3'd0));

  // A training beat still buffered when a lane reset arrives must not raise
  // the lane, so training is ignored from the first cycle of the reset.
  always_ff @(posedge core_clk) begin
    if (core_rst | side_hold) begin
      lane_up <= 1'b0;
      count   <= 3'd0;
    end else if (!lane_up) begin
      lane_up <= train_up & ~stop;
      count   <= (train_up & ~stop) ? TRAINING_CREDITS : 3'd0;
    end else begin
      count   <= count + {2'd0, due} - {2'd0, send};
    end
  end

  // Credit line
  always_ff @(posedge core_clk) begin
    if (core_rst | side_hold) begin
      lane_credit <= 1'b1;
    end else begin
      lane_credit <= ~lane_up | send;
    end
  end

endmodule
