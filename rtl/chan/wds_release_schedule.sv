// ============================================================================
// wds_release_schedule.sv  Schedule and read sequencer of one port
// ============================================================================

module wds_release_schedule #(
  parameter logic PC    = 1'b0,
  parameter int   DEPTH = 5
) (
  input  logic       core_clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [6:0] cycle,
  input  logic [6:0] command_due,
  output logic       overlap,
  input  logic       write,
  input  logic       write_matched,
  input  logic [4:0] write_slot,
  input  logic [8:0] write_key,
  input  logic       report,
  input  logic       bypass_candidate,
  input  logic [8:0] report_key,
  input  logic [4:0] report_slot,
  output logic       report_waiting,
  output logic       read_valid,
  output logic [6:0] read_addr,
  output logic       read_direct,
  output logic [8:0] read_key,
  output logic       miss,
  output logic       release_valid,
  output logic [4:0] release_slot
);

  logic [6:0]       cycle_next;
  logic [6:0]       write_due;
  logic             report_allowed;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] near;
  logic [DEPTH-1:0] waiting_hit;
  logic [DEPTH-1:0] report_first;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] write_entry;
  logic [DEPTH-1:0] due_now;
  logic [DEPTH-1:0] due_late;
  logic [DEPTH-1:0] start;
  logic [DEPTH-1:0] missed;
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] clear;
  logic [DEPTH-1:0] select;
  logic [4:0]       entry_slot [DEPTH];
  logic [8:0]       entry_key [DEPTH];
  logic             issue;
  logic             active;
  logic [DEPTH-1:0] active_entry;
  logic [1:0]       beat;
  logic             direct;
  logic             last;
  logic [4:0]       select_slot;
  logic [8:0]       select_key;

  // ==========================================================================
  // Due time of the command input register, edge c+1
  // ==========================================================================

  // Each port keeps its own copy, which halves the load on the due time
  // ahead of the overlap check. It loads every cycle to keep the enable off
  // the path from cmd_sid, and only a valid command reads it.
  always_ff @(posedge core_clk) begin
    write_due <= command_due;
  end

  assign cycle_next = cycle + 7'd1;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Depth: an entry is written at c+2 with T = c + WL <= c + 31 and is
  // cleared by edge T+8 (last read at a+6, a <= T+2). An entry written at
  // edge t joins entries whose T lies between t-8 and t+29, and the overlap
  // drop keeps all of them at least 8 apart, so five are always enough.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    logic       entry_valid;
    logic       matched;
    logic       waiting;
    logic [6:0] due;
    logic [6:0] lookup_distance;
    logic [4:0] slot;
    logic [8:0] key;
    logic       open;
    logic       at_due;
    logic       past_due;

    // overlap: |T - due| <= 7
    assign lookup_distance = write_due - due;
    assign near[entry]     = entry_valid & ((lookup_distance <= 7'd7) | (lookup_distance >= 7'd121));

    assign waiting            = entry_valid & ~matched;
    assign waiting_hit[entry] = report & waiting & open & (key == report_key);

    // First read at T+1 or T+2, whichever edge is this port's
    assign due_now[entry]  = entry_valid & at_due;
    assign due_late[entry] = entry_valid & past_due;
    assign start[entry]    = issue & (due_now[entry] | due_late[entry]) & matched;
    assign missed[entry]   = issue & (due_now[entry] | due_late[entry]) & ~matched;

    // Valid and matched have their own registers, so the overlap drop and
    // the bypass stay out of the clock gate.
    always_ff @(posedge core_clk) begin
      if (rst) begin
        entry_valid <= 1'b0;
      end else if (write_entry[entry]) begin
        entry_valid <= ~overlap;
      end else if (clear[entry]) begin
        entry_valid <= 1'b0;
      end
    end

    // Due flags, formed one cycle ahead from the next counter value. at_due
    // marks the cycle T and past_due the cycle after. open stays high while
    // the partition's report register may still load for this entry, which
    // it must do by T-1.
    always_ff @(posedge core_clk) begin
      if (write_entry[entry]) begin
        at_due   <= (write_due == cycle_next);
        past_due <= 1'b0;
        open     <= (write_due != cycle_next);
      end else begin
        at_due   <= (due == cycle_next);
        past_due <= at_due;
        open     <= open & (due != cycle_next);
      end
    end

    always_ff @(posedge core_clk) begin
      matched <= write_entry[entry] ? write_matched : (matched | (report_first[entry] & report_allowed));
    end

    // A waiting entry copies every report of its port until it is matched.
    // The slot of an unmatched entry is never read.
    wds_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_entry[entry] | (report & waiting)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_entry[entry]) begin
        slot <= write_slot;
        key  <= write_key;
        due  <= write_due;
      end else begin
        slot <= report_slot;
      end
    end

    assign valid[entry]      = entry_valid;
    assign entry_slot[entry] = slot;
    assign entry_key[entry]  = key;
  end

  assign overlap = |near;

  // ==========================================================================
  // Write and report
  // ==========================================================================

  always_comb begin
    first_free   = '0;
    report_first = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        first_free        = '0;
        first_free[entry] = 1'b1;
      end
      if (waiting_hit[entry]) begin
        report_first        = '0;
        report_first[entry] = 1'b1;
      end
    end
  end

  assign write_entry    = write ? first_free : '0;
  assign report_waiting = |waiting_hit;

  // A report of this port that has the key of the command in lookup goes to
  // that command unless the table holds the key or the command is dropped.
  // Both then belong to this port, so its own overlap decides.
  assign report_allowed = ~(bypass_candidate & ~overlap);

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  // This port reads on edges of parity PC, one beat on each. The parity
  // has its own register to keep the counter off the read path.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      issue <= PC;
    end else begin
      issue <= ~issue;
    end
  end

  assign last  = active & (beat == 2'd3);
  assign done  = issue & last ? active_entry : '0;
  assign clear = missed | done;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (issue) begin
      active <= active ? ~last : |start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      active_entry <= '0;
      beat         <= 2'd0;
      direct       <= 1'b0;
    end else if (issue & active) begin
      beat <= beat + 2'd1;
    end else if (issue & |start) begin
      active_entry <= start;
      beat         <= 2'd1;
      direct       <= |(start & due_late);
    end
  end

  assign select = active ? active_entry : start;

  always_comb begin
    select_slot = 5'd0;
    select_key  = 9'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      select_slot = select_slot | ({5{select[entry]}} & entry_slot[entry]);
      select_key  = select_key | ({9{select[entry]}} & entry_key[entry]);
    end
  end

  assign read_valid  = issue & (active | |start);
  assign read_addr   = {select_slot, active ? beat : 2'd0};
  assign read_direct = active ? direct : |(start & due_late);
  assign read_key    = select_key;
  assign miss        = |missed;

  // The slot is freed one edge after its last read
  always_ff @(posedge core_clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= issue & last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue & last) begin
      release_slot <= select_slot;
    end
  end

endmodule
