// ============================================================================
// four_state_tb.sv  Unknown outputs after reset, Icarus four-state run
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF   = 0.4705;
  localparam real LANE_HALF   = 0.4705;
  localparam real RING_HALF   = 5.0;
  localparam real RESET_LOW   = 200.0;
  localparam real SETTLE      = 60.0;
  localparam int  RUN_CYCLES  = 1500;

  logic          core_clk;
  logic          core_rst_n;
  logic [7:0]    lane_clk;
  logic [7:0]    lane_rst_n;
  logic [7:0]    lane_valid;
  logic [255:0]  lane_header;
  logic [1023:0] lane_data;
  wire  [7:0]    lane_credit;
  logic [256:0]  rdret_in;
  wire  [256:0]  rdret_out;
  logic [7:0]    cmd_valid;
  logic [47:0]   cmd_tag;
  logic [7:0]    cmd_pc;
  logic [15:0]   cmd_sid;
  wire  [1023:0] wp_data;
  wire  [127:0]  wp_check;
  wire  [15:0]   wp_valid;
  wire  [15:0]   wp_strobe;
  logic          ring_clk;
  logic          ring_rst_n;
  logic [7:0]    ring_in_data;
  logic          ring_in_valid;
  wire  [7:0]    ring_out_data;
  wire           ring_out_valid;
  logic          scan_mode;
  logic          scan_en;
  logic [31:0]   scan_in;
  wire  [31:0]   scan_out;

  sheepshead_wds dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .lane_valid     (lane_valid),
    .lane_header    (lane_header),
    .lane_data      (lane_data),
    .lane_credit    (lane_credit),
    .rdret_in       (rdret_in),
    .rdret_out      (rdret_out),
    .cmd_valid      (cmd_valid),
    .cmd_tag        (cmd_tag),
    .cmd_pc         (cmd_pc),
    .cmd_sid        (cmd_sid),
    .wp_data        (wp_data),
    .wp_check       (wp_check),
    .wp_valid       (wp_valid),
    .wp_strobe      (wp_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The lane clocks share the core period but start at their own phases, so
  // that every lane crossing is taken at a different offset.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : lane_clocks
    initial begin
      lane_clk[lane] = 1'b0;
      #(0.053 + 0.113 * lane);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(1.7);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Watched outputs
  // ==========================================================================

  // The partitions' request and valid outputs are read at the instance
  // ports, where the top's logic sees them.
  wire [7:0] xbs_req        = {dut.u_chan7.xbs_req,        dut.u_chan6.xbs_req,
                               dut.u_chan5.xbs_req,        dut.u_chan4.xbs_req,
                               dut.u_chan3.xbs_req,        dut.u_chan2.xbs_req,
                               dut.u_chan1.xbs_req,        dut.u_chan0.xbs_req};
  wire [7:0] xbs_beat_valid = {dut.u_chan7.xbs_beat_valid, dut.u_chan6.xbs_beat_valid,
                               dut.u_chan5.xbs_beat_valid, dut.u_chan4.xbs_beat_valid,
                               dut.u_chan3.xbs_beat_valid, dut.u_chan2.xbs_beat_valid,
                               dut.u_chan1.xbs_beat_valid, dut.u_chan0.xbs_beat_valid};
  wire [7:0] stg_free       = {dut.u_chan7.stg_free,       dut.u_chan6.stg_free,
                               dut.u_chan5.stg_free,       dut.u_chan4.stg_free,
                               dut.u_chan3.stg_free,       dut.u_chan2.stg_free,
                               dut.u_chan1.stg_free,       dut.u_chan0.stg_free};
  wire [7:0] rel_valid      = {dut.u_chan7.rel_valid,      dut.u_chan6.rel_valid,
                               dut.u_chan5.rel_valid,      dut.u_chan4.rel_valid,
                               dut.u_chan3.rel_valid,      dut.u_chan2.rel_valid,
                               dut.u_chan1.rel_valid,      dut.u_chan0.rel_valid};

  localparam int GROUPS = 14;

  string       group_name   [GROUPS];
  int          group_bits   [GROUPS];
  int unsigned group_samples[GROUPS];
  int unsigned group_unknown[GROUPS];
  realtime     group_first  [GROUPS];
  logic [15:0] port_started;
  logic [7:0]  lane_up;
  int unsigned ring_bytes;
  logic        watching;

  task automatic watch(input int group, input string name, input int bits);
    group_name[group]    = name;
    group_bits[group]    = bits;
    group_samples[group] = 0;
    group_unknown[group] = 0;
    group_first[group]   = 0.0;
  endtask

  initial begin
    watch(0,  "lane_credit",                              8);
    watch(1,  "wp_valid",                                 16);
    watch(2,  "wp_strobe",                                16);
    watch(3,  "ring_out_valid",                           1);
    watch(4,  "ring_out_data",                            8);
    watch(5,  "rdret_out",                                257);
    watch(6,  "scan_out",                                 32);
    watch(7,  "wp_data",                                  1024);
    watch(8,  "wp_check",                                 128);
    watch(9,  "u_chan*.xbs_req",                          8);
    watch(10, "u_chan*.xbs_beat_valid",                   8);
    watch(11, "u_chan*.stg_free",                         8);
    watch(12, "u_chan*.rel_valid",                        8);
    watch(13, "wp_data, wp_check before first half beat", 1152);
  end

  task automatic judge(input int group, input logic unknown);
    group_samples[group]++;
    if (unknown) begin
      if (group_unknown[group] == 0)
        group_first[group] = $realtime;
      group_unknown[group]++;
    end
  endtask

  // wp_data and wp_check have no reset and keep their last value while
  // wp_valid is low, so the specification lets them start unknown. Each
  // port's pair is judged from its first half beat on.
  task automatic sample;
    logic unknown_data;
    logic unknown_check;
    logic unknown_idle;
    judge(0, $isunknown(lane_credit));
    judge(1, $isunknown(wp_valid));
    judge(2, $isunknown(wp_strobe));
    judge(3, $isunknown(ring_out_valid));
    judge(4, $isunknown(ring_out_data));
    judge(5, $isunknown(rdret_out));
    judge(6, $isunknown(scan_out));
    judge(9, $isunknown(xbs_req));
    judge(10, $isunknown(xbs_beat_valid));
    judge(11, $isunknown(stg_free));
    judge(12, $isunknown(rel_valid));

    for (int port = 0; port < 16; port++)
      if (wp_valid[port] === 1'b1)
        port_started[port] = 1'b1;

    for (int lane = 0; lane < 8; lane++)
      if (lane_credit[lane] === 1'b0)
        lane_up[lane] = 1'b1;

    unknown_data  = 1'b0;
    unknown_check = 1'b0;
    unknown_idle  = 1'b0;
    for (int port = 0; port < 16; port++) begin
      if (port_started[port]) begin
        unknown_data  |= $isunknown(wp_data[64 * port +: 64]);
        unknown_check |= $isunknown(wp_check[8 * port +: 8]);
      end else begin
        unknown_idle  |= $isunknown({wp_data[64 * port +: 64], wp_check[8 * port +: 8]});
      end
    end
    if (|port_started) begin
      judge(7, unknown_data);
      judge(8, unknown_check);
    end
    group_samples[13]++;
    if (unknown_idle)
      group_unknown[13]++;
  endtask

  always @(negedge core_clk)
    if (watching)
      sample();

  always @(negedge ring_clk)
    if (watching) begin
      sample();
      if (ring_out_valid === 1'b1)
        ring_bytes++;
    end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Each lane sends one training beat, then a burst of four beats to its
  // own channel with the lane number as tag. Icarus needs a constant lane
  // index in the event controls, hence one block per lane.
  logic traffic;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_drivers
    localparam logic [31:0] HEADER = {4'h0, 15'd0, 6'(lane), 2'd0, 1'(lane % 2), 4'(lane)};

    initial begin
      wait (traffic === 1'b1);

      @(negedge lane_clk[lane]);
      lane_valid[lane]             = 1'b1;
      lane_header[32 * lane +: 32] = 32'hF000_0000;
      @(negedge lane_clk[lane]);
      lane_valid[lane]             = 1'b0;

      wait (lane_credit[lane] === 1'b0);
      repeat (40) @(negedge lane_clk[lane]);

      for (int beat = 0; beat < 4; beat++) begin
        @(negedge lane_clk[lane]);
        lane_valid[lane]             = 1'b1;
        lane_header[32 * lane +: 32] = HEADER;
        lane_data[128 * lane +: 128] = {4{32'hA5A5_0000 + 32'(16 * lane + beat)}};
      end
      @(negedge lane_clk[lane]);
      lane_valid[lane] = 1'b0;
    end
  end

  task automatic ring_byte(input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = value;
  endtask

  realtime last_release;

  initial begin
    watching      = 1'b0;
    traffic       = 1'b0;
    port_started  = '0;
    lane_up       = '0;
    ring_bytes    = 0;
    core_rst_n    = 1'b0;
    lane_rst_n    = '0;
    ring_rst_n    = 1'b0;
    lane_valid    = '0;
    lane_header   = '0;
    lane_data     = '0;
    rdret_in      = '0;
    cmd_valid     = '0;
    cmd_tag       = '0;
    cmd_pc        = '0;
    cmd_sid       = '0;
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Resets, released one domain after another
    #(RESET_LOW);
    core_rst_n = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      #(0.731);
      lane_rst_n[lane] = 1'b1;
    end
    #(3.3);
    ring_rst_n   = 1'b1;
    last_release = $realtime;

    #(SETTLE);
    watching = 1'b1;

    fork
      // Lane traffic
      traffic = 1'b1;

      // Pass-through words
      forever begin
        @(negedge core_clk);
        rdret_in = {rdret_in[255:0], ~rdret_in[256]};
      end

      // One command per channel for the lane's burst
      begin
        repeat (120) @(negedge core_clk);
        for (int channel = 0; channel < 8; channel++) begin
          cmd_valid[channel]             = 1'b1;
          cmd_tag[6 * channel +: 6]      = 6'(channel);
          cmd_pc[channel]                = 1'(channel % 2);
          cmd_sid[2 * channel +: 2]      = 2'd0;
        end
        @(negedge core_clk);
        cmd_valid = '0;
      end

      // Ring read of the top's identity register (hop count 8)
      begin
        repeat (2) @(negedge ring_clk);
        ring_byte(8'h28);
        ring_byte(8'h00);
        ring_byte(8'h00);
        ring_byte(8'h00);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join_any

    repeat (RUN_CYCLES) @(negedge core_clk);
    watching = 1'b0;
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report;
    int failures;
    failures = 0;
    $display("four_state: resets released by %0.1f ns, outputs sampled from %0.1f ns",
             last_release, last_release + SETTLE);
    $display("%-42s %6s %8s %8s  %s", "output", "bits", "samples", "unknown", "first unknown (ns)");
    for (int group = 0; group < 13; group++) begin
      if (group_unknown[group] != 0)
        failures++;
      if (group_unknown[group] == 0)
        $display("%-42s %6d %8d %8d  -", group_name[group], group_bits[group],
                 group_samples[group], group_unknown[group]);
      else
        $display("%-42s %6d %8d %8d  %0.3f", group_name[group], group_bits[group],
                 group_samples[group], group_unknown[group], group_first[group]);
    end
    $display("%-42s %6d %8d %8d  not judged", group_name[13], group_bits[13],
             group_samples[13], group_unknown[13]);
    $display("four_state: lanes up %0d of 8, ring bytes out %0d, write ports with a half beat %0d of 16",
             $countones(lane_up), ring_bytes, $countones(port_started));
    if (failures == 0)
      $display("four_state PASS");
    else
      $display("four_state FAIL: %0d outputs unknown after reset", failures);
  endtask

endmodule
