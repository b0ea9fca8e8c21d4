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
  logic [6:0]  stack_due [4];
  logic        input_valid;
  logic [8:0]  input_key;
  logic        input_pc;
  logic        report_valid;
  logic [8:0]  report_key;
  logic [4:0]  report_slot;
  logic        report_pc;
  logic        same_key;
  logic [1:0]  overlap;
  logic        drop;
  logic        lookup;
  logic        lookup_hit;
  logic [4:0]  lookup_slot;
  logic        bypass_candidate;
  logic [1:0]  report_waiting;
  logic        waiting;
  logic        replaced;
  logic [4:0]  replaced_slot;
  logic        stale;
  logic [4:0]  stale_slot;
  logic [5:0]  live_count;
  logic [1:0]  read_valid;
  logic [6:0]  read_addr [2];
  logic [1:0]  read_direct;
  logic [8:0]  read_key [2];
  logic [1:0]  miss;
  logic [1:0]  port_release;
  logic [4:0]  port_release_slot [2];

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

  // c + WL of every stack is registered a cycle ahead, so that cmd_sid only
  // drives a 4:1 select into the due registers. A command therefore takes
  // the WL value of the cycle before edge c.
  for (genvar stack = 0; stack < 4; stack++) begin : g_stack
    always_ff @(posedge core_clk) begin
      if (rst) begin
        stack_due[stack] <= {2'b00, wl[5 * stack +: 5]};
      end else begin
        stack_due[stack] <= cycle + 7'd1 + {2'b00, wl[5 * stack +: 5]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cmd_valid;
    end
  end

  // The table keeps its own copy of the key, the schedules of the due time.
  always_ff @(posedge core_clk) begin
    if (cmd_valid) begin
      input_key <= {cmd_sid, cmd_pc, cmd_tag};
    end
  end

  assign input_pc = input_key[PC_BIT];

  // ==========================================================================
  // Report input register, edge r+1
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= stg_report;
    end
  end

  always_ff @(posedge core_clk) begin
    report_key  <= stg_report_key;
    report_slot <= stg_report_slot;
  end

  assign report_pc = report_key[PC_BIT];

  // ==========================================================================
  // Lookup, cycle (c+1, c+2)
  // ==========================================================================

  assign same_key         = input_valid & report_valid & (report_key == input_key);
  assign drop             = input_valid & overlap[input_pc];
  assign lookup           = input_valid & ~overlap[input_pc];
  assign bypass_candidate = same_key & ~lookup_hit;
  assign waiting          = |report_waiting;

  wds_release_table #(
    .ENTRIES (ENTRIES)
  ) u_table (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .command        (cmd_valid),
    .command_key    ({cmd_sid, cmd_pc, cmd_tag}),
    .lookup         (lookup),
    .lookup_hit     (lookup_hit),
    .lookup_slot    (lookup_slot),
    .report_key_in  (stg_report_key),
    .report_slot_in (stg_report_slot),
    .report         (report_valid),
    .report_same    (same_key),
    .report_waiting (waiting),
    .replaced       (replaced),
    .replaced_slot  (replaced_slot),
    .stale          (stale),
    .stale_slot     (stale_slot),
    .live_count     (live_count)
  );

  // ==========================================================================
  // Schedule and read sequencer of each pseudo-channel
  // ==========================================================================

  // A waiting entry of the key and a bypass meet only when two commands of
  // one key are outstanding. The command in lookup then takes the report.
  for (genvar port = 0; port < 2; port++) begin : g_port
    wds_release_schedule #(
      .PC    (1'(port)),
      .DEPTH (SCHEDULE)
    ) u_schedule (
      .core_clk         (core_clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .cycle            (cycle),
      .command_due      (stack_due[cmd_sid]),
      .overlap          (overlap[port]),
      .write            (input_valid & (input_pc == 1'(port))),
      .write_matched    (lookup_hit | same_key),
      .write_slot       (lookup_hit ? lookup_slot : report_slot),
      .write_key        (input_key),
      .report           (report_valid & (report_pc == 1'(port))),
      .bypass_candidate (bypass_candidate),
      .report_key       (report_key),
      .report_slot      (report_slot),
      .report_waiting   (report_waiting[port]),
      .read_valid       (read_valid[port]),
      .read_addr        (read_addr[port]),
      .read_direct      (read_direct[port]),
      .read_key         (read_key[port]),
      .miss             (miss[port]),
      .release_valid    (port_release[port]),
      .release_slot     (port_release_slot[port])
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

  wds_release_pool #(
    .OUTSTANDING (OUTSTANDING)
  ) u_pool (
    .core_clk      (core_clk),
    .rst           (rst),
    .take          (stg_take),
    .report        (report_valid),
    .release_valid ({stale, replaced, port_release}),
    .release_slot  ({stale_slot, replaced_slot, port_release_slot[1], port_release_slot[0]}),
    .live_count    (live_count),
    .free          (stg_free),
    .free_slot     (stg_free_slot)
  );

  // ==========================================================================
  // Status counter pulses
  // ==========================================================================

  // Replacement and retirement pulses come registered from the table. The
  // ports decide misses on opposite parities, so one pulse suffices.
  assign count_replaced = replaced;
  assign count_stale    = stale;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      count_miss      <= 1'b0;
      count_overlap   <= 1'b0;
      count_tag_error <= 1'b0;
    end else begin
      count_miss      <= |miss;
      count_overlap   <= drop;
      count_tag_error <= rel_mismatch;
    end
  end

endmodule
