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
  input  logic [3:0]  release_valid,
  input  logic [19:0] release_slot,
  input  logic [5:0]  live_count,
  output logic        free,
  output logic [4:0]  free_slot
);

  localparam int ENTRIES = OUTSTANDING + 2;

  logic        take_late;
  logic        report_late;
  logic [31:0] slot_free;
  logic [31:0] take_mask;
  logic [31:0] release_mask;
  logic [31:0] offer_free;
  logic [5:0]  reserved;
  logic [6:0]  held;
  logic        room;
  logic [4:0]  lowest;

  // ==========================================================================
  // Take and report registers
  // ==========================================================================

  // stg_take only clears the offer directly. The slot is marked one cycle
  // later from the registered take, while the offer is still low.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      take_late   <= 1'b0;
      report_late <= 1'b0;
    end else begin
      take_late   <= take;
      report_late <= report;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  // free_slot still names the taken slot in the cycle of take_late, because
  // the offer was high when the take arrived.
  assign take_mask = take_late ? (32'd1 << free_slot) : 32'd0;

  always_comb begin
    release_mask = 32'd0;
    for (int source = 0; source < 4; source++) begin
      if (release_valid[source]) begin
        release_mask[release_slot[5 * source +: 5]] = 1'b1;
      end
    end
  end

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

  // A reservation starts with the registered take and ends two cycles after
  // the partition's report register loads, in step with the table's live
  // count, so that a burst is never missing from both.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      reserved <= 6'd0;
    end else if (take_late != report_late) begin
      reserved <= take_late ? reserved + 6'd1 : reserved - 6'd1;
    end
  end

  // The take that is not yet in the reservations still counts.
  assign held = {1'b0, reserved} + {1'b0, live_count} + {6'd0, take_late};
  assign room = (held < 7'(ENTRIES));

  // ==========================================================================
  // Offer
  // ==========================================================================

  assign offer_free = slot_free & ~take_mask;

  always_comb begin
    lowest = 5'd0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (offer_free[slot]) begin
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
      free <= (|offer_free) & room;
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
