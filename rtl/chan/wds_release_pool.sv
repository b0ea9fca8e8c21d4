// ============================================================================
// wds_release_pool.sv  Staging slot pool and free-slot offer
// ============================================================================

module wds_release_pool #(
  parameter int OUTSTANDING = 32
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        take,
  input  logic        report,
  input  logic [31:0] release_mask,
  input  logic [5:0]  live_count,
  output logic        free,
  output logic [4:0]  free_slot
);

  localparam int ENTRIES = OUTSTANDING + 2;

  logic [31:0] slot_free;
  logic [31:0] take_mask;
  logic [5:0]  reserved;
  logic        report_late;
  logic [6:0]  held;
  logic        room;
  logic        any_free;
  logic [4:0]  lowest;

  // ==========================================================================
  // Slots
  // ==========================================================================

  // The crossbar takes the slot it saw offered in the cycle before stg_take.
  // The offer is held until taken, so that slot is still free_slot here.
  assign take_mask = take ? (32'd1 << free_slot) : 32'd0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~take_mask) | release_mask;
    end
  end

  // ==========================================================================
  // Reservations
  // ==========================================================================

  // A reservation ends one cycle after its report, in step with the table's
  // live count, so that a report entered in the table is never missing from
  // both.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      report_late <= 1'b0;
    end else begin
      report_late <= report;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reserved <= 6'd0;
    end else if (take != report_late) begin
      reserved <= take ? reserved + 6'd1 : reserved - 6'd1;
    end
  end

  assign held = {1'b0, reserved} + {1'b0, live_count};
  assign room = (held < 7'(ENTRIES));

  // ==========================================================================
  // Offer
  // ==========================================================================

  assign any_free = |slot_free;

  always_comb begin
    lowest = 5'd0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        lowest = 5'(slot);
      end
    end
  end

  // An offer stays unchanged until it is taken. A slot freed below it must
  // not move it, because the top writes the slot that it saw offered.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      free <= 1'b0;
    end else if (take) begin
      free <= 1'b0;
    end else if (!free) begin
      free <= any_free & room;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      free_slot <= 5'd0;
    end else if (!free) begin
      free_slot <= lowest;
    end
  end

endmodule
