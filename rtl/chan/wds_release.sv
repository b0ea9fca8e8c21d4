// ============================================================================
// wds_release.sv  Slot pool, command table and release schedule
// ============================================================================

module wds_release #(
  parameter int OUTSTANDING = 32
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [19:0] wl,
  output logic        stg_free,
  output logic [4:0]  stg_free_slot,
  input  logic        stg_take,
  input  logic        stg_report,
  input  logic [4:0]  stg_report_slot,
  input  logic [8:0]  stg_report_key,
  output logic        rel_valid,
  output logic [6:0]  rel_addr,
  output logic        rel_port,
  output logic        rel_direct,
  output logic [8:0]  rel_key,
  input  logic        rel_mismatch,
  input  logic        cmd_valid,
  input  logic [5:0]  cmd_tag,
  input  logic        cmd_pc,
  input  logic [1:0]  cmd_sid,
  output logic        count_miss,
  output logic        count_overlap,
  output logic        count_tag_error,
  output logic        count_replaced,
  output logic        count_stale
);

  localparam int ENTRIES  = OUTSTANDING + 2;
  localparam int SCHEDULE = 5;
  localparam int PC_BIT   = 6;

  logic [6:0]  cycle;
  logic        input_valid;
  logic [8:0]  input_key;
  logic [6:0]  input_due;
  logic        input_pc;
  logic [1:0]  overlap;
  logic        drop;
  logic        lookup;
  logic        lookup_hit;
  logic [4:0]  lookup_slot;
  logic        bypass;
  logic        report_pc;
  logic        report_same;
  logic [1:0]  report_waiting;
  logic        report_table;
  logic        replaced;
  logic        stale;
  logic [31:0] table_release;
  logic [5:0]  live_count;
  logic [1:0]  read_valid;
  logic [6:0]  read_addr [2];
  logic [1:0]  read_direct;
  logic [8:0]  read_key [2];
  logic [1:0]  miss;
  logic [1:0]  port_release;
  logic [4:0]  port_release_slot [2];
  logic [31:0] release_mask;

  // ==========================================================================
  // Cycle counter
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cycle <= 7'd0;
    end else begin
      cycle <= cycle + 7'd1;
    end
  end

  // ==========================================================================
  // Command input register, edge c+1
  // ==========================================================================

  // cycle still holds c here, so the due time T = c + WL is formed at once.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cmd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_valid) begin
      input_key <= {cmd_sid, cmd_pc, cmd_tag};
      input_due <= cycle + {2'b00, wl[5 * cmd_sid +: 5]};
    end
  end

  // ==========================================================================
  // Lookup, cycle (c+1, c+2)
  // ==========================================================================

  assign input_pc = input_key[PC_BIT];
  assign drop     = input_valid & overlap[input_pc];
  assign lookup   = input_valid & ~overlap[input_pc];

  wds_release_table #(
    .ENTRIES (ENTRIES)
  ) u_table (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cycle        (cycle),
    .lookup       (lookup),
    .lookup_key   (input_key),
    .lookup_hit   (lookup_hit),
    .lookup_slot  (lookup_slot),
    .report       (report_table),
    .report_same  (report_same),
    .report_key   (stg_report_key),
    .report_slot  (stg_report_slot),
    .replaced     (replaced),
    .stale        (stale),
    .release_mask (table_release),
    .live_count   (live_count)
  );

  // Table first, then a report of the same key in the same cycle
  assign report_same = lookup & (stg_report_key == input_key);
  assign bypass      = stg_report & report_same & ~lookup_hit;

  // ==========================================================================
  // Report: command in lookup, waiting entry, then table
  // ==========================================================================

  // A waiting entry of the key and a bypass can meet only if two commands of
  // one key are outstanding. The command in lookup then wins, and the table
  // is left alone either way.
  assign report_pc    = stg_report_key[PC_BIT];
  assign report_table = stg_report & ~report_waiting[report_pc];

  // ==========================================================================
  // Schedule and read sequencer of each pseudo-channel
  // ==========================================================================

  for (genvar port = 0; port < 2; port++) begin : g_port
    wds_release_schedule #(
      .PC    (1'(port)),
      .DEPTH (SCHEDULE)
    ) u_schedule (
      .core_clk       (core_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .cycle          (cycle),
      .lookup_due     (input_due),
      .overlap        (overlap[port]),
      .write          (lookup & (input_pc == 1'(port))),
      .write_matched  (lookup_hit | bypass),
      .write_slot     (lookup_hit ? lookup_slot : stg_report_slot),
      .write_key      (input_key),
      .write_due      (input_due),
      .report         (stg_report & (report_pc == 1'(port))),
      .report_allowed (~bypass),
      .report_key     (stg_report_key),
      .report_slot    (stg_report_slot),
      .report_waiting (report_waiting[port]),
      .read_valid     (read_valid[port]),
      .read_addr      (read_addr[port]),
      .read_direct    (read_direct[port]),
      .read_key       (read_key[port]),
      .miss           (miss[port]),
      .release_valid  (port_release[port]),
      .release_slot   (port_release_slot[port])
    );
  end

  // ==========================================================================
  // Staging read registers, edge a
  // ==========================================================================

  // The two ports issue on opposite parities, so at most one reads.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      rel_valid  <= 1'b0;
      rel_addr   <= 7'd0;
      rel_port   <= 1'b0;
      rel_direct <= 1'b0;
      rel_key    <= 9'd0;
    end else begin
      rel_valid <= |read_valid;
      if (read_valid[1]) begin
        rel_addr   <= read_addr[1];
        rel_port   <= 1'b1;
        rel_direct <= read_direct[1];
        rel_key    <= read_key[1];
      end else if (read_valid[0]) begin
        rel_addr   <= read_addr[0];
        rel_port   <= 1'b0;
        rel_direct <= read_direct[0];
        rel_key    <= read_key[0];
      end
    end
  end

  // ==========================================================================
  // Slot pool
  // ==========================================================================

  assign release_mask = table_release |
                        (port_release[0] ? (32'd1 << port_release_slot[0]) : 32'd0) |
                        (port_release[1] ? (32'd1 << port_release_slot[1]) : 32'd0);

  wds_release_pool #(
    .OUTSTANDING (OUTSTANDING)
  ) u_pool (
    .core_clk     (core_clk),
    .rst          (rst),
    .take         (stg_take),
    .report       (stg_report),
    .release_mask (release_mask),
    .live_count   (live_count),
    .free         (stg_free),
    .free_slot    (stg_free_slot)
  );

  // ==========================================================================
  // Status counter pulses
  // ==========================================================================

  // The ports decide misses on opposite parities, so one pulse suffices.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      count_miss      <= 1'b0;
      count_overlap   <= 1'b0;
      count_tag_error <= 1'b0;
      count_replaced  <= 1'b0;
      count_stale     <= 1'b0;
    end else begin
      count_miss      <= |miss;
      count_overlap   <= drop;
      count_tag_error <= rel_mismatch;
      count_replaced  <= replaced;
      count_stale     <= stale;
    end
  end

endmodule
