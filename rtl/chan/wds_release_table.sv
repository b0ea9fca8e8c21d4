// ============================================================================
// wds_release_table.sv  Outstanding-write table of live bursts
// ============================================================================

module wds_release_table #(
  parameter int ENTRIES = 34
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [6:0]  cycle,
  input  logic        lookup,
  input  logic [8:0]  lookup_key,
  output logic        lookup_hit,
  output logic [4:0]  lookup_slot,
  input  logic        report,
  input  logic        report_same,
  input  logic [8:0]  report_key,
  input  logic [4:0]  report_slot,
  output logic        replaced,
  output logic        stale,
  output logic [31:0] release_mask,
  output logic [5:0]  live_count
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] report_match;
  logic [ENTRIES-1:0] tick;
  logic [ENTRIES-1:0] retire;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] clear;
  logic [4:0]         entry_slot [ENTRIES];
  logic               report_known;
  logic               reuse;
  logic               allocated;
  logic               taken;
  logic [2:0]         live_change;
  logic [4:0]         replaced_slot;
  logic [4:0]         stale_slot;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Each entry ages on its own phase of the 128-cycle period, so at most one
  // entry retires per cycle and count_stale can pulse once for each. A tick
  // in the report cycle counts for the new burst, which keeps retirement
  // between 257 and 384 cycles after the report.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       entry_clk;
    logic       entry_valid;
    logic [8:0] key;
    logic [4:0] slot;
    logic [1:0] age;

    assign tick[entry]         = (cycle == 7'(entry));
    assign lookup_match[entry] = lookup & entry_valid & (key == lookup_key);
    assign report_match[entry] = entry_valid & (key == report_key);
    assign retire[entry]       = tick[entry] & entry_valid & (age == 2'd2) &
                                 ~lookup_match[entry] & ~(report & report_match[entry]);

    wds_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (rst | write[entry] | clear[entry] | (tick[entry] & entry_valid)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_valid <= 1'b0;
      end else if (write[entry]) begin
        entry_valid <= 1'b1;
      end else if (clear[entry]) begin
        entry_valid <= 1'b0;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (write[entry]) begin
        key  <= report_key;
        slot <= report_slot;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (write[entry]) begin
        age <= {1'b0, tick[entry]};
      end else if (tick[entry]) begin
        age <= age + 2'd1;
      end
    end

    assign valid[entry]      = entry_valid;
    assign entry_slot[entry] = slot;
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  assign lookup_hit = |lookup_match;

  always_comb begin
    lookup_slot   = 5'd0;
    replaced_slot = 5'd0;
    stale_slot    = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_slot   = lookup_slot | ({5{lookup_match[entry]}} & entry_slot[entry]);
      replaced_slot = replaced_slot | ({5{report_match[entry]}} & entry_slot[entry]);
      stale_slot    = stale_slot | ({5{retire[entry]}} & entry_slot[entry]);
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // report_same: the command in lookup has the report's key. If the table
  // holds that key, the lookup takes the old slot and the report reuses the
  // entry, so nothing is replaced. If not, the report goes to the command.
  // Deciding this from the key compare alone keeps the lookup result out of
  // the entry clock enables.
  assign report_known = |report_match;
  assign reuse        = report & report_same & report_known;
  assign replaced     = report & report_known & ~report_same;

  always_comb begin
    first_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        first_free        = '0;
        first_free[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    write = '0;
    if (report & report_known) begin
      write = report_match;
    end else if (report & ~report_same) begin
      write = first_free;
    end
  end

  assign clear = (lookup_match & ~write) | retire;

  // ==========================================================================
  // Released slots and live count
  // ==========================================================================

  assign stale        = |retire;
  assign release_mask = (replaced ? (32'd1 << replaced_slot) : 32'd0) |
                        (stale ? (32'd1 << stale_slot) : 32'd0);

  assign allocated = report & ~report_known & ~report_same;
  assign taken     = lookup_hit & ~reuse;

  // The count follows the table one cycle late, which keeps the lookup and
  // report decisions off the counter's carry chain. The pool delays the end
  // of a reservation by the same cycle, so the held total is never low.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      live_change <= 3'd0;
    end else begin
      live_change <= {allocated, taken, stale};
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      live_count <= 6'd0;
    end else begin
      case (live_change)
        3'b100:                 live_count <= live_count + 6'd1;
        3'b001, 3'b010, 3'b111: live_count <= live_count - 6'd1;
        3'b011:                 live_count <= live_count - 6'd2;
        default:                live_count <= live_count;
      endcase
    end
  end

endmodule
