// ============================================================================
// wds_release_table.sv  Outstanding-write table of live bursts
// ============================================================================

module wds_release_table #(
  parameter int ENTRIES = 34
) (
  input  logic       core_clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       command,
  input  logic [8:0] command_key,
  input  logic       lookup,
  output logic       lookup_hit,
  output logic [4:0] lookup_slot,
  input  logic [8:0] report_key_in,
  input  logic [4:0] report_slot_in,
  input  logic       report,
  input  logic       report_same,
  input  logic       report_waiting,
  output logic       replaced,
  output logic [4:0] replaced_slot,
  output logic       stale,
  output logic [4:0] stale_slot,
  output logic [5:0] live_count
);

  logic [6:0]         cycle;
  logic [8:0]         lookup_key;
  logic [8:0]         report_key;
  logic [4:0]         report_slot;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] report_match;
  logic [ENTRIES-1:0] tick;
  logic [ENTRIES-1:0] ticked;
  logic [ENTRIES-1:0] expiring;
  logic [ENTRIES-1:0] keep;
  logic [ENTRIES-1:0] first_free;
  logic [4:0]         entry_slot [ENTRIES];
  logic               lookup_late;
  logic               report_known;
  logic               kept;
  logic               reuse;
  logic               allocated;
  logic               taken;
  logic               retired;
  logic [4:0]         match_slot;
  logic [4:0]         tick_slot;
  logic [2:0]         live_change;

  // ==========================================================================
  // Age phase counter
  // ==========================================================================

  // A copy of the unit's cycle counter, so that the tick decode of every
  // entry does not load the schedules' counter.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cycle <= 7'd0;
    end else begin
      cycle <= cycle + 7'd1;
    end
  end

  // ==========================================================================
  // Command and report input registers, edges c+1 and r+1
  // ==========================================================================

  // The table keeps its own copies of the keys and the slot, because each
  // bit drives all 34 entries. They match the unit's input registers.
  always_ff @(posedge core_clk) begin
    if (command) begin
      lookup_key <= command_key;
    end
  end

  always_ff @(posedge core_clk) begin
    report_key  <= report_key_in;
    report_slot <= report_slot_in;
  end

  // ==========================================================================
  // Report decision
  // ==========================================================================

  // A live key keeps its entry, which gets the new slot. A command that
  // waits in time for a key never meets a live burst of that key, because
  // it would have taken it, so report_waiting only stops an allocation.
  // The first free entry is then written, and the command in lookup may
  // still take it.
  assign report_known = |report_match;
  assign keep         = report ? report_match : '0;
  assign kept         = report & report_known;
  assign reuse        = lookup & report_same & kept;
  assign allocated    = report & ~report_waiting & ~report_known & ~(lookup & report_same);
  assign taken        = lookup & lookup_hit & ~reuse;

  // The overlap drop arrives late, so an entry that the lookup takes is
  // cleared one edge later. Until then it is hidden from every search.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      lookup_late <= 1'b0;
    end else begin
      lookup_late <= lookup;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Each entry ages on its own phase of the 128-cycle period, so at most one
  // entry retires per cycle. A tick in the cycle of the report or the cycle
  // before counts for the new burst. The partition's report register is one
  // cycle behind the top's, so this keeps retirement between 257 and 384
  // cycles after the top's report register loads.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       entry_clk;
    logic       entry_valid;
    logic       pending;
    logic       live;
    logic       allocate;
    logic       write;
    logic [8:0] key;
    logic [4:0] slot;
    logic [1:0] age;

    assign live                = entry_valid & ~(lookup_late & pending);
    assign tick[entry]         = (cycle == 7'(entry));
    assign ticked[entry]       = (cycle == 7'(entry + 1));
    assign lookup_match[entry] = live & (key == lookup_key);
    assign report_match[entry] = live & (key == report_key);
    assign expiring[entry]     = live & (age == 2'd2);
    assign allocate            = report & ~report_waiting & ~report_known & first_free[entry];
    assign write               = keep[entry] | (report & first_free[entry]);

    // pending: the lookup of this cycle takes the entry if it was not
    // dropped, either as a hit or as the report of its key written here.
    always_ff @(posedge core_clk) begin
      pending <= (lookup_match[entry] & ~keep[entry]) | (allocate & report_same);
    end

    // A retiring entry is cleared also when the lookup takes it.
    always_ff @(posedge core_clk) begin
      if (rst) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= allocate | keep[entry] | (live & ~(tick[entry] & expiring[entry]));
      end
    end

    // The gate opens for any report that may land here. Writing a free
    // entry that the report does not take is harmless.
    wds_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((report & (report_match[entry] | first_free[entry])) | (tick[entry] & entry_valid)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (report & first_free[entry]) begin
        key <= report_key;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (write) begin
        slot <= report_slot;
        age  <= {1'b0, tick[entry] | ticked[entry]};
      end else if (tick[entry]) begin
        age <= age + 2'd1;
      end
    end

    assign valid[entry]      = entry_valid;
    assign entry_slot[entry] = slot;
  end

  // ==========================================================================
  // Searches and free entry
  // ==========================================================================

  assign lookup_hit = |lookup_match;

  always_comb begin
    lookup_slot = 5'd0;
    match_slot  = 5'd0;
    tick_slot   = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_slot = lookup_slot | ({5{lookup_match[entry]}} & entry_slot[entry]);
      match_slot  = match_slot | ({5{report_match[entry]}} & entry_slot[entry]);
      tick_slot   = tick_slot | ({5{tick[entry]}} & entry_slot[entry]);
    end
  end

  always_comb begin
    first_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        first_free        = '0;
        first_free[entry] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Retirement of the ticking entry
  // ==========================================================================

  // Only the ticking entry can retire. A lookup or a replacement in the
  // same cycle wins.
  assign retired = |(tick & expiring) &
                   ~(report & |(tick & report_match)) &
                   ~(lookup & |(tick & lookup_match));

  // ==========================================================================
  // Freed slots
  // ==========================================================================

  // Slots freed by replacement and retirement reach the pool one cycle
  // late, which keeps the table decisions off the pool's registers.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      replaced <= 1'b0;
      stale    <= 1'b0;
    end else begin
      replaced <= kept & ~(lookup & report_same);
      stale    <= retired;
    end
  end

  always_ff @(posedge core_clk) begin
    replaced_slot <= match_slot;
    stale_slot    <= tick_slot;
  end

  // ==========================================================================
  // Live count
  // ==========================================================================

  // The count follows the table one cycle late, and the pool ends each
  // reservation one cycle late as well, so the held total is never low.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      live_change <= 3'd0;
    end else begin
      live_change <= {allocated, taken, retired};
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
