// ============================================================================
// wds_chan_regs.sv  Partition write latencies, counters and status
// ============================================================================

module wds_chan_regs #(
  parameter int OUTSTANDING = 32
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] reg_rdata,
  output logic        reg_exists,
  input  logic        count_miss,
  input  logic        count_overlap,
  input  logic        count_tag_error,
  input  logic        count_replaced,
  input  logic        count_stale,
  input  logic        count_bad_channel,
  input  logic        count_train_error,
  input  logic        lane_up,
  output logic [19:0] wl
);

  // Register map
  localparam logic [7:0] ADDR_WL0         = 8'h00;
  localparam logic [7:0] ADDR_MISS        = 8'h04;
  localparam logic [7:0] ADDR_LANE_STATUS = 8'h0B;
  localparam logic [7:0] ADDR_DEPTH       = 8'h0C;

  localparam logic [4:0]  WL_RESET = 5'd8;
  localparam logic [4:0]  WL_MIN   = 5'd2;
  localparam logic [15:0] DEPTH    = 16'(OUTSTANDING + 2);

  logic       write;
  logic [6:0] events;
  logic [7:0] counter [7];
  logic [4:0] latency [4];
  logic [4:0] written_latency;

  assign write  = reg_access & reg_write;
  assign events = {count_train_error, count_bad_channel, count_stale,
                   count_replaced, count_tag_error, count_overlap, count_miss};

  // ==========================================================================
  // Write latencies
  // ==========================================================================

  assign written_latency = (reg_wdata[4:0] < WL_MIN) ? WL_MIN : reg_wdata[4:0];

  for (genvar stack = 0; stack < 4; stack++) begin : g_latency
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        latency[stack] <= WL_RESET;
      end else if (write && reg_addr == ADDR_WL0 + 8'(stack)) begin
        latency[stack] <= written_latency;
      end
    end

    assign wl[stack * 5 +: 5] = latency[stack];
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write clears the counter, and an event in the same cycle is still
  // counted, so that no event is lost to the clear.
  for (genvar index = 0; index < 7; index++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        counter[index] <= 8'd0;
      end else if (write && reg_addr == ADDR_MISS + 8'(index)) begin
        counter[index] <= {7'd0, events[index]};
      end else if (events[index] && counter[index] != 8'hFF) begin
        counter[index] <= counter[index] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign reg_exists = (reg_addr <= ADDR_DEPTH);

  always_comb begin
    reg_rdata = 16'd0;
    if (reg_addr < ADDR_MISS) begin
      reg_rdata = {11'd0, latency[reg_addr[1:0]]};
    end else if (reg_addr < ADDR_LANE_STATUS) begin
      reg_rdata = {8'd0, counter[3'(reg_addr - ADDR_MISS)]};
    end else if (reg_addr == ADDR_LANE_STATUS) begin
      reg_rdata = {15'd0, lane_up};
    end else if (reg_addr == ADDR_DEPTH) begin
      reg_rdata = DEPTH;
    end
  end

endmodule
