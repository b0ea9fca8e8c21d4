// ============================================================================
// sheepshead_wds_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module sheepshead_wds_tb;
  import wds_ref_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real RingPeriod     = 10.0;
  localparam int  CheckDelay     = 16;
  // A lane takes beats again at most 12 cycles after its later reset rises,
  // and a training beat lowers lane_credit within the 15 edges of a credit.
  localparam int  UpBound        = 12 + 15;
  localparam int  ResetSettle    = 8;
  localparam int  RingTimeout    = 120;
  localparam int  RingResponse   = 40;
  localparam int  FullRateWindow = 1600;
  // Lane cycles after its last training beat by which a lane has surely
  // read that beat and seen the read
  localparam int  StreamClear    = 16;

  string  test_name;
  int     seed;
  real    core_period;
  int     core_high_ps;
  int     core_low_ps;
  int     lane_offset_ps [Lanes];
  int     lane_stretch_ps [Lanes];

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic           core_clk;
  logic           core_rst_n;
  logic [7:0]     lane_clk;
  logic [7:0]     lane_rst_n;
  logic [7:0]     lane_valid;
  logic [255:0]   lane_header;
  logic [1023:0]  lane_data;
  logic [7:0]     lane_credit;
  logic [256:0]   rdret_in;
  logic [256:0]   rdret_out;
  logic [7:0]     cmd_valid;
  logic [47:0]    cmd_tag;
  logic [7:0]     cmd_pc;
  logic [15:0]    cmd_sid;
  logic [1023:0]  wp_data;
  logic [127:0]   wp_check;
  logic [15:0]    wp_valid;
  logic [15:0]    wp_strobe;
  logic           ring_clk;
  logic           ring_rst_n;
  logic [7:0]     ring_in_data;
  logic           ring_in_valid;
  logic [7:0]     ring_out_data;
  logic           ring_out_valid;
  logic           scan_mode;
  logic           scan_en;
  logic [31:0]    scan_in;
  logic [31:0]    scan_out;

  logic           valid_drive  [Lanes];
  logic [31:0]    header_drive [Lanes];
  logic [127:0]   data_drive   [Lanes];

  for (genvar i = 0; i < Lanes; i++) begin : g_lane_bus
    assign lane_valid[i]                = valid_drive[i];
    assign lane_header[32 * i +: 32]    = header_drive[i];
    assign lane_data[128 * i +: 128]    = data_drive[i];
  end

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
  // Failure reporting
  // ==========================================================================

  longint edge_count;
  bit     failed;
  bit     monitors_on;
  longint rdret_from;

  // Only the first mismatch is reported, and the run ends in this time step.
  task automatic fail(string message);
    if (failed)
      return;
    failed      = 1;
    monitors_on = 0;
    rdret_from  = Never;
    $display("[%0t] edge %0d: %s", $time, edge_count, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0t] edge %0d: %s", $time, edge_count, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  function automatic int name_hash(string text);
    int value;
    value = 17;
    for (int i = 0; i < text.len(); i++)
      value = (value * 31 + text[i]) & 32'h7fff_ffff;
    return value;
  endfunction

  task automatic run_core_clock();
    core_clk = 0;
    #(core_low_ps / 1000.0);
    forever begin
      core_clk = 1;
      #(core_high_ps / 1000.0);
      core_clk = 0;
      #(core_low_ps / 1000.0);
    end
  endtask

  // Lane edges sit between 12% and 88% of a core period after the core edge,
  // so that no lane edge meets a core edge in the same time step. A phase
  // move stretches one high phase, which leaves the falling edge, where the
  // host drives, a whole low phase ahead of the rising one.
  task automatic run_lane_clock(int lane);
    int stretch;
    lane_clk[lane] = 0;
    #((core_low_ps + lane_offset_ps[lane]) / 1000.0);
    forever begin
      lane_clk[lane] = 1;
      stretch = lane_stretch_ps[lane];
      lane_stretch_ps[lane] = 0;
      #((core_high_ps + stretch) / 1000.0);
      lane_clk[lane] = 0;
      #(core_low_ps / 1000.0);
    end
  endtask

  // The lane must be idle while its phase moves.
  task automatic move_lane_phase(int lane, int percent);
    int period_ps;
    int target;
    period_ps = core_high_ps + core_low_ps;
    target    = period_ps * percent / 100;
    lane_stretch_ps[lane] = (target - lane_offset_ps[lane] + period_ps) % period_ps;
    lane_offset_ps[lane]  = target;
  endtask

  task automatic run_ring_clock();
    ring_clk = 0;
    #3.3;
    forever begin
      ring_clk = 1;
      #(RingPeriod / 2);
      ring_clk = 0;
      #(RingPeriod / 2);
    end
  endtask

  initial begin : clocks
    int period_ps;
    int spread;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    void'($urandom(seed + name_hash(test_name)));
    period_ps    = int'(core_period * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
    spread       = name_hash(test_name) + seed * 7919;
    // Even and odd lanes form two phase groups, which keeps the event count
    // and so the run time down. The phases move from run to run.
    for (int i = 0; i < Lanes; i++) begin
      lane_offset_ps[i]  = period_ps * (12 + (spread + (i % 2) * 41) % 77) / 100;
      lane_stretch_ps[i] = 0;
    end
    fork
      run_core_clock();
      run_ring_clock();
    join_none
    for (int i = 0; i < Lanes; i++) begin
      fork
        automatic int lane = i;
        run_lane_clock(lane);
      join_none
    end
  end

  // ==========================================================================
  // Model state
  // ==========================================================================

  wds_channel_model  channel [Channels];
  wds_crossbar_model crossbar;
  int                burst_serial;
  bit                core_in_reset;
  longint            wp_check_from;

  initial begin
    for (int j = 0; j < Channels; j++)
      channel[j] = new(j);
    crossbar      = new();
    burst_serial  = 0;
    monitors_on   = 0;
    core_in_reset = 1;
    wp_check_from = 0;
    edge_count    = 0;
    failed        = 0;
  end

  // ==========================================================================
  // Traffic sources and key allocation
  // ==========================================================================

  typedef enum int { TrafficOff, TrafficFixed, TrafficRandom } traffic_e;

  traffic_e traffic_kind   [Lanes];
  int       traffic_dest   [Lanes];
  int       traffic_left   [Lanes];
  int       traffic_sid    [Lanes];
  bit       traffic_pc     [Lanes];
  bit       sid_random;
  int       stale_percent;
  int       bad_percent;
  int       train_percent;
  int       lag_min        [Channels];
  int       lag_max        [Channels];
  bit       auto_commands;
  longint   key_busy       [Channels][512];
  int       tag_cursor     [Channels];

  initial begin
    for (int i = 0; i < Lanes; i++) begin
      traffic_kind[i] = TrafficOff;
      traffic_dest[i] = i;
      traffic_left[i] = 0;
      traffic_sid[i]  = 0;
      traffic_pc[i]   = 0;
    end
    for (int j = 0; j < Channels; j++) begin
      lag_min[j]    = 8;
      lag_max[j]    = 8;
      tag_cursor[j] = 0;
      for (int k = 0; k < 512; k++)
        key_busy[j][k] = 0;
    end
    sid_random    = 0;
    stale_percent = 0;
    bad_percent   = 0;
    train_percent = 0;
    auto_commands = 1;
  end

  function automatic bit key_free(int channel_index, bit [8:0] key);
    return key_busy[channel_index][key] < edge_count && !channel[channel_index].key_live(key);
  endfunction

  function automatic int find_tag(int channel_index, bit pc, bit [1:0] sid);
    for (int t = 0; t < 64; t++) begin
      int tag;
      tag = (tag_cursor[channel_index] + t) % 64;
      if (key_free(channel_index, {sid, pc, 6'(tag)})) begin
        tag_cursor[channel_index] = (tag + 1) % 64;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic wds_burst make_burst(int lane, int channel_index, bit pc, bit [1:0] sid, int tag);
    wds_burst burst;
    burst = new(burst_serial, lane, channel_index, pc, sid, 6'(tag));
    burst_serial++;
    for (int b = 0; b < 4; b++)
      burst.data[b] = {$urandom(), $urandom(), $urandom(), $urandom()};
    if (channel_index < Channels)
      key_busy[channel_index][burst.key()] = Never;
    return burst;
  endfunction

  function automatic wds_burst next_burst(int lane);
    int       destination;
    bit       pc;
    bit [1:0] sid;
    int       tag;
    wds_burst burst;
    if (traffic_kind[lane] == TrafficOff || traffic_left[lane] == 0)
      return null;
    if (bad_percent > 0 && $urandom_range(0, 99) < bad_percent) begin
      burst = make_burst(lane, 8 + $urandom_range(0, 7), $urandom_range(0, 1), $urandom_range(0, 3), $urandom_range(0, 63));
      if (traffic_left[lane] > 0)
        traffic_left[lane]--;
      return burst;
    end
    if (traffic_kind[lane] == TrafficFixed) begin
      destination      = traffic_dest[lane];
      pc               = traffic_pc[lane];
      traffic_pc[lane] = !traffic_pc[lane];
    end else begin
      destination = $urandom_range(0, Channels - 1);
      pc          = $urandom_range(0, 1);
    end
    sid = sid_random ? 2'($urandom_range(0, 3)) : 2'(traffic_sid[lane]);
    if (latency_hold[destination][sid])
      return null;
    tag = find_tag(destination, pc, sid);
    if (tag < 0)
      return null;
    burst = make_burst(lane, destination, pc, sid, tag);
    burst.with_command = $urandom_range(0, 99) >= stale_percent;
    if (traffic_left[lane] > 0)
      traffic_left[lane]--;
    return burst;
  endfunction

  // ==========================================================================
  // Command generator
  // ==========================================================================

  typedef struct {
    longint   edge_index;
    bit [8:0] key;
    longint   first_half;
    bit       modelled;
    bit       expect_miss;
    int       burst_id;
  } planned_t;

  planned_t planned [Channels][$];
  int       commands_sent;

  function automatic bit slot_for_command(int channel_index, bit [8:0] key, longint edge_index);
    longint first_half;
    longint neighbour;
    first_half = edge_index + channel[channel_index].latency[key[8:7]] + ReleaseLatency;
    foreach (planned[channel_index][i]) begin
      longint distance;
      if (planned[channel_index][i].edge_index == edge_index)
        return 0;
      if (planned[channel_index][i].key[6] != key[6])
        continue;
      distance = planned[channel_index][i].first_half - first_half;
      if (distance < 0)
        distance = -distance;
      if (distance <= OverlapWindow)
        return 0;
    end
    return !channel[channel_index].port_busy(key[6], first_half, neighbour);
  endfunction

  function automatic void plan_at(int channel_index, bit [8:0] key, longint edge_index,
                                  bit modelled, bit expect_miss, int burst_id);
    planned_t entry;
    int       position;
    entry.edge_index  = edge_index;
    entry.key         = key;
    entry.first_half  = edge_index + channel[channel_index].latency[key[8:7]] + ReleaseLatency;
    entry.modelled    = modelled;
    entry.expect_miss = expect_miss;
    entry.burst_id    = burst_id;
    position = planned[channel_index].size();
    while (position > 0 && planned[channel_index][position - 1].edge_index > edge_index)
      position--;
    planned[channel_index].insert(position, entry);
    key_busy[channel_index][key] = entry.first_half + HalfBeats + 16;
  endfunction

  // Earliest free command edge at or after a given one, or -1
  function automatic longint plan_command(int channel_index, bit [8:0] key, longint earliest, int burst_id);
    if (earliest < edge_count + 2)
      earliest = edge_count + 2;
    for (longint edge_index = earliest; edge_index < earliest + 200; edge_index++)
      if (slot_for_command(channel_index, key, edge_index)) begin
        plan_at(channel_index, key, edge_index, 1, 0, burst_id);
        return edge_index;
      end
    return -1;
  endfunction

  // No burst of a stack is made while its write latency is being written,
  // because a command sampled during the ring access may see either value.
  bit [3:0] latency_hold [Channels];

  initial
    for (int j = 0; j < Channels; j++)
      latency_hold[j] = '0;

  function automatic bit stack_quiet(int node, int stack);
    for (int i = 0; i < Lanes; i++) begin
      foreach (send_queue[i][k])
        if (send_queue[i][k].channel == node && send_queue[i][k].sid == stack)
          return 0;
      foreach (unacked[i][k])
        if (unacked[i][k].channel == node && unacked[i][k].sid == stack)
          return 0;
    end
    foreach (planned[node][k])
      if (planned[node][k].key[8:7] == stack)
        return 0;
    foreach (channel[node].arrivals[k])
      if (channel[node].arrivals[k].key[8:7] == stack)
        return 0;
    return channel[node].waiting.size() == 0;
  endfunction

  function automatic void burst_credited(wds_burst burst, longint credit_edge);
    int     lag;
    longint command_edge;
    if (!burst.with_command || !auto_commands) begin
      key_busy[burst.channel][burst.key()] = credit_edge + 2 + StaleMax + 16;
      return;
    end
    lag          = $urandom_range(lag_min[burst.channel], lag_max[burst.channel]);
    command_edge = plan_command(burst.channel, burst.key(), credit_edge + lag, burst.id);
    if (command_edge < 0) begin
      note($sformatf("no command edge for %s, left to retire", burst.name()));
      key_busy[burst.channel][burst.key()] = credit_edge + 2 + StaleMax + 16;
    end
  endfunction

  // ==========================================================================
  // Host lanes
  // ==========================================================================

  typedef enum int { LaneDown, LaneUp } lane_state_e;

  // What the host drives for the next rising lane edge. A judged training
  // beat follows a data beat on an up lane, and may count in TRAIN_ERROR.
  typedef enum int { PinIdle, PinStream, PinData, PinJudged } pin_kind_e;

  wds_burst    send_queue     [Lanes][$];
  wds_burst    unacked        [Lanes][$];
  wds_burst    sending        [Lanes];
  int          beat_index     [Lanes];
  int          credits        [Lanes];
  lane_state_e lane_state     [Lanes];
  int          training_left  [Lanes];
  longint      training_last  [Lanes];
  longint      up_edge        [Lanes];
  longint      last_pulse     [Lanes];
  bit          expect_low     [Lanes];
  bit          pending_high   [Lanes];
  bit          reset_window   [Lanes];
  bit          training_sent  [Lanes];
  bit          data_since_up  [Lanes];
  longint      release_edge   [Lanes];
  bit          inject_training [Lanes];
  bit          train_stream   [Lanes];
  bit          host_silent    [Lanes];
  bit          gate_pending   [Lanes];
  longint      up_gate        [Lanes];
  int          burst_credits  [Lanes];
  int          resent         [Lanes];
  int          training_plan  [Lanes][$];
  int          quiet_cycles   [Lanes];
  pin_kind_e   pin_kind       [Lanes];
  wds_burst    pin_burst      [Lanes];
  int          pin_beat       [Lanes];
  longint      grant_edges    [Channels][$];
  longint      completions    [Channels][$];

  initial begin
    for (int i = 0; i < Lanes; i++) begin
      sending[i]         = null;
      beat_index[i]      = 0;
      credits[i]         = 0;
      lane_state[i]      = LaneDown;
      training_left[i]   = 0;
      training_last[i]   = 0;
      up_edge[i]         = 0;
      last_pulse[i]      = -100;
      expect_low[i]      = 0;
      pending_high[i]    = 0;
      reset_window[i]    = 1;
      training_sent[i]   = 0;
      data_since_up[i]   = 0;
      release_edge[i]    = 0;
      inject_training[i] = 0;
      train_stream[i]    = 0;
      host_silent[i]     = 0;
      gate_pending[i]    = 0;
      up_gate[i]         = -1;
      burst_credits[i]   = 0;
      resent[i]          = 0;
      quiet_cycles[i]    = 0;
      pin_kind[i]        = PinIdle;
      pin_burst[i]       = null;
      pin_beat[i]        = 0;
      valid_drive[i]     = 0;
      header_drive[i]    = '0;
      data_drive[i]      = '0;
    end
  end

  function automatic logic [31:0] header_of(wds_burst burst);
    logic [31:0] header;
    header        = {$urandom()};
    header[31:28] = 4'($urandom_range(0, 14));
    header[3:0]   = 4'(burst.channel);
    header[4]     = burst.pc;
    header[6:5]   = burst.sid;
    header[12:7]  = burst.tag;
    return header;
  endfunction

  // Only the first beat routes a burst, so later headers carry random fields.
  function automatic logic [31:0] data_header();
    logic [31:0] header;
    header        = {$urandom()};
    header[31:28] = 4'($urandom_range(0, 14));
    return header;
  endfunction

  function automatic logic [31:0] training_header();
    logic [31:0] header;
    header        = {$urandom()};
    header[31:28] = 4'hF;
    return header;
  endfunction

  // Core edges up to a time, counting the first rising edge as edge 1
  function automatic longint edges_by(longint time_ps);
    if (time_ps < core_low_ps)
      return 0;
    return (time_ps - core_low_ps) / (core_high_ps + core_low_ps) + 1;
  endfunction

  // Inputs change on the falling lane edge and are taken at the next rising one.
  task automatic host_step(int lane);
    longint sample_edge;
    longint now_ps;
    real    now_ns;

    // A cast of $realtime truncates to whole ns in the simulator, so the
    // time goes through a real variable first.
    now_ns      = $realtime;
    now_ps      = longint'(now_ns * 1000.0);
    sample_edge = edges_by(now_ps + core_low_ps);
    if (wp_strobe !== {16{~core_clk}})
      fail($sformatf("wp_strobe %h while core_clk is %b", wp_strobe, core_clk));
    valid_drive[lane]  = 1'b0;
    header_drive[lane] = {$urandom()};
    data_drive[lane]   = {$urandom(), $urandom(), $urandom(), $urandom()};
    pin_kind[lane]     = PinIdle;
    quiet_cycles[lane]++;
    if (host_silent[lane])
      return;

    // Training on every lane cycle, also while the lane is in reset. The
    // first beat after a release sets the edge before which the lane must
    // stay down.
    if (train_stream[lane]) begin
      if (lane_state[lane] == LaneUp && data_since_up[lane])
        fail($sformatf("bench: lane %0d streams training after a data beat", lane));
      valid_drive[lane]  = 1'b1;
      header_drive[lane] = training_header();
      pin_kind[lane]     = PinStream;
      quiet_cycles[lane] = 0;
      if (lane_state[lane] == LaneDown)
        training_sent[lane] = 1;
      if (gate_pending[lane] && lane_rst_n[lane] === 1'b1) begin
        gate_pending[lane] = 0;
        up_gate[lane]      = sample_edge;
        release_edge[lane] = sample_edge;
      end
      return;
    end

    if (lane_rst_n[lane] !== 1'b1) begin
      sending[lane] = null;
      return;
    end
    if (lane_state[lane] == LaneDown) begin
      valid_drive[lane]   = 1'b1;
      header_drive[lane]  = training_header();
      pin_kind[lane]      = PinStream;
      quiet_cycles[lane]  = 0;
      training_sent[lane] = 1;
      return;
    end
    if (sending[lane] != null) begin
      valid_drive[lane]  = 1'b1;
      header_drive[lane] = data_header();
      data_drive[lane]   = sending[lane].data[beat_index[lane]];
      pin_kind[lane]     = PinData;
      pin_burst[lane]    = sending[lane];
      pin_beat[lane]     = beat_index[lane];
      quiet_cycles[lane] = 0;
      beat_index[lane]++;
      if (beat_index[lane] == 4) begin
        sending[lane].complete = 1;
        crossbar.sent(sending[lane]);
        sending[lane] = null;
      end
      return;
    end

    // Planned training beats, counted from the last beat driven. No new
    // burst starts until they are out.
    if (training_plan[lane].size() > 0) begin
      if (quiet_cycles[lane] >= training_plan[lane][0]) begin
        void'(training_plan[lane].pop_front());
        drive_judged_training(lane);
      end
      return;
    end

    // Training beats count as errors only after a data beat on an up lane.
    // They keep clear of the training stream, whose last beats the lane may
    // still be reading.
    if (data_since_up[lane]
        && (inject_training[lane] || (train_percent > 0 && $urandom_range(0, 999) < train_percent))
        && now_ps >= stream_last_ps[lane] + StreamClear * (core_high_ps + core_low_ps)) begin
      inject_training[lane] = 0;
      drive_judged_training(lane);
      return;
    end
    if (send_queue[lane].size() == 0) begin
      wds_burst fresh;
      fresh = next_burst(lane);
      if (fresh != null)
        send_queue[lane].push_back(fresh);
    end
    if (credits[lane] > 0 && send_queue[lane].size() > 0 && sample_edge >= send_queue[lane][0].not_before
        && (send_queue[lane][0].after == null || send_queue[lane][0].after.credited)) begin
      wds_burst burst;
      burst = send_queue[lane].pop_front();
      credits[lane]--;
      burst.first_edge = sample_edge;
      burst.sends++;
      if (burst.sends > 1)
        resent[lane]++;
      burst.complete    = 0;
      burst.credited    = 0;
      burst.granted     = 0;
      burst.tracked     = 0;
      burst.queued_edge = Never;
      unacked[lane].push_back(burst);
      data_since_up[lane] = 1;
      sending[lane]    = burst;
      beat_index[lane] = 1;
      if (!burst.in_range())
        crossbar.lane_hold(lane, Never);
      valid_drive[lane]  = 1'b1;
      header_drive[lane] = header_of(burst);
      data_drive[lane]   = burst.data[0];
      pin_kind[lane]     = PinData;
      pin_burst[lane]    = burst;
      pin_beat[lane]     = 0;
      quiet_cycles[lane] = 0;
    end
  endtask

  task automatic drive_judged_training(int lane);
    valid_drive[lane]  = 1'b1;
    header_drive[lane] = training_header();
    pin_kind[lane]     = PinJudged;
    quiet_cycles[lane] = 0;
  endtask

  for (genvar i = 0; i < Lanes; i++) begin : g_host
    always @(negedge lane_clk[i])
      if (monitors_on)
        host_step(i);
  end

  // ==========================================================================
  // Credit monitor
  // ==========================================================================

  task automatic lane_down(int lane, longint edge_index);
    if (!reset_window[lane])
      fail($sformatf("lane %0d: lane_credit high for two cycles with no reset (link down)", lane));
    lane_state[lane]     = LaneDown;
    credits[lane]        = 0;
    training_sent[lane]  = 0;
    training_left[lane]  = 0;
    expect_low[lane]     = 0;
    for (int k = unacked[lane].size() - 1; k >= 0; k--)
      send_queue[lane].push_front(unacked[lane][k]);
    unacked[lane].delete();
    sending[lane] = null;
    training_plan[lane].delete();
    intake_stop(lane);
    crossbar.flush_lane(lane);
    crossbar.lane_hold(lane, Never);
    note($sformatf("lane %0d down, %0d bursts to resend", lane, send_queue[lane].size()));
  endtask

  task automatic lane_up(int lane, longint edge_index);
    if (!training_sent[lane])
      fail($sformatf("lane %0d: lane_credit fell with no training beat sent", lane));
    if (edge_index <= up_gate[lane])
      fail($sformatf("lane %0d: lane_credit fell at edge %0d, before a training beat sent after the reset",
                     lane, edge_index));
    lane_state[lane]    = LaneUp;
    intake_armed[lane]  = 1;
    intake_stop(lane);
    up_edge[lane]       = edge_index;
    data_since_up[lane] = 0;
    training_left[lane] = TrainingCredits;
    expect_low[lane]    = 0;
    pending_high[lane]  = 0;
  endtask

  task automatic credit(int lane, longint pulse_edge);
    wds_burst burst;
    bit       exact;
    if (training_left[lane] > 0) begin
      if (training_left[lane] == TrainingCredits) begin
        if (pulse_edge > up_edge[lane] + 4)
          fail($sformatf("lane %0d: first training credit at edge %0d, link up at %0d",
                         lane, pulse_edge, up_edge[lane]));
      end else if (pulse_edge != training_last[lane] + 2)
        fail($sformatf("lane %0d: training credits at edges %0d and %0d are not two cycles apart",
                       lane, training_last[lane], pulse_edge));
      training_last[lane] = pulse_edge;
      training_left[lane]--;
      credits[lane]++;
      last_pulse[lane] = pulse_edge;
      // Training credits due when a reset arrives are sent before link-down.
      if (training_left[lane] == 0 && lane_rst_n[lane] === 1'b1 && core_rst_n === 1'b1) begin
        reset_window[lane] = 0;
        crossbar.lane_hold(lane, pulse_edge + 40);
      end
      return;
    end
    if (unacked[lane].size() == 0) begin
      fail($sformatf("lane %0d: credit pulse at edge %0d with no burst outstanding", lane, pulse_edge));
      return;
    end
    burst = unacked[lane].pop_front();
    if (!burst.complete)
      fail($sformatf("lane %0d: credit at edge %0d for %s before all four beats were sent",
                     lane, pulse_edge, burst.name()));
    credits[lane]++;
    burst_credits[lane]++;
    if (credits[lane] > TrainingCredits)
      fail($sformatf("lane %0d: host holds %0d credits", lane, credits[lane]));
    if (pulse_edge < burst.first_edge + (burst.in_range() ? FirstCreditEarly : 6))
      fail($sformatf("lane %0d: credit of %s at edge %0d, only %0d cycles after beat 0",
                     lane, burst.name(), pulse_edge, pulse_edge - burst.first_edge));
    exact              = pulse_edge - last_pulse[lane] > 2 && !reset_window[lane];
    last_pulse[lane]   = pulse_edge;
    burst.credited     = 1;
    burst.credit_edge  = pulse_edge;
    if (!burst.in_range()) begin
      channel[lane].count(CounterBadChannel, pulse_edge);
      crossbar.lane_hold(lane, pulse_edge + 40);
      return;
    end
    if (core_in_reset)
      return;
    burst.granted     = 1;
    burst.grant_edge  = pulse_edge - GrantToCredit;
    burst.grant_exact = exact;

    // The request register and the grant register follow the last beat's
    // entry into the lane queue.
    if (exact && burst.tracked && intake_on[lane] && !intake_unsure[lane]
        && (burst.queued_edge == Never || burst.grant_edge < burst.queued_edge + 2))
      fail($sformatf("lane %0d: %s granted at edge %0d, before its last beat can be in the lane queue",
                     lane, burst.name(), burst.grant_edge));
    if (!exact)
      crossbar.lane_hold(lane, pulse_edge + 40);
    crossbar.granted(burst, burst.grant_edge);
    grant_edges[burst.channel].push_back(burst.grant_edge);
    channel[burst.channel].grant(burst.grant_edge, burst);
    channel[burst.channel].report(burst.grant_edge + GrantToReport, burst);
    burst_credited(burst, pulse_edge);
  endtask

  task automatic monitor_credits(longint n);
    for (int lane = 0; lane < Lanes; lane++) begin
      logic level;
      level = lane_credit[lane];
      if (level !== 1'b0 && level !== 1'b1)
        fail($sformatf("lane %0d: lane_credit is unknown", lane));
      if (lane_state[lane] == LaneDown) begin
        if (level == 1'b0)
          lane_up(lane, n);
        else if (lane_rst_n[lane] === 1'b1 && core_rst_n === 1'b1 && n > release_edge[lane] + UpBound)
          fail($sformatf("lane %0d: still down %0d cycles after its resets rose", lane, n - release_edge[lane]));
        continue;
      end
      if (pending_high[lane]) begin
        pending_high[lane] = 0;
        if (level == 1'b1)
          lane_down(lane, n);
        else begin
          credit(lane, n - 1);
          expect_low[lane] = 0;
        end
        continue;
      end
      if (level == 1'b1) begin
        if (expect_low[lane])
          fail($sformatf("lane %0d: lane_credit high in two adjacent cycles", lane));
        if (reset_window[lane])
          pending_high[lane] = 1;
        else begin
          credit(lane, n);
          expect_low[lane] = 1;
        end
      end else
        expect_low[lane] = 0;
    end
  endtask

  // ==========================================================================
  // Lane intake model
  // ==========================================================================

  // The core side of each up lane, from the elastic buffer through the
  // encode stage into the lane queue, run one core edge behind the design.
  // It gives the edge at which a training beat is read. The lane side sees
  // that read two to three lane cycles later, and until then discards a new
  // training beat, which then does not count in TRAIN_ERROR. The model
  // starts with the first burst after the lane comes up, when the lane queue
  // is empty, and stops when a reset pin falls.

  typedef enum int { TrainingDropped, TrainingKept, TrainingEither } training_fate_e;

  typedef struct {
    bit       training;
    int       record;
    wds_burst burst;
    int       beat;
    longint   visible;
  } intake_entry_t;

  bit            intake_armed   [Lanes];
  bit            intake_on      [Lanes];
  bit            intake_unsure  [Lanes];
  bit            capture_full   [Lanes];
  intake_entry_t capture_entry  [Lanes];
  intake_entry_t intake_buffer  [Lanes][$];
  bit            encode_full    [Lanes];
  intake_entry_t encode_entry   [Lanes];
  wds_burst      intake_queue   [Lanes][$];
  int            tail_beats     [Lanes];
  longint        training_read  [Lanes][$];
  int            training_kept  [Lanes];
  longint        stream_last_ps [Lanes];
  longint        judged_last_ps [Lanes];

  initial
    for (int i = 0; i < Lanes; i++) begin
      intake_armed[i]   = 0;
      intake_on[i]      = 0;
      intake_unsure[i]  = 0;
      capture_full[i]   = 0;
      encode_full[i]    = 0;
      tail_beats[i]     = 0;
      training_kept[i]  = -1;
      stream_last_ps[i] = 0;
      judged_last_ps[i] = 0;
    end

  function automatic void intake_clear(int lane);
    intake_buffer[lane].delete();
    intake_queue[lane].delete();
    training_read[lane].delete();
    encode_full[lane]   = 0;
    tail_beats[lane]    = 0;
    training_kept[lane] = -1;
    intake_unsure[lane] = 0;
  endfunction

  function automatic void intake_stop(int lane);
    intake_clear(lane);
    intake_on[lane]    = 0;
    capture_full[lane] = 0;
  endfunction

  function automatic longint edge_time_ps(longint edge_index);
    return core_low_ps + (edge_index - 1) * (core_high_ps + core_low_ps);
  endfunction

  // Fate of a judged training beat at the pins. The last training beat kept
  // before it belongs to the training stream, or is one whose read edge the
  // model knows once it is read.
  function automatic training_fate_e training_fate(int lane, longint arrival_ps);
    longint period_ps;
    longint read_edge;
    longint read_ps;
    period_ps = core_high_ps + core_low_ps;
    if (!intake_on[lane] || intake_unsure[lane])
      return TrainingEither;
    if (training_kept[lane] < 0)
      return arrival_ps >= stream_last_ps[lane] + StreamClear * period_ps ? TrainingKept : TrainingEither;
    read_edge = training_read[lane][training_kept[lane]];
    if (read_edge == Never)
      return TrainingDropped;
    read_ps = edge_time_ps(read_edge);
    if (arrival_ps < read_ps + 2 * period_ps)
      return TrainingDropped;
    if (arrival_ps >= read_ps + 3 * period_ps)
      return TrainingKept;
    return TrainingEither;
  endfunction

  // A beat taken by the capture registers at one lane edge is written into
  // the elastic buffer at the next, and the core side can read it at the
  // third core edge after that write.
  task automatic intake_lane_edge(int lane);
    real    now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if (capture_full[lane]) begin
      capture_entry[lane].visible = edges_by(now_ps) + 3;
      intake_buffer[lane].push_back(capture_entry[lane]);
      capture_full[lane] = 0;
    end

    case (pin_kind[lane])
      PinStream:
        stream_last_ps[lane] = now_ps;
      PinData: begin
        if (intake_armed[lane] && pin_beat[lane] == 0) begin
          intake_clear(lane);
          intake_armed[lane] = 0;
          intake_on[lane]    = 1;
        end
        if (intake_on[lane]) begin
          capture_entry[lane] = '{training: 0, record: -1, burst: pin_burst[lane], beat: pin_beat[lane],
                                  visible: Never};
          capture_full[lane]  = 1;
          if (pin_beat[lane] == 0)
            pin_burst[lane].tracked = 1;
        end
      end
      PinJudged: begin
        training_fate_e fate;
        fate = training_fate(lane, now_ps);
        judged_last_ps[lane] = now_ps;
        if (fate == TrainingKept) begin
          training_read[lane].push_back(Never);
          training_kept[lane] = training_read[lane].size() - 1;
          capture_entry[lane] = '{training: 1, record: training_kept[lane], burst: null, beat: 0, visible: Never};
          capture_full[lane]  = 1;
          channel[lane].count(CounterTrainError, edges_by(now_ps));
        end else if (fate == TrainingEither) begin
          intake_unsure[lane] = 1;
          channel[lane].count_possible(CounterTrainError, edges_by(now_ps));
        end
      end
      default: ;
    endcase
  endtask

  for (genvar i = 0; i < Lanes; i++) begin : g_intake
    always @(posedge lane_clk[i])
      if (monitors_on)
        intake_lane_edge(i);
  end

  // Core edge n of one lane. The lane queue takes beats while it holds fewer
  // than three whole bursts, and its head leaves at the credit edge when
  // granted, or in the cycle after it is whole when its channel is out of
  // range.
  function automatic void intake_step(int lane, longint n);
    int  whole;
    bit  accept;
    bit  ready;
    if (lane_rst_n[lane] !== 1'b1 || core_rst_n !== 1'b1) begin
      intake_armed[lane] = 0;
      intake_stop(lane);
    end
    if (!intake_on[lane])
      return;

    // A model that lost step starts again once the lane is empty
    if (intake_unsure[lane]) begin
      if (unacked[lane].size() == 0 && sending[lane] == null && training_plan[lane].size() == 0
          && quiet_cycles[lane] >= StreamClear) begin
        intake_clear(lane);
        capture_full[lane]   = 0;
        if (judged_last_ps[lane] > stream_last_ps[lane])
          stream_last_ps[lane] = judged_last_ps[lane];
      end
      return;
    end

    whole  = intake_queue[lane].size() - (intake_queue[lane].size() > 0 && tail_beats[lane] < 4 ? 1 : 0);
    accept = whole != 3;
    ready  = !encode_full[lane] || accept;

    // Head of the lane queue
    if (whole > 0) begin
      wds_burst head;
      head = intake_queue[lane][0];
      if (!head.in_range())
        void'(intake_queue[lane].pop_front());
      else if (head.credited) begin
        if (!head.grant_exact || head.credit_edge != n)
          intake_unsure[lane] = 1;
        void'(intake_queue[lane].pop_front());
      end
    end

    // Encode stage into the lane queue
    if (encode_full[lane] && accept) begin
      if (encode_entry[lane].beat == 0) begin
        intake_queue[lane].push_back(encode_entry[lane].burst);
        tail_beats[lane] = 1;
      end else
        tail_beats[lane]++;
      if (tail_beats[lane] == 4)
        encode_entry[lane].burst.queued_edge = n;
    end

    // Elastic buffer into the encode stage. A training beat is dropped there.
    if (ready) begin
      encode_full[lane] = 0;
      if (intake_buffer[lane].size() > 0 && intake_buffer[lane][0].visible <= n) begin
        intake_entry_t entry;
        entry = intake_buffer[lane].pop_front();
        if (entry.training)
          training_read[lane][entry.record] = n;
        else begin
          encode_entry[lane] = entry;
          encode_full[lane]  = 1;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Command port and pass-through driver
  // ==========================================================================

  logic [256:0] rdret_history [4];

  initial begin
    cmd_valid     = '0;
    cmd_tag       = '0;
    cmd_pc        = '0;
    cmd_sid       = '0;
    rdret_in      = '0;
    rdret_from    = Never;
    commands_sent = 0;
  end

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  // Inputs change on the falling edge of cycle n and are taken at edge n + 1.
  task automatic drive_core(longint n);
    logic [256:0] word;
    logic [7:0]   valid_next;
    logic [47:0]  tag_next;
    logic [7:0]   pc_next;
    logic [15:0]  sid_next;
    valid_next = '0;
    tag_next   = {$urandom(), $urandom()};
    pc_next    = 8'($urandom());
    sid_next   = 16'($urandom());
    for (int j = 0; j < Channels; j++) begin
      if (planned[j].size() > 0 && planned[j][0].edge_index < n + 1)
        fail($sformatf("channel %0d: planned command for edge %0d was not driven",
                       j, planned[j][0].edge_index));
      if (planned[j].size() > 0 && planned[j][0].edge_index == n + 1) begin
        planned_t entry;
        entry                = planned[j].pop_front();
        valid_next[j]        = 1'b1;
        tag_next[6 * j +: 6] = entry.key[5:0];
        pc_next[j]           = entry.key[6];
        sid_next[2 * j +: 2] = entry.key[8:7];
        commands_sent++;
        if (entry.modelled) begin
          wds_command issued;
          issued = channel[j].command(entry.edge_index, entry.key);
          issued.expect_miss = entry.expect_miss;
        end
      end
    end
    word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
            $urandom(), $urandom(), $urandom()};
    cmd_valid = valid_next;
    cmd_tag   = tag_next;
    cmd_pc    = pc_next;
    cmd_sid   = sid_next;
    rdret_in  = word;
    rdret_history[n % 4] = word;
  endtask



  // ==========================================================================
  // Checks in the middle of each core cycle
  // ==========================================================================

  logic [63:0] held_data     [Ports];
  logic [7:0]  held_check    [Ports];
  bit          held_known    [Ports];
  longint      port_bursts   [Ports];

  initial
    for (int k = 0; k < Ports; k++) begin
      held_known[k]  = 0;
      port_bursts[k] = 0;
    end

  task automatic check_ports(longint n);
    for (int k = 0; k < Ports; k++) begin
      logic [63:0] data;
      logic [7:0]  check;
      bit          last;
      bit          valid;
      valid = channel[k / 2].expected(k % 2, n, data, check, last);
      if (n < wp_check_from) begin
        held_known[k] = 0;
        continue;
      end
      if (wp_valid[k] !== valid)
        fail($sformatf("write port %0d: wp_valid is %b, expected %b", k, wp_valid[k], valid));
      if (valid) begin
        if (wp_data[64 * k +: 64] !== data)
          fail($sformatf("write port %0d: wp_data %h, expected %h", k, wp_data[64 * k +: 64], data));
        if (wp_check[8 * k +: 8] !== check)
          fail($sformatf("write port %0d: wp_check %h, expected %h for data %h",
                         k, wp_check[8 * k +: 8], check, data));
        held_data[k]  = data;
        held_check[k] = check;
        held_known[k] = 1;
        if (last) begin
          completions[k / 2].push_back(n);
          port_bursts[k]++;
        end
      end else if (held_known[k]) begin
        if (wp_data[64 * k +: 64] !== held_data[k] || wp_check[8 * k +: 8] !== held_check[k])
          fail($sformatf("write port %0d: wp_data or wp_check changed while wp_valid is low", k));
      end else if (!$isunknown(wp_data[64 * k +: 64]) && !$isunknown(wp_check[8 * k +: 8])) begin
        held_data[k]  = wp_data[64 * k +: 64];
        held_check[k] = wp_check[8 * k +: 8];
        held_known[k] = 1;
      end
    end
  endtask

  // At every core edge after which wp_valid is low, wp_data and wp_check keep
  // the value they had before it. This holds in and around a core reset,
  // where the model's view of the ports is paused. Bits that are still
  // unknown before a port's first load are not compared.
  logic [71:0] port_before [Ports];
  bit          port_sampled;

  initial
    port_sampled = 0;

  task automatic check_port_hold(longint n);
    for (int k = 0; k < Ports; k++) begin
      logic [71:0] value;
      value = {wp_check[8 * k +: 8], wp_data[64 * k +: 64]};
      if (port_sampled && wp_valid[k] === 1'b0 && value !== port_before[k])
        for (int b = 0; b < 72; b++)
          if (!$isunknown(port_before[k][b]) && value[b] !== port_before[k][b])
            fail($sformatf("write port %0d: wp_data or wp_check loaded at edge %0d with wp_valid low (%h, was %h)",
                           k, n, value, port_before[k]));
      port_before[k] = value;
    end
    port_sampled = 1;
  endtask

  always @(negedge core_clk) begin
    longint n;
    n = edge_count;
    if (monitors_on) begin
      monitor_credits(n);
      for (int i = 0; i < Lanes; i++)
        intake_step(i, n);
      for (int j = 0; j < Channels; j++) begin
        channel[j].step(n);
        if (channel[j].failure != "")
          fail(channel[j].failure);
        if (channel[j].ambiguity != "")
          fail({"bench made a case the specification leaves open: ", channel[j].ambiguity});
      end
      check_ports(n);
      check_port_hold(n);
      if (n >= CheckDelay) begin
        string problem;
        problem = crossbar.check(n - CheckDelay, channel);
        if (problem != "")
          fail(problem);
      end
    end
    if (n >= rdret_from && rdret_out !== rdret_history[(n - 2) % 4])
      fail($sformatf("rdret_out %h, expected %h", rdret_out, rdret_history[(n - 2) % 4]));
    drive_core(n);
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  typedef struct {
    logic [7:0] bytes [4];
    longint     start;
  } ring_frame_t;

  ring_frame_t ring_frames [$];
  ring_frame_t ring_partial;
  int          ring_count;
  longint      ring_edges;
  bit          ring_watch;
  logic [15:0] scratch_value;

  initial begin
    ring_in_data   = '0;
    ring_in_valid  = 0;
    ring_count     = 0;
    ring_edges     = 0;
    ring_watch     = 0;
    scratch_value  = '0;
  end

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_count == 0)
          ring_partial.start = ring_edges;
        ring_partial.bytes[ring_count] = ring_out_data;
        ring_count++;
        if (ring_count == 4) begin
          ring_frames.push_back(ring_partial);
          ring_count = 0;
        end
      end else if (ring_out_valid === 1'b0) begin
        if (ring_count != 0)
          fail($sformatf("ring_out frame ended after %0d bytes", ring_count));
      end else
        fail("ring_out_valid is unknown");
    end else
      ring_count = 0;
  end

  task automatic ring_send(logic [7:0] first, logic [7:0] address, logic [15:0] data, output longint start);
    logic [7:0] frame [4];
    frame = '{first, address, data[7:0], data[15:8]};
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      if (k == 0)
        start = ring_edges;
      ring_in_valid = 1'b1;
      ring_in_data  = frame[k];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom());
  endtask

  task automatic ring_wait(output bit seen, output ring_frame_t frame, input int timeout);
    seen = 0;
    for (int t = 0; t < timeout && ring_frames.size() == 0; t++)
      @(negedge ring_clk);
    if (ring_frames.size() > 0) begin
      frame = ring_frames.pop_front();
      seen  = 1;
    end
  endtask

  // One request with hop count 0 to 8 and its response.
  task automatic ring_access(int node, bit write, logic [7:0] address, logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] read_data,
                             output longint sent_edge, output bit seen);
    ring_frame_t frame;
    longint      start;
    sent_edge = edge_count;
    ring_send({2'b00, write ? 2'b01 : 2'b10, 4'(node)}, address, data, start);
    ring_wait(seen, frame, RingTimeout);
    status    = 2'b11;
    read_data = '0;
    if (!seen)
      return;
    if (frame.bytes[0][3:0] != 4'h0 || frame.bytes[0][5:4] != 2'b11)
      fail($sformatf("ring node %0d: response byte 0 is %h", node, frame.bytes[0]));
    if (frame.bytes[1] != address)
      fail($sformatf("ring node %0d: response address %h, expected %h", node, frame.bytes[1], address));
    if (frame.start + 3 > start + 3 + RingResponse)
      fail($sformatf("ring node %0d: response's last byte %0d ring cycles after the request's last byte",
                     node, frame.start - start));
    status    = frame.bytes[0][7:6];
    read_data = {frame.bytes[3], frame.bytes[2]};

    // Every response carries the request's data except a read that is done
    if ((write || status != 2'b00) && read_data != data)
      fail($sformatf("ring node %0d: response data %h, the request carried %h", node, read_data, data));
  endtask

  function automatic counter_e counter_at(logic [7:0] address);
    case (address)
      RegMiss:       return CounterMiss;
      RegOverlap:    return CounterOverlap;
      RegTagError:   return CounterTagError;
      RegReplaced:   return CounterReplaced;
      RegStale:      return CounterStale;
      RegBadChannel: return CounterBadChannel;
      default:       return CounterTrainError;
    endcase
  endfunction

  // Expected register range over the access, or 0 if no register is there
  function automatic bit register_range(int node, logic [7:0] address, longint low_edge, longint high_edge,
                                        output int low, output int high);
    low  = 0;
    high = 0;
    if (node < Channels) begin
      if (address <= 8'h03) begin
        low  = channel[node].latency[address];
        high = low;
      end else if (address <= 8'h0A) begin
        counter_e kind;
        kind = counter_at(address);
        low  = channel[node].counter_value(kind, low_edge);
        high = channel[node].counter_value(kind, high_edge) + channel[node].possible_value(kind, high_edge);
        if (kind == CounterStale)
          high = high + channel[node].stale_pending(high_edge);
        if (high > CounterMax)
          high = CounterMax;
      end else if (address == RegLaneStatus) begin
        low  = lane_state[node] == LaneUp;
        high = low;
      end else if (address == RegDepth) begin
        low  = Entries;
        high = Entries;
      end else
        return 0;
      return 1;
    end
    case (address)
      RegId:      begin low = BlockId; high = BlockId; end
      RegScratch: begin low = scratch_value; high = scratch_value; end
      RegGrants:  begin
        low  = crossbar.grants_value(low_edge);
        high = crossbar.grants_value(high_edge);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  task automatic ring_read(int node, logic [7:0] address);
    logic [1:0]  status;
    logic [15:0] value;
    longint      sent_edge;
    bit          seen;
    bit          present;
    int          low;
    int          high;
    ring_access(node, 0, address, 16'($urandom()), status, value, sent_edge, seen);
    if (!seen)
      fail($sformatf("ring node %0d: no response to the read of %h", node, address));
    present = register_range(node, address, sent_edge - 40, edge_count, low, high);
    if (!present) begin
      if (status != 2'b10)
        fail($sformatf("ring node %0d: read of absent register %h gave status %b", node, address, status));
      return;
    end
    if (status != 2'b00)
      fail($sformatf("ring node %0d: read of %h gave status %b", node, address, status));
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("ring node %0d: register %h reads %0d, expected %0d to %0d", node, address, value, low, high));
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [15:0] data);
    logic [1:0]  status;
    logic [15:0] value;
    longint      sent_edge;
    bit          seen;
    int          low;
    int          high;
    bit          present;
    bit          latency;
    latency = node < Channels && address <= 8'h03;
    if (latency) begin
      int waited;
      waited = 0;
      latency_hold[node][address] = 1;
      while (!stack_quiet(node, address)) begin
        @(negedge core_clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("stack %0d of channel %0d did not go quiet", address, node));
      end
    end
    ring_access(node, 1, address, data, status, value, sent_edge, seen);
    if (!seen)
      fail($sformatf("ring node %0d: no response to the write of %h", node, address));
    present = register_range(node, address, sent_edge, edge_count, low, high);
    if (!present) begin
      if (status != 2'b10)
        fail($sformatf("ring node %0d: write of absent register %h gave status %b", node, address, status));
      return;
    end
    if (status != 2'b00)
      fail($sformatf("ring node %0d: write of %h gave status %b", node, address, status));
    if (node < Channels && address <= 8'h03) begin
      int stored;
      stored = data[4:0] < LatencyFloor ? LatencyFloor : int'(data[4:0]);
      channel[node].latency[address] = stored;
      latency_hold[node][address] = 0;
    end else begin
      if (node < Channels && address >= 8'h04 && address <= 8'h0A)
        channel[node].clear_counter(counter_at(address), edge_count);
      else if (node == Channels && address == RegScratch)
        scratch_value = data;
      else if (node == Channels && address == RegGrants)
        crossbar.clear_grants(edge_count);
    end
  endtask

  // A request with hop count 9 or more passes every node and leaves with 9
  // less. Bytes of kind 00 and responses pass unchanged.
  task automatic ring_pass(int hop, logic [1:0] kind);
    ring_frame_t frame;
    longint      start;
    bit          seen;
    logic [7:0]  first;
    logic [7:0]  expected;
    logic [7:0]  address;
    logic [15:0] data;
    first    = {2'($urandom()), kind, 4'(hop)};
    expected = first;
    if (kind == 2'b01 || kind == 2'b10)
      expected[3:0] = 4'(hop - 9);
    address = 8'($urandom());
    data    = 16'($urandom());
    ring_send(first, address, data, start);
    ring_wait(seen, frame, RingTimeout);
    if (!seen)
      fail($sformatf("ring: frame %h did not come out", first));
    if (frame.bytes[0] != expected || frame.bytes[1] != address || {frame.bytes[3], frame.bytes[2]} != data)
      fail($sformatf("ring: frame %h %h %h came out as %h %h %h %h", first, address, data,
                     frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.bytes[3]));
    if (frame.start != start + 9)
      fail($sformatf("ring: frame took %0d ring cycles through nine nodes", frame.start - start));
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic lane_negedge(int lane);
    do
      @(lane_clk);
    while (lane_clk[lane] !== 1'b0);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit lanes_up();
    for (int i = 0; i < Lanes; i++)
      if (lane_state[i] != LaneUp || training_left[i] != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes_up(int limit);
    int waited;
    waited = 0;
    while (!lanes_up()) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail("lanes did not come up after training");
    end
  endtask

  function automatic bit traffic_done();
    for (int i = 0; i < Lanes; i++)
      if (send_queue[i].size() > 0 || unacked[i].size() > 0 || sending[i] != null
          || (traffic_kind[i] != TrafficOff && traffic_left[i] != 0))
        return 0;
    for (int j = 0; j < Channels; j++)
      if (planned[j].size() > 0 || channel[j].arrivals.size() > 0 || channel[j].waiting.size() > 0)
        return 0;
    return 1;
  endfunction

  // Waits for every burst to be credited and every command to be released.
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail("traffic did not drain");
    end
    cycles(40);
  endtask

  task automatic stop_traffic();
    for (int i = 0; i < Lanes; i++)
      traffic_left[i] = 0;
  endtask

  task automatic start_fixed(int lane, int destination, int count, int sid);
    traffic_kind[lane] = TrafficFixed;
    traffic_dest[lane] = destination;
    traffic_left[lane] = count;
    traffic_sid[lane]  = sid;
  endtask

  task automatic set_lag(int lag_low, int lag_high);
    for (int j = 0; j < Channels; j++) begin
      lag_min[j] = lag_low;
      lag_max[j] = lag_high;
    end
  endtask

  function automatic int count_between(longint values [$], longint low, longint high);
    int total;
    total = 0;
    foreach (values[i])
      if (values[i] >= low && values[i] < high)
        total++;
    return total;
  endfunction

  function automatic int completed_between(longint low, longint high);
    int total;
    total = 0;
    for (int j = 0; j < Channels; j++)
      total += count_between(completions[j], low, high);
    return total;
  endfunction

  task automatic power_up();
    core_rst_n = 0;
    lane_rst_n = '0;
    ring_rst_n = 0;
    scan_mode  = 0;
    scan_en    = 0;
    scan_in    = '0;
    repeat (2) @(posedge ring_clk);
    monitors_on = 1;
    repeat (16) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge core_clk);
    lane_rst_n    = '1;
    for (int i = 0; i < Lanes; i++)
      release_edge[i] = edge_count;
    core_rst_n    = 1;
    core_in_reset = 0;
    rdret_from    = edge_count + 3;
    wp_check_from = edge_count;
    ring_watch    = 1;
    wait_lanes_up(400);

    // A ring byte is taken from the fifth ring edge after the release
    repeat (5) @(posedge ring_clk);
  endtask

  task automatic read_counters(int node);
    for (int address = RegMiss; address <= RegTrainError; address++)
      ring_read(node, 8'(address));
  endtask

  task automatic finish_run(string figure_note);
    $display("FIGURE cycles %0d", edge_count);
    for (int i = 0; i < Lanes; i++)
      if (resent[i] > 0)
        note($sformatf("lane %0d resent %0d bursts", i, resent[i]));
    note($sformatf("%0d commands, %0d bursts made%s", commands_sent, burst_serial, figure_note));
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Throughput runs
  // ==========================================================================

  // Lane i sends to channel (i + shift) mod 8, alternating pseudo-channels.
  task automatic start_permutation(int shift, int count);
    for (int i = 0; i < Lanes; i++)
      start_fixed(i, (i + shift) % Channels, count, 0);
  endtask

  task automatic measure_rate(int window, output real rate);
    longint window_start;
    int     done;
    window_start = edge_count;
    cycles(window);
    done = completed_between(window_start, window_start + window);
    rate = 1000.0 * done / window;
  endtask

  task automatic test_workload();
    real rate;
    set_lag(96, 96);
    start_permutation(3, -1);
    cycles(400);
    measure_rate(FullRateWindow, rate);
    $display("FIGURE write_bursts_per_kcycle %0d", int'(rate));
    stop_traffic();
    drain(3000);
    for (int node = 0; node < Channels; node++)
      ring_read(node, RegMiss);
    ring_read(Channels, RegGrants);
    finish_run("");
  endtask

  // Full rate at the longest lag that the slots allow. The grant register
  // samples an offer in the cycle after it appears, and one pseudo-channel
  // always reads first at T+2, so a slot comes back L + WL + 15 cycles after
  // its grant.
  task automatic test_entries();
    real rate;
    for (int node = 0; node < 4; node++)
      ring_write(node, RegWl0, 16'd2);
    for (int j = 0; j < Channels; j++) begin
      lag_min[j] = 128 - 15 - channel[j].latency[0];
      lag_max[j] = lag_min[j];
    end
    start_permutation(0, -1);
    cycles(500);
    measure_rate(FullRateWindow, rate);
    $display("FIGURE write_bursts_per_kcycle_bound %0d", int'(rate));
    if (rate < 1990.0)
      fail($sformatf("%0.1f bursts per 1000 cycles at the staging bound, expected full rate", rate));
    stop_traffic();
    drain(3000);
    for (int node = 0; node < Channels; node++)
      ring_read(node, RegMiss);
    finish_run("");
  endtask

  task automatic test_lag128();
    real rate;
    real bound;
    set_lag(128, 128);
    start_permutation(5, -1);
    cycles(700);
    measure_rate(FullRateWindow, rate);
    $display("FIGURE write_bursts_per_kcycle_lag128 %0d", int'(rate));
    bound = 2000.0 * 128.0 / (128 + LatencyReset + 14);
    if (rate < 0.98 * bound || rate > 2000.0 * 128.0 / (128 + LatencyReset + 12))
      fail($sformatf("%0.1f bursts per 1000 cycles at lag 128, the slot bound gives %0.1f", rate, bound));
    stop_traffic();
    drain(4000);
    for (int node = 0; node < Channels; node++)
      ring_read(node, RegMiss);
    finish_run("");
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    for (int node = 0; node < Channels; node += 3)
      for (int stack = 0; stack < 4; stack++)
        ring_write(node, 8'(RegWl0 + stack), 16'($urandom_range(0, 24)));
    sid_random    = 1;
    stale_percent = 3;
    bad_percent   = 1;
    train_percent = 1;
    set_lag(3, 70);
    for (int i = 0; i < Lanes; i++) begin
      traffic_kind[i] = TrafficRandom;
      traffic_left[i] = 90;
    end
    for (int round = 0; round < 12; round++) begin
      cycles(200);
      for (int j = 0; j < Channels; j++) begin
        bit [8:0] key;
        key = {2'($urandom_range(0, 3)), 1'($urandom_range(0, 1)), 6'($urandom_range(0, 63))};
        if (key_free(j, key) && slot_for_command(j, key, edge_count + 4)) begin
          plan_at(j, key, edge_count + 4, 1, 1, -1);
          key_busy[j][key] = edge_count + 64;
        end
      end
    end
    bad_percent   = 0;
    train_percent = 0;
    drain(6000);
    cycles(StaleMax + 20);
    for (int node = 0; node < Channels; node += 2)
      read_counters(node);
    ring_read(Channels, RegGrants);
    finish_run("");
  endtask

  // ==========================================================================
  // Requests that meet
  // ==========================================================================

  // Sends one burst on an idle lane and returns once beat 0 is on the pins.
  task automatic send_single(int lane, int destination, bit pc, bit [1:0] sid, int tag,
                             bit with_command, output wds_burst burst);
    burst = make_burst(lane, destination, pc, sid, tag);
    burst.with_command = with_command;
    send_queue[lane].push_back(burst);
    while (burst.first_edge == Never)
      cycles(1);
  endtask

  task automatic wait_credit(wds_burst burst, int limit);
    int waited;
    waited = 0;
    while (!burst.credited) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("no credit for %s", burst.name()));
    end
  endtask

  // Core edges from beat 0 to the credit of an uncontended burst, 14 or 15
  task automatic calibrate(int lane, int destination, output int latency);
    wds_burst burst;
    auto_commands = 0;
    send_single(lane, destination, 0, 0, find_tag(destination, 0, 0), 0, burst);
    wait_credit(burst, 100);
    latency = int'(burst.credit_edge - burst.first_edge);
    if (latency != FirstCreditEarly && latency != FirstCreditLate)
      fail($sformatf("lane %0d: uncontended credit at the %0dth core edge after beat 0, expected the 14th or 15th",
                     lane, latency));
    plan_at(destination, burst.key(), edge_count + 4, 1, 0, burst.id);
    cycles(40);
    auto_commands = 1;
  endtask

  // Command edges around the credit: the model decides take, wait or miss.
  task automatic lag_sweep(int lane, int latency);
    int       credit_latency;
    wds_burst burst;
    calibrate(lane, lane, credit_latency);
    ring_write(lane, RegWl0, 16'(latency));
    for (int lag = -3; lag <= 2; lag++) begin
      longint predicted;
      int     tag;
      auto_commands = 0;
      tag = find_tag(lane, lag & 1, 0);
      send_single(lane, lane, lag & 1, 0, tag, 1, burst);
      predicted = burst.first_edge + credit_latency;
      plan_at(lane, burst.key(), predicted + lag, 1, 0, burst.id);
      wait_credit(burst, 100);
      cycles(30);
      note($sformatf("WL %0d, command %0d cycles after the credit: %s", latency,
                     predicted + lag - burst.credit_edge,
                     channel[lane].key_live(burst.key()) ? "miss" : "taken"));
      // A burst that missed its command stays live for the next one.
      if (channel[lane].key_live(burst.key()))
        void'(plan_command(lane, burst.key(), edge_count + 2, burst.id));
      cycles(40);
      auto_commands = 1;
    end
  endtask

  // A command in the lookup cycle of a newer report takes the live burst, and
  // the newer one stays live. Three command edges around the predicted one
  // cover both credit latencies.
  task automatic same_cycle_with_live(int lane, int credit_latency);
    for (int offset = -1; offset <= 1; offset++) begin
      wds_burst older;
      wds_burst newer;
      int       tag;
      auto_commands = 0;
      tag = find_tag(lane, 0, 0);
      send_single(lane, lane, 0, 0, tag, 0, older);
      wait_credit(older, 100);
      cycles(10);
      send_single(lane, lane, 0, 0, tag, 1, newer);
      plan_at(lane, newer.key(), newer.first_edge + credit_latency + 1 + offset, 1, 0, newer.id);
      wait_credit(newer, 100);
      cycles(30);
      note($sformatf("live burst, command %0d cycles after the newer credit",
                     newer.first_edge + credit_latency + 1 + offset - newer.credit_edge));
      if (channel[lane].key_live(newer.key()))
        void'(plan_command(lane, newer.key(), edge_count + 2, newer.id));
      cycles(40);
      auto_commands = 1;
    end
  endtask

  // Eight lanes to one channel, commands at a set lag from the predicted credits
  task automatic eight_to_one(int destination, int lag, int rounds);
    for (int round = 0; round < rounds; round++) begin
      wds_burst bursts [Lanes];
      longint   first_credit;
      int       first_lane;
      auto_commands = 0;
      for (int i = 0; i < Lanes; i++) begin
        bursts[i] = make_burst(i, destination, i & 1, 0, find_tag(destination, i & 1, 0));
        send_queue[i].push_back(bursts[i]);
      end
      first_lane = -1;
      while (first_lane < 0) begin
        @(negedge core_clk);
        #0.1;
        for (int i = 0; i < Lanes; i++)
          if (bursts[i].credited && first_lane < 0)
            first_lane = i;
      end
      first_credit = bursts[first_lane].credit_edge;

      // Bursts whose command edge has passed are left live for the clean-up below.
      for (int step = 0; step < Lanes; step++) begin
        int     lane;
        longint intended;
        lane     = (first_lane + step) % Lanes;
        intended = first_credit + 4 * step + lag;
        if (intended >= edge_count + 2)
          if (plan_command(destination, bursts[lane].key(), intended, bursts[lane].id) != intended)
            note($sformatf("command for lane %0d moved from edge %0d", lane, intended));
      end
      for (int i = 0; i < Lanes; i++)
        wait_credit(bursts[i], 200);
      cycles(40);
      for (int i = 0; i < Lanes; i++)
        if (channel[destination].key_live(bursts[i].key()))
          void'(plan_command(destination, bursts[i].key(), edge_count + 2 + 4 * i, bursts[i].id));
      cycles(60);
      auto_commands = 1;
    end
  endtask

  // The host reuses a key as soon as the credit of its previous burst is
  // back, once from another lane. Each command is sampled in the cycle after
  // its own burst's credit pulse ends and must get that burst.
  task automatic key_reuse(int destination, int lane, int other_lane, bit [1:0] sid);
    wds_burst chain [$];
    int       tag;
    auto_commands = 1;
    lag_min[destination] = 2;
    lag_max[destination] = 2;
    tag = find_tag(destination, 0, sid);
    for (int k = 0; k < 4; k++) begin
      wds_burst burst;
      int       sender;
      sender = k == 2 ? other_lane : lane;
      burst  = make_burst(sender, destination, 0, sid, tag);
      if (k > 0)
        burst.after = chain[k - 1];
      send_queue[sender].push_back(burst);
      chain.push_back(burst);
    end
    foreach (chain[k])
      wait_credit(chain[k], 200);
    for (int k = 1; k < chain.size(); k++)
      note($sformatf("key %0h reused %0d cycles after the credit of the previous burst",
                     chain[k].key(), chain[k].first_edge - chain[k - 1].credit_edge));
    cycles(40);
    lag_min[destination] = 8;
    lag_max[destination] = 8;
  endtask

  // A command of stack 3 (WL 31) sampled before its burst is sent waits with
  // its deadline well ahead, while a burst of another key is reported. The
  // report of its key goes to it and not to the table, so a second command
  // for the key misses.
  task automatic report_to_waiting(int destination);
    for (int round = 0; round < 3; round++) begin
      wds_burst burst;
      wds_burst bystander;
      bit       pc;
      int       tag;
      longint   command_edge;
      pc  = round & 1;
      tag = find_tag(destination, pc, 3);
      command_edge = plan_command(destination, {2'd3, pc, 6'(tag)}, edge_count + 2, -1);
      send_single(destination, destination, !pc, 3, find_tag(destination, !pc, 3), 0, bystander);
      cycles(2 * round);
      send_single(destination, destination, pc, 3, tag, 0, burst);
      wait_credit(burst, 100);
      note($sformatf("command at edge %0d, its report at edge %0d, deadline at edge %0d", command_edge,
                     burst.grant_edge + GrantToReport, command_edge + channel[destination].latency[3] - 2));
      cycles(30);
      command_without_data(destination, burst.key());
      cycles(30);
    end
  endtask

  // Ten commands of stack 3 (WL 31) on one channel, four cycles apart on
  // alternating ports, all wait while their bursts are sent. The reports close
  // in on each deadline, so every schedule entry of both ports holds a waiting
  // command, and the last report comes one cycle late. A command of no burst
  // that overlaps the eighth is dropped while four entries of its port are
  // held. Rounds start 264 cycles apart, which turns bit 3 of every due time
  // over, and the second pair of rounds starts on the other port.
  task automatic schedule_fill(int destination, longint start);
    int offsets [10];
    offsets = '{-9, -8, -7, -6, -5, -4, -3, -2, -1, 1};
    for (int round = 0; round < 4; round++) begin
      wds_burst bursts [10];
      longint   base;
      base = start + 264 * round;
      if (edge_count + 4 > base)
        fail($sformatf("bench: channel %0d reached round %0d of the schedule fill late", destination, round));
      while (edge_count + 4 < base)
        cycles(1);
      for (int k = 0; k < 10; k++) begin
        bit       pc;
        int       tag;
        longint   command_edge;
        pc           = (k & 1) ^ (round >= 2);
        tag          = find_tag(destination, pc, 3);
        command_edge = base + 4 * k;
        if (tag < 0 || !slot_for_command(destination, {2'd3, pc, 6'(tag)}, command_edge))
          fail($sformatf("bench: channel %0d has no room for the schedule fill", destination));
        plan_at(destination, {2'd3, pc, 6'(tag)}, command_edge, 1, 0, -1);

        // The report register loads about 16 cycles after beat 0.
        bursts[k] = make_burst(destination, destination, pc, 3, tag);
        bursts[k].with_command = 0;
        bursts[k].not_before   = command_edge + channel[destination].latency[3] - 2 + offsets[k] - 16;
        send_queue[destination].push_back(bursts[k]);
      end
      begin
        bit pc;
        pc = round >= 2 ? 1'b0 : 1'b1;
        plan_at(destination, {2'd3, pc, 6'(find_tag(destination, pc, 3))}, base + 4 * 7 + 2, 1, 1, -1);
      end
      foreach (bursts[k])
        wait_credit(bursts[k], 300);
      cycles(40);
      foreach (bursts[k])
        if (channel[destination].key_live(bursts[k].key()))
          void'(plan_command(destination, bursts[k].key(), edge_count + 2 + 8 * k, bursts[k].id));
    end
    cycles(60);
  endtask

  // Long waits on every channel at once, each fed by its own lane
  task automatic long_waits();
    int finished;
    auto_commands = 0;
    for (int node = 0; node < Channels; node++)
      ring_write(node, 8'(RegWl0 + 3), 16'd31);
    finished = 0;
    for (int j = 0; j < Channels; j++)
      fork
        automatic int destination = j;
        begin
          report_to_waiting(destination);
          schedule_fill(destination, edge_count + 20);
          finished++;
        end
      join_none
    while (finished < Channels)
      cycles(1);
  endtask

  task automatic test_collide();
    int credit_latency;
    lag_sweep(0, 2);
    lag_sweep(1, 3);
    calibrate(0, 0, credit_latency);
    same_cycle_with_live(0, credit_latency);
    ring_write(5, RegWl0, 16'd2);
    eight_to_one(5, 1, 2);
    eight_to_one(5, 2, 1);
    ring_write(5, RegWl0, 16'd8);
    eight_to_one(5, 3 - LatencyReset, 1);
    ring_write(2, RegWl0, 16'd2);
    key_reuse(2, 2, 3, 0);
    key_reuse(2, 3, 2, 1);
    long_waits();
    drain(2000);
    for (int node = 0; node < 2; node++)
      read_counters(node);
    read_counters(2);
    read_counters(5);
    finish_run("");
  endtask

  // ==========================================================================
  // Error cases
  // ==========================================================================

  // A command for a key with no burst, at the first free edge
  task automatic command_without_data(int channel_index, bit [8:0] key);
    for (longint edge_index = edge_count + 3; edge_index < edge_count + 200; edge_index++)
      if (slot_for_command(channel_index, key, edge_index)) begin
        plan_at(channel_index, key, edge_index, 1, 1, -1);
        return;
      end
    fail("bench: no command edge for a command without data");
  endtask

  // Each error case on one channel and its own lane
  task automatic errors_on(int node);
    wds_burst first;
    wds_burst second;
    int       tag;

    // Miss, then a late burst of the key waits live for the next command
    tag = find_tag(node, 0, 0);
    command_without_data(node, {2'd0, 1'b0, 6'(tag)});
    cycles(40);
    send_single(node, node, 0, 0, tag, 0, first);
    wait_credit(first, 100);
    cycles(10);
    void'(plan_command(node, first.key(), edge_count + 2, first.id));
    cycles(40);

    // Replacement
    tag = find_tag(node, 1, 1);
    send_single(node, node, 1, 1, tag, 0, first);
    wait_credit(first, 100);
    cycles(8);
    send_single(node, node, 1, 1, tag, 0, second);
    wait_credit(second, 100);
    cycles(8);
    void'(plan_command(node, second.key(), edge_count + 2, second.id));
    cycles(40);

    // Overlap on one port: the second command is dropped and its burst stays live
    send_single(node, node, 0, 0, find_tag(node, 0, 0), 0, first);
    send_single(node, node, 0, 0, find_tag(node, 0, 0), 0, second);
    wait_credit(second, 100);
    cycles(4);
    plan_at(node, first.key(), edge_count + 3, 1, 0, first.id);
    plan_at(node, second.key(), edge_count + 6, 1, 0, second.id);
    cycles(40);
    if (!channel[node].key_live(second.key()))
      fail("bench: the overlapping command should have been dropped");
    void'(plan_command(node, second.key(), edge_count + 2, second.id));
    cycles(40);

    // Channels out of range, then a training beat after those data beats
    send_single(node, 8 + node, 0, 0, 0, 0, first);
    send_single(node, 15 - node, 1, 2, 5, 0, second);
    wait_credit(second, 100);
    inject_training[node] = 1;
    cycles(20);

    // Stale retirement, then a command for the retired key misses
    send_single(node, node, 1, 3, find_tag(node, 1, 3), 0, first);
    wait_credit(first, 100);
    cycles(StaleMax + 16);
    if (channel[node].key_live(first.key()))
      fail("bench: the stale burst should be retired");
    command_without_data(node, first.key());
    cycles(40);
  endtask

  // Every channel takes its 32 slots at once, and each command is sampled
  // 250 cycles after its burst's report, just before the burst may retire.
  task automatic table_fill();
    auto_commands = 1;
    set_lag(252, 252);
    for (int i = 0; i < Lanes; i++)
      start_fixed(i, i, Slots, 1);
    drain(3000);
    set_lag(8, 8);
  endtask

  task automatic test_errors();
    longint window_start;
    int     granted;
    int     finished;

    // All channels at once, each on its own lane
    auto_commands = 0;
    finished      = 0;
    for (int j = 0; j < Channels; j++)
      fork
        automatic int node = j;
        begin
          errors_on(node);
          finished++;
        end
      join_none
    while (finished < Channels)
      cycles(1);

    // Misses leave no slot behind: channel 1 keeps full rate at the staging bound
    for (int k = 0; k < 6; k++) begin
      command_without_data(1, {2'd0, 1'(k & 1), 6'(40 + k)});
      cycles(4);
    end
    auto_commands = 1;
    lag_min[1] = 128 - 15 - LatencyReset;
    lag_max[1] = lag_min[1];
    start_fixed(1, 1, 150, 0);
    cycles(300);
    window_start = edge_count;
    cycles(240);
    granted = count_between(grant_edges[1], window_start, window_start + 240);
    if (granted < 59)
      fail($sformatf("channel 1 granted %0d bursts in 240 cycles after misses, expected 60", granted));
    drain(2000);
    table_fill();
    for (int node = 0; node < Channels; node++)
      read_counters(node);
    finish_run("");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Ring reads of node 0 that run while the test drives a core reset. Each
  // must be answered as in reset, with the request's data.
  bit async_done;

  task automatic ring_during_reset(int count);
    async_done = 0;
    for (int k = 0; k < count; k++) begin
      logic [1:0]  status;
      logic [15:0] value;
      longint      sent_edge;
      bit          seen;
      ring_access(0, 0, 8'(RegWl0 + 1), 16'hA55A, status, value, sent_edge, seen);
      if (!seen || status != 2'b01 || value != 16'hA55A)
        fail($sformatf("ring access %0d around the core reset gave status %b data %h", k, status, value));
    end
    async_done = 1;
  endtask

  // With bypass set, scan_mode is high and the reset pin reaches the logic directly.
  task automatic core_reset_round(bit bypass);
    bit [8:0] lost [$];
    bit [8:0] probe;
    longint   release_at;

    // A ring request whose last byte reaches node 0 at the first ring edge
    // after the pin falls is still pending when the node sees the reset. In
    // the bypass round the pin falls a ring cycle earlier, which moves the
    // response by a cycle, and a second request arrives during the reset.
    fork
      ring_during_reset(bypass ? 2 : 1);
    join_none
    repeat (bypass ? 3 : 4) @(negedge ring_clk);
    @(negedge core_clk);
    scan_mode = bypass;
    for (int i = 0; i < Lanes; i++)
      reset_window[i] = 1;
    core_rst_n    = 0;
    core_in_reset = 1;
    auto_commands = 0;

    // Credited bursts still waiting for their commands are lost with the reset
    foreach (planned[3][k])
      if (planned[3][k].modelled && lost.size() < 2)
        lost.push_back(planned[3][k].key);
    for (int j = 0; j < Channels; j++) begin
      planned[j].delete();
      channel[j].reset(edge_count);
      for (int k = 0; k < 512; k++)
        if (key_busy[j][k] != Never)
          key_busy[j][k] = 0;
    end
    foreach (lost[k])
      key_busy[3][lost[k]] = Never;
    probe = {2'd1, 1'b0, 6'd63};
    key_busy[3][probe] = Never;
    crossbar.reset();
    crossbar.clear_grants(edge_count);
    crossbar.hold(Never);

    // The synchronizer asserts at the second edge, so the ports are reset from the third
    wp_check_from = edge_count + 3;
    repeat (bypass ? 40 : 16) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    release_at = edge_count;
    for (int i = 0; i < Lanes; i++)
      release_edge[i] = edge_count;

    // A command at the fourth edge after the release is ignored and one at
    // the fifth is accepted and misses, with no overlap between them. With
    // the synchronizer bypassed the first command after the release counts.
    if (bypass)
      plan_at(3, probe, release_at + 2, 1, 1, -1);
    else begin
      plan_at(3, probe, release_at + 4, 0, 0, -1);
      plan_at(3, probe, release_at + 5, 1, 1, -1);
    end
    cycles(ResetSettle);
    core_in_reset = 0;
    auto_commands = 1;
    while (!async_done)
      cycles(1);
    wait_lanes_up(800);
    @(negedge core_clk);
    scan_mode = 0;
    crossbar.hold(edge_count + 40);
    ring_read(3, 8'(RegWl0 + 1));
    foreach (lost[k])
      command_without_data(3, lost[k]);
    cycles(60);
    read_counters(3);
  endtask

  // Core reset alone. Lanes retrain, bursts without credit are resent, the
  // pass-through keeps running and WL returns to 8.
  task automatic test_core_reset();
    ring_write(3, 8'(RegWl0 + 1), 16'd14);
    set_lag(20, 40);

    // Channel 0 runs WL 31 at a fixed lag, so that all five schedule entries
    // of each port are held when the reset comes.
    lag_min[0] = 20;
    lag_max[0] = 20;
    ring_write(0, RegWl0, 16'd31);
    start_permutation(0, -1);
    traffic_sid[3] = 1;
    cycles(300);
    core_reset_round(0);
    ring_read(0, RegMiss);
    cycles(300);
    ring_write(3, 8'(RegWl0 + 1), 16'd14);
    ring_write(0, RegWl0, 16'd31);
    cycles(200);
    core_reset_round(1);
    ring_read(0, RegMiss);
    cycles(300);
    stop_traffic();
    drain(3000);
    port_reset_hold();
    ring_core_reset();
    read_counters(3);
    ring_read(3, RegLaneStatus);
    finish_run("");
  endtask

  // Training beats are sent up to a lane reset, through it and after it. A
  // beat buffered when the reset arrives must never raise the lane again, so
  // the host sees the link-down level, and in the runs with a quiet gap after
  // the release the lane stays down until the first new training beat. The
  // second reset comes while the lane is still training, while it returns its
  // credits, or once it is up.
  task automatic training_across_reset(int lane);
    int leads [5];
    leads = '{9, 10, 11, 14, 40};
    crossbar.lane_hold(lane, Never);
    for (int variant = 0; variant < 10; variant++) begin
      bit quiet;
      int waited;
      quiet = variant % 2;

      // First reset, then training from the release on
      lane_negedge(lane);
      reset_window[lane] = 1;
      lane_rst_n[lane]   = 0;
      cycles(24);
      lane_negedge(lane);
      lane_rst_n[lane]   = 1;
      release_edge[lane] = edge_count;
      train_stream[lane] = 1;
      cycles(leads[variant / 2]);

      // Second reset with training beats in flight
      lane_negedge(lane);
      reset_window[lane] = 1;
      lane_rst_n[lane]   = 0;
      cycles(30);
      if (lane_state[lane] != LaneDown || lane_credit[lane] !== 1'b1)
        fail($sformatf("lane %0d: no link-down level by the end of its reset", lane));
      lane_negedge(lane);
      host_silent[lane]  = quiet;
      up_gate[lane]      = Never;
      gate_pending[lane] = 1;
      release_edge[lane] = Never;
      lane_rst_n[lane]   = 1;
      if (quiet) begin
        cycles(30);
        host_silent[lane] = 0;
      end

      waited = 0;
      while (lane_state[lane] != LaneUp || training_left[lane] != 0) begin
        cycles(1);
        waited++;
        if (waited > 200)
          fail($sformatf("lane %0d: no credits after training", lane));
      end
      note($sformatf("lane %0d up at edge %0d, first training beat after the reset at edge %0d",
                     lane, up_edge[lane], up_gate[lane]));
      cycles(10);
    end
    train_stream[lane] = 0;
    crossbar.lane_hold(lane, edge_count + 40);
  endtask

  // The pin of a timed lane reset falls at the 11th falling lane edge after
  // the lane edge that samples beat 0 of a chosen burst. These blocks are
  // per lane because an event control on lane_clk[lane] in a forked task
  // also wakes on the other lanes' edges in Verilator.
  wds_burst timed_burst [Lanes];
  longint   timed_edge  [Lanes];
  int       timed_falls [Lanes];

  initial
    for (int i = 0; i < Lanes; i++) begin
      timed_burst[i] = null;
      timed_edge[i]  = Never;
      timed_falls[i] = 0;
    end

  for (genvar i = 0; i < Lanes; i++) begin : g_timed_reset
    always @(posedge lane_clk[i])
      if (timed_burst[i] != null && valid_drive[i] === 1'b1 && data_drive[i] === timed_burst[i].data[0]) begin
        timed_burst[i] = null;
        timed_edge[i]  = edge_count;
        timed_falls[i] = 11;
      end

    always @(negedge lane_clk[i])
      if (timed_falls[i] > 0) begin
        timed_falls[i]--;
        if (timed_falls[i] == 0) begin
          reset_window[i] = 1;
          lane_rst_n[i]   = 0;
        end
      end
  end

  // An out-of-range burst sent right behind an in-range one reaches the head
  // of the lane queue four cycles after the grant of the first. A lane reset
  // that reaches the core side between that grant and that head cycle
  // completes the granted burst alone. The second burst is emptied with the
  // queue, so it gets no credit before link-down and the host resends it.
  task automatic reset_behind_grant(int lane);
    wds_burst streaming;
    wds_burst queued;
    int       latency;
    if (credits[lane] < 2 || send_queue[lane].size() > 0 || sending[lane] != null)
      fail($sformatf("bench: lane %0d cannot send two bursts back to back", lane));
    streaming = make_burst(lane, lane, 0, 2, find_tag(lane, 0, 2));
    queued    = make_burst(lane, 8 + lane, 1, 2, 0);
    queued.with_command = 0;
    timed_burst[lane]   = streaming;
    timed_edge[lane]    = Never;
    send_queue[lane].push_back(streaming);
    send_queue[lane].push_back(queued);

    // The grant is at core edge timed_edge + 10 or 11, four edges before a
    // credit at the 14th or 15th. The pin falls 10.5 lane cycles after beat
    // 0 is sampled, between core edges timed_edge + 10 and 12, so the
    // synchronizer asserts at edge timed_edge + 12 or 13.
    for (int waited = 0; lane_rst_n[lane] === 1'b1; waited++) begin
      if (waited > 100)
        fail($sformatf("bench: lane %0d never sent %s", lane, streaming.name()));
      cycles(1);
    end
    crossbar.lane_hold(lane, Never);
    cycles(24);

    // Link-down after the granted burst's credit alone
    if (lane_state[lane] != LaneDown || lane_credit[lane] !== 1'b1)
      fail($sformatf("lane %0d: no link-down level by the end of its reset", lane));
    if (!streaming.credited)
      fail($sformatf("lane %0d: no credit for %s, granted before the lane reset", lane, streaming.name()));
    latency = int'(streaming.credit_edge - timed_edge[lane]);
    if (latency != FirstCreditEarly && latency != FirstCreditLate)
      fail($sformatf("lane %0d: uncontended credit at the %0dth core edge after beat 0, expected the 14th or 15th",
                     lane, latency));
    if (queued.credited)
      fail($sformatf("lane %0d: credit at edge %0d for %s, which reached the head of the lane queue after the reset",
                     lane, queued.credit_edge, queued.name()));

    // Resent after training, then discarded with its credit
    lane_negedge(lane);
    lane_rst_n[lane]   = 1;
    release_edge[lane] = edge_count;
    wait_credit(queued, 200);
    if (queued.sends != 2)
      fail($sformatf("lane %0d: %s sent %0d times, expected a resend after the reset",
                     lane, queued.name(), queued.sends));
    crossbar.lane_hold(lane, edge_count + 40);
  endtask

  // Lane reset alone at several phases of the burst cadence. Lane 2 shares
  // channel 5 with lane 6, which must keep running at full rate.
  task automatic test_lane_reset();
    int     credit_latency;
    int     hits;
    int     credits_before;
    longint window_start;
    int     granted;
    int     finished;
    set_lag(10, 30);
    start_permutation(0, -1);
    start_fixed(2, 5, -1, 0);
    start_fixed(6, 5, -1, 0);
    start_fixed(5, 2, -1, 0);
    cycles(300);
    hits = 0;
    for (int phase = 0; phase < 8; phase++) begin
      int target;
      target = phase < 4 ? 2 : 1;
      @(negedge core_clk);
      while (edge_count != last_pulse[target] + 1 + phase % 4)
        @(negedge core_clk);
      credits_before = burst_credits[target];
      lane_negedge(target);
      reset_window[target] = 1;
      lane_rst_n[target]   = 0;
      crossbar.lane_hold(target, Never);
      window_start = edge_count;
      cycles(24);
      if (burst_credits[target] > credits_before)
        hits++;
      lane_negedge(target);
      lane_rst_n[target]   = 1;
      release_edge[target] = edge_count;
      while (lane_state[target] != LaneUp || training_left[target] != 0)
        cycles(1);
      granted = count_between(grant_edges[5], window_start, edge_count);
      if (target == 2 && granted < (edge_count - window_start) / 4 - 3)
        fail($sformatf("channel 5 granted %0d bursts in %0d cycles around the lane 2 reset",
                       granted, edge_count - window_start));
      crossbar.lane_hold(target, edge_count + 40);
      cycles(120);
    end
    note($sformatf("%0d lane resets with a credit returned after the reset", hits));
    if (hits == 0)
      fail("no lane reset found a granted burst to complete");
    stop_traffic();
    drain(3000);

    // Every lane on its own channel, so that each grant is uncontended
    finished = 0;
    for (int i = 0; i < Lanes; i++)
      fork
        automatic int lane = i;
        begin
          reset_behind_grant(lane);
          finished++;
        end
      join_none
    while (finished < Lanes)
      cycles(1);
    drain(1000);
    training_across_reset(1);

    // No slot was lost: 32 bursts without commands are all granted at once
    auto_commands = 0;
    begin
      wds_burst filler [$];
      for (int k = 0; k < Slots; k++) begin
        wds_burst burst;
        int       lane;
        lane  = k % 2 ? 6 : 2;
        burst = make_burst(lane, 5, k % 2, 1, find_tag(5, k % 2, 1));
        burst.with_command = 0;
        send_queue[lane].push_back(burst);
        filler.push_back(burst);
      end
      foreach (filler[k])
        wait_credit(filler[k], 200);
    end
    cycles(StaleMax + 40);
    read_counters(5);
    read_counters(2);
    read_counters(1);
    ring_read(2, RegLaneStatus);
    finish_run("");
  endtask

  // Ring reset alone, after which the register values are unchanged
  task automatic test_ring_reset();
    logic [1:0]  status;
    logic [15:0] value;
    longint      sent_edge;
    bit          seen;
    ring_frame_t frame;
    longint      start;
    ring_write(2, 8'(RegWl0 + 2), 16'd20);
    ring_write(Channels, RegScratch, 16'hA5C3);
    traffic_sid[2] = 2;
    set_lag(10, 40);
    start_permutation(0, -1);
    traffic_sid[2] = 2;
    cycles(200);

    // Reset in the middle of a request frame. The frame logic runs until the
    // synchronizer asserts at the second ring edge, so ring_out is judged
    // only from the third edge on, where it must stay quiet.
    fork
      ring_send({2'b00, 2'b10, 4'd2}, 8'h02, 16'h0, start);
    join_none
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_watch = 0;
    repeat (3) @(posedge ring_clk);
    for (int k = 0; k < 16; k++) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high while the ring is in reset");
    end
    ring_count = 0;
    ring_frames.delete();

    // Release. A write whose bytes are taken at the first four edges after it
    // is dropped, and the read right behind it, byte 0 at the fifth edge, is answered.
    ring_rst_n = 1;
    start      = ring_edges;
    for (int k = 0; k < 8; k++) begin
      logic [7:0] frame_bytes [8];
      frame_bytes = '{8'h12, 8'h02, 8'h05, 8'h00, 8'h22, 8'h02, 8'h00, 8'h00};
      ring_in_valid = 1'b1;
      ring_in_data  = frame_bytes[k];
      if (k < 4 && ring_out_valid !== 1'b0)
        fail("ring_out_valid high before the ring left reset");
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom());
    ring_watch    = 1;
    ring_wait(seen, frame, RingTimeout);
    if (!seen || frame.bytes[0] != 8'h30 || frame.bytes[1] != 8'h02 || {frame.bytes[3], frame.bytes[2]} != 16'd20)
      fail($sformatf("read at the fifth ring edge after the reset: seen %0d, frame %h %h %h %h", seen,
                     frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.bytes[3]));
    if (frame.start > start + 7 + RingResponse)
      fail("late response after the ring reset");
    ring_wait(seen, frame, RingResponse);
    if (seen)
      fail("ring response to a request cut or dropped by the ring reset");
    ring_read(2, 8'(RegWl0 + 2));
    ring_read(Channels, RegScratch);
    ring_read(Channels, RegId);
    cycles(300);
    stop_traffic();
    drain(3000);
    read_counters(2);
    finish_run("");
  endtask

  // ==========================================================================
  // Core resets timed against releases and ring requests
  // ==========================================================================

  // The write ports see a reset from the third core edge after the pin falls.
  task automatic enter_core_reset();
    for (int i = 0; i < Lanes; i++)
      reset_window[i] = 1;
    core_rst_n    = 0;
    core_in_reset = 1;
    auto_commands = 0;
    for (int j = 0; j < Channels; j++) begin
      planned[j].delete();
      channel[j].reset(edge_count);
      for (int k = 0; k < 512; k++)
        if (key_busy[j][k] != Never)
          key_busy[j][k] = 0;
    end
    scratch_value = '0;
    crossbar.reset();
    crossbar.clear_grants(edge_count);
    crossbar.hold(Never);
    wp_check_from = edge_count + 3;
  endtask

  task automatic leave_core_reset(output longint release_at);
    core_rst_n = 1;
    release_at = edge_count;
    for (int i = 0; i < Lanes; i++)
      release_edge[i] = edge_count;
    cycles(ResetSettle);
    core_in_reset = 0;
    auto_commands = 1;
    wait_lanes_up(800);
    crossbar.hold(edge_count + 40);
  endtask

  // Each write port gets one burst, whose first half beat lies from seven
  // cycles before the ports see the reset to three cycles after. Ports in
  // mid-release must hold wp_data and wp_check as wp_valid falls.
  task automatic port_reset_hold();
    for (int round = 0; round < 4; round++) begin
      wds_burst bursts [Ports];
      longint   fall;
      longint   release_at;
      for (int k = 0; k < Ports; k++) begin
        int lane;
        lane      = k / 2;
        bursts[k] = make_burst(lane, lane, k % 2, 0, find_tag(lane, k % 2, 0));
        bursts[k].with_command = 0;
        send_queue[lane].push_back(bursts[k]);
      end
      foreach (bursts[k])
        wait_credit(bursts[k], 200);

      // Ports 2j and 2j+1 are five offsets apart, so their commands never
      // share an edge.
      fall = edge_count + 60;
      for (int k = 0; k < Ports; k++) begin
        int     offset;
        longint first_half;
        offset     = (5 * k + 3 * round) % 11 - 7;
        first_half = fall + 3 + offset;
        plan_at(k / 2, bursts[k].key(), first_half - channel[k / 2].latency[0] - ReleaseLatency,
                1, 0, bursts[k].id);
      end
      while (edge_count < fall)
        cycles(1);
      enter_core_reset();
      cycles(16 + 2 * round);
      leave_core_reset(release_at);
    end
  endtask

  // Waits a number of ps, moved by 100 ps where the end would meet a core
  // edge in the same time step.
  task automatic wait_off_core_edge(int delay_ps);
    real    now_ns;
    longint period_ps;
    longint phase;
    now_ns    = $realtime;
    period_ps = core_high_ps + core_low_ps;
    phase     = (longint'(now_ns * 1000.0) + delay_ps - core_low_ps) % period_ps;
    if (phase < 50 || phase > period_ps - 50)
      delay_ps += 100;
    #(delay_ps / 1000.0);
  endtask

  // A ring write to WL0 of node 0, then to SCRATCH of the top node. The core
  // reset pin falls 0 to 9 ns after the ring edge at which that node takes
  // the request's last byte and stays low for 17 to 30 core cycles. Status
  // 01 means nothing was written, so the register then reads its reset value.
  task automatic ring_core_reset();
    for (int top = 0; top < 2; top++)
      for (int step = 0; step < 10; step++) begin
        int          node;
        logic [7:0]  address;
        logic [15:0] value;
        logic [15:0] reset_value;
        int          width;
        logic [1:0]  status;
        logic [1:0]  read_status;
        logic [15:0] echo;
        logic [15:0] stored;
        longint      sent_edge;
        longint      release_at;
        bit          seen;
        bit          read_seen;
        node        = top ? Channels : 0;
        address     = top ? 8'(RegScratch) : 8'(RegWl0);
        value       = top ? 16'hA500 + 16'(step) : 16'd14;
        reset_value = top ? 16'h0000 : 16'(LatencyReset);
        width       = 17 + (13 * (top ? 9 - step : step) + 4) / 9;

        // Node 0 takes the last byte at the fourth ring edge, the top node
        // eight edges later.
        @(posedge ring_clk);
        fork
          ring_access(node, 1, address, value, status, echo, sent_edge, seen);
          begin
            repeat (top ? 12 : 4) @(posedge ring_clk);
            wait_off_core_edge(1000 * step);
            enter_core_reset();
            wait_off_core_edge(width * (core_high_ps + core_low_ps));
            leave_core_reset(release_at);
          end
        join
        if (!seen)
          fail($sformatf("ring node %0d: no response to the write of %h across a core reset", node, address));
        if (status != 2'b00 && status != 2'b01)
          fail($sformatf("ring node %0d: write of %h across a core reset gave status %b", node, address, status));

        while (edge_count < release_at + 100)
          cycles(1);
        ring_access(node, 0, address, 16'($urandom()), read_status, stored, sent_edge, read_seen);
        if (!read_seen || read_status != 2'b00)
          fail($sformatf("ring node %0d: read of %h after a core reset gave status %b", node, address, read_status));
        if (status == 2'b01 && stored != reset_value)
          fail($sformatf("ring node %0d: write of %h to %h answered 01, nothing accessed, but it reads %h",
                         node, value, address, stored));
        if (stored != value && stored != reset_value)
          fail($sformatf("ring node %0d: %h reads %h after a write of %h and a core reset",
                         node, address, stored, value));
        note($sformatf("ring node %0d: fall %0d ns after the last byte, %0d cycles low, status %b, reads %h",
                       node, step, width, status, stored));
        if (top)
          scratch_value = stored;
        else
          channel[0].latency[0] = stored;
      end
  endtask

  task automatic test_port_reset_hold();
    port_reset_hold();
    finish_run("");
  endtask

  task automatic test_ring_core_reset();
    ring_core_reset();
    finish_run("");
  endtask

  // ==========================================================================
  // Training beats behind a blocked lane
  // ==========================================================================

  task automatic ring_value(int node, logic [7:0] address, output logic [15:0] value);
    logic [1:0] status;
    longint     sent_edge;
    bit         seen;
    ring_access(node, 0, address, 16'($urandom()), status, value, sent_edge, seen);
    if (!seen || status != 2'b00)
      fail($sformatf("ring node %0d: read of %h gave status %b", node, address, status));
  endtask

  // Lane p sends five bursts to channel p + 4, whose 32 slots hold bursts of
  // lane p + 4 that have no command yet, so none is granted. Three bursts
  // wait in the lane queue, beat 0 of the fourth in the encode stage and the
  // other seven beats in the elastic buffer. Two training beats four lane
  // cycles apart follow the fifth burst, or come between the fourth and the
  // fifth. The first stays unread until commands drain the channel, so the
  // lane discards the second.
  task automatic blocked_training(int lane, bit before_last, int gap);
    int       destination;
    wds_burst staged [$];
    wds_burst bursts [$];
    wds_burst last_sent;

    // Bursts without commands hold every slot
    destination = lane + 4;
    for (int k = 0; k < Slots; k++) begin
      wds_burst burst;
      burst = make_burst(destination, destination, k % 2, 1, find_tag(destination, k % 2, 1));
      burst.with_command = 0;
      send_queue[destination].push_back(burst);
      staged.push_back(burst);
    end
    foreach (staged[k])
      wait_credit(staged[k], 200);

    // Every credit of the lane, and the training beats
    if (credits[lane] != TrainingCredits)
      fail($sformatf("bench: lane %0d holds %0d credits before its bursts", lane, credits[lane]));
    for (int k = 0; k < TrainingCredits; k++) begin
      bursts.push_back(make_burst(lane, destination, k % 2, 0, find_tag(destination, k % 2, 0)));
      if (k < 4 || !before_last)
        send_queue[lane].push_back(bursts[k]);
    end
    last_sent = before_last ? bursts[3] : bursts[4];
    while (last_sent.first_edge == Never)
      cycles(1);
    training_plan[lane].push_back(gap);
    training_plan[lane].push_back(4);
    if (before_last)
      send_queue[lane].push_back(bursts[4]);
    while (training_plan[lane].size() > 0 || send_queue[lane].size() > 0 || sending[lane] != null)
      cycles(1);
    cycles(20);
    foreach (bursts[k])
      if (bursts[k].credited)
        fail($sformatf("bench: %s was granted while channel %0d was full", bursts[k].name(), destination));

    // Commands for the staged bursts free the slots
    foreach (staged[k])
      if (plan_command(destination, staged[k].key(), edge_count + 2, staged[k].id) < 0)
        fail($sformatf("bench: no command edge for %s", staged[k].name()));
    foreach (bursts[k])
      wait_credit(bursts[k], 600);

    // The lane goes on
    bursts.delete();
    for (int k = 0; k < 3; k++) begin
      bursts.push_back(make_burst(lane, destination, k % 2, 2, find_tag(destination, k % 2, 2)));
      send_queue[lane].push_back(bursts[k]);
    end
    foreach (bursts[k])
      wait_credit(bursts[k], 200);
  endtask

  // Four lanes at a time, in three rounds at different lane clock phases.
  // Cases 0 to 6 send the training beats 1 to 7 lane cycles after the fifth
  // burst, cases 7 to 11 between the fourth and the fifth.
  task automatic test_train_overflow();
    int even_phase [3];
    int odd_phase  [3];
    even_phase = '{30, 80, 55};
    odd_phase  = '{70, 20, 40};
    for (int round = 0; round < 3; round++) begin
      int finished;
      for (int i = 0; i < Lanes; i++)
        move_lane_phase(i, i % 2 ? odd_phase[round] : even_phase[round]);
      cycles(4);
      finished = 0;
      for (int p = 0; p < 4; p++)
        fork
          automatic int lane = p;
          automatic int index = 4 * round + p;
          begin
            if (index < 7)
              blocked_training(lane, 0, index + 1);
            else
              blocked_training(lane, 1, 2 * (index - 7) % 7 + 1);
            finished++;
          end
        join_none
      while (finished < 4)
        cycles(1);
      drain(2000);

      // One count per case
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] value;
        ring_value(lane, RegTrainError, value);
        if (value != 16'(round + 1))
          fail($sformatf("lane %0d: TRAIN_ERROR reads %0d after %0d cases of two training beats, expected %0d",
                         lane, value, round + 1, round + 1));
      end
    end
    for (int lane = 0; lane < Lanes; lane++)
      if (credits[lane] != TrainingCredits)
        fail($sformatf("lane %0d: host holds %0d credits after the traffic drained", lane, credits[lane]));
    finish_run("");
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic test_ring();
    wds_burst burst;
    // Identity, scratch and absent addresses
    ring_read(Channels, RegId);
    ring_read(Channels, RegScratch);
    ring_write(Channels, RegScratch, 16'h3C5A);
    ring_read(Channels, RegScratch);
    ring_write(Channels, RegScratch, 16'hC3A5);
    ring_read(Channels, RegScratch);
    ring_read(Channels, 8'h03);
    ring_read(Channels, 8'hFF);
    ring_pass(9, 2'b10);
    ring_pass(15, 2'b01);
    ring_pass(0, 2'b00);
    ring_pass(3, 2'b11);

    // Writes to read-only registers change nothing
    ring_write(Channels, RegId, 16'h1234);
    ring_read(Channels, RegId);
    ring_write(6, RegDepth, 16'h0003);
    ring_write(6, RegLaneStatus, 16'h0000);
    ring_read(6, RegDepth);
    ring_read(6, RegLaneStatus);

    // Every partition register at reset
    for (int node = 0; node < Channels; node++)
      for (int address = 0; address <= RegDepth + 1; address++)
        if (node == 0 || node == 7 || address <= 8'h03)
          ring_read(node, 8'(address));
    ring_read(4, 8'h80);

    // Write latencies, with values below 2 stored as 2
    for (int node = 0; node < Channels; node++)
      for (int stack = 0; stack < 4; stack++) begin
        ring_write(node, 8'(RegWl0 + stack), 16'((node * 4 + stack) % 32));
        ring_read(node, 8'(RegWl0 + stack));
      end

    // Writes to absent addresses that differ from a write latency in one
    // high bit change nothing
    for (int node = 0; node < Channels; node++) begin
      for (int bit_index = 4; bit_index < 8; bit_index++)
        for (int stack = 0; stack < 4; stack++)
          if (node == 0 || stack == node % 4)
            ring_write(node, 8'((1 << bit_index) | stack), 16'h001F);
      for (int stack = 0; stack < 4; stack++)
        if (node == 0 || stack == node % 4)
          ring_read(node, 8'(RegWl0 + stack));
    end

    // Counters from traffic, then write clears and saturation
    auto_commands = 0;
    send_single(0, 11, 0, 0, 0, 0, burst);
    inject_training[0] = 1;
    cycles(40);
    command_without_data(0, {2'd2, 1'b1, 6'd9});
    cycles(60);
    start_fixed(7, 7, 40, 3);
    auto_commands = 1;
    set_lag(10, 20);
    drain(2000);
    read_counters(0);
    ring_read(Channels, RegGrants);
    ring_write(Channels, RegGrants, 16'h0);
    ring_read(Channels, RegGrants);
    for (int address = RegMiss; address <= RegTrainError; address++) begin
      ring_write(0, 8'(address), 16'($urandom()));
      ring_read(0, 8'(address));
    end
    for (int k = 0; k < 264; k++) begin
      command_without_data(7, {2'd1, 1'(k & 1), 6'(k / 2 % 64)});
      key_busy[7][{2'd1, 1'(k & 1), 6'(k / 2 % 64)}] = 0;
      cycles(4);
    end
    cycles(60);
    ring_read(7, RegMiss);
    for (int i = 0; i < Lanes; i++)
      ring_read(i, RegLaneStatus);
    finish_run("");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    #1;
    power_up();
    case (test_name)
      "workload":   test_workload();
      "lag128":     test_lag128();
      "entries":    test_entries();
      "random":     test_random();
      "collide":    test_collide();
      "errors":     test_errors();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "ring_reset": test_ring_reset();
      "ring":       test_ring();
      "train_overflow":  test_train_overflow();
      "port_reset_hold": test_port_reset_hold();
      "ring_core_reset": test_ring_core_reset();
      default:      fail({"unknown test ", test_name});
    endcase
  end

  // Watchdog, about three times the run's own length
  initial begin
    int limit_us;
    #1;
    case (test_name)
      "ring":       limit_us = 150;
      "random":     limit_us = 40;
      "collide":    limit_us = 40;
      "errors":     limit_us = 45;
      "core_reset": limit_us = 60;
      "train_overflow":  limit_us = 15;
      "port_reset_hold": limit_us = 10;
      "ring_core_reset": limit_us = 30;
      "lane_reset": limit_us = 27;
      default:      limit_us = 18;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run did not finish in %0d us", limit_us));
  end

endmodule
