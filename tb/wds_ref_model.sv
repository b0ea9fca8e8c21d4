// ============================================================================
// wds_ref_model.sv  Cycle-level reference model of staging and release
// ============================================================================

package wds_ref_model;

  // ==========================================================================
  // Sizes and latencies
  // ==========================================================================

  localparam int Lanes            = 8;
  localparam int Channels         = 8;
  localparam int Ports            = 16;
  localparam int Slots            = 32;
  localparam int Entries          = 34;
  localparam int ReleaseLatency   = 5;
  localparam int HalfBeats        = 8;
  localparam int OverlapWindow    = 7;
  localparam int StaleMin         = 257;
  localparam int StaleMax         = 384;
  localparam int TrainingCredits  = 5;
  localparam int LatencyReset     = 8;
  localparam int LatencyFloor     = 2;
  localparam int LatencyMask      = 31;
  localparam int CounterMax       = 255;
  localparam int GrantSpacing     = 4;
  localparam int GrantToCredit    = 4;
  localparam int GrantToReport    = 6;
  // An uncontended credit starts at the 14th rising core edge after the lane
  // edge that takes beat 0, or at the 15th when a synchronizer resolves late.
  localparam int FirstCreditEarly = 14;
  localparam int FirstCreditLate  = 15;
  localparam longint Never        = 64'h3fff_ffff_ffff_ffff;

  // Ring register addresses
  localparam int RegWl0        = 8'h00;
  localparam int RegMiss       = 8'h04;
  localparam int RegOverlap    = 8'h05;
  localparam int RegTagError   = 8'h06;
  localparam int RegReplaced   = 8'h07;
  localparam int RegStale      = 8'h08;
  localparam int RegBadChannel = 8'h09;
  localparam int RegTrainError = 8'h0A;
  localparam int RegLaneStatus = 8'h0B;
  localparam int RegDepth      = 8'h0C;
  localparam int RegId         = 8'h00;
  localparam int RegScratch    = 8'h01;
  localparam int RegGrants     = 8'h02;
  localparam int BlockId       = 16'h5744;

  typedef enum int {
    CounterMiss,
    CounterOverlap,
    CounterTagError,
    CounterReplaced,
    CounterStale,
    CounterBadChannel,
    CounterTrainError,
    CounterKinds
  } counter_e;

  typedef enum int {
    CommandArriving,
    CommandWaiting,
    CommandMatched,
    CommandMissed,
    CommandDropped
  } command_state_e;

  // ==========================================================================
  // SEC-DED (72,64) check bits
  // ==========================================================================

  // Data bit k sits at the k-th code position that is not a power of two,
  // counting from position 3. Check bit 7 covers the data and c[6:0].
  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [7:0] check;
    int         data_index;
    check      = '0;
    data_index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 7; i++)
          if (((position >> i) & 1) != 0)
            check[i] = check[i] ^ data[data_index];
        data_index++;
      end
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  // ==========================================================================
  // Burst
  // ==========================================================================

  class wds_burst;
    int           id;
    int           lane;
    int           channel;
    bit           pc;
    bit [1:0]     sid;
    bit [5:0]     tag;
    logic [127:0] data [4];
    bit           with_command;
    longint       first_edge;
    longint       credit_edge;
    longint       grant_edge;
    bit           grant_exact;
    bit           complete;
    bit           credited;
    bit           granted;
    int           sends;
    wds_burst     after;
    longint       not_before;
    longint       queued_edge;
    bit           tracked;

    function new(int id, int lane, int channel, bit pc, bit [1:0] sid, bit [5:0] tag);
      this.id           = id;
      this.lane         = lane;
      this.channel      = channel;
      this.pc           = pc;
      this.sid          = sid;
      this.tag          = tag;
      this.with_command = 1;
      this.first_edge   = Never;
      this.credit_edge  = Never;
      this.grant_edge   = Never;
      this.grant_exact  = 0;
      this.complete     = 0;
      this.credited     = 0;
      this.granted      = 0;
      this.sends        = 0;
      this.after        = null;
      this.not_before   = 0;
      this.queued_edge  = Never;
      this.tracked      = 0;
    endfunction

    function bit [8:0] key();
      return {sid, pc, tag};
    endfunction

    function bit in_range();
      return channel < Channels;
    endfunction

    function logic [63:0] half(int index);
      return data[index / 2][64 * (index % 2) +: 64];
    endfunction

    function string name();
      return $sformatf("burst %0d (lane %0d, channel %0d, pc %0d, sid %0d, tag %0d)",
                       id, lane, channel, pc, sid, tag);
    endfunction
  endclass

  // ==========================================================================
  // Write command
  // ==========================================================================

  class wds_command;
    longint         sample_edge;
    bit [8:0]       key;
    int             latency;
    longint         first_half;
    longint         deadline;
    command_state_e state;
    wds_burst       burst;
    bit             expect_miss;

    function new(longint sample_edge, bit [8:0] key, int latency);
      this.sample_edge = sample_edge;
      this.key         = key;
      this.latency     = latency;
      this.first_half  = sample_edge + latency + ReleaseLatency;
      this.deadline    = sample_edge + latency - 2;
      this.state       = CommandArriving;
      this.burst       = null;
      this.expect_miss = 0;
    endfunction

    function bit pc();
      return key[6];
    endfunction
  endclass

  // ==========================================================================
  // Slot occupancy interval
  // ==========================================================================

  class wds_slot_use;
    longint taken;
    longint free_early;
    longint free_late;
    int     burst_id;

    function new(longint taken, int burst_id);
      this.taken      = taken;
      this.free_early = Never;
      this.free_late  = Never;
      this.burst_id   = burst_id;
    endfunction
  endclass

  // ==========================================================================
  // Channel partition: table, schedule, counters
  // ==========================================================================

  class wds_channel_model;
    int          index;
    int          latency [4];
    longint      counter_clear [CounterKinds];
    // The array is sized to a power of two, because Verilator 5.046 loses
    // queue pushes on an array of queues of any other size.
    longint      counter_events [8][$];
    longint      counter_possible [8][$];
    wds_burst    live [int];
    longint      live_since [int];
    wds_command  arrivals [$];
    wds_command  waiting [$];
    wds_command  scheduled [2][$];
    wds_burst    report_burst [$];
    longint      report_edge [$];
    wds_slot_use slot_uses [$];
    int          bursts_released;
    string       ambiguity;
    string       failure;

    function new(int index);
      this.index = index;
      reset(0);
      for (int k = 0; k < CounterKinds; k++)
        counter_clear[k] = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void reset(longint edge_index);
      for (int s = 0; s < 4; s++)
        latency[s] = LatencyReset;
      for (int k = 0; k < CounterKinds; k++) begin
        counter_events[k].delete();
        counter_possible[k].delete();
        counter_clear[k] = edge_index;
      end
      live.delete();
      live_since.delete();
      arrivals.delete();
      waiting.delete();
      scheduled[0].delete();
      scheduled[1].delete();
      report_burst.delete();
      report_edge.delete();
      slot_uses.delete();
      ambiguity = "";
      failure   = "";
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void count(counter_e kind, longint edge_index);
      counter_events[kind].push_back(edge_index);
    endfunction

    function int counter_value(counter_e kind, longint upto);
      int total;
      total = 0;
      for (int i = 0; i < counter_events[kind].size(); i++)
        if (counter_events[kind][i] > counter_clear[kind] && counter_events[kind][i] <= upto)
          total++;
      return total > CounterMax ? CounterMax : total;
    endfunction

    function void clear_counter(counter_e kind, longint edge_index);
      counter_clear[kind] = edge_index;
      counter_events[kind].delete();
      counter_possible[kind].delete();
    endfunction

    // Events that the specification lets the design count or not
    function void count_possible(counter_e kind, longint edge_index);
      counter_possible[kind].push_back(edge_index);
    endfunction

    function int possible_value(counter_e kind, longint upto);
      int total;
      total = 0;
      for (int i = 0; i < counter_possible[kind].size(); i++)
        if (counter_possible[kind][i] > counter_clear[kind] && counter_possible[kind][i] <= upto)
          total++;
      return total;
    endfunction

    // Live bursts that may already have been retired add to the stale range.
    function int stale_pending(longint upto);
      int total;
      total = 0;
      foreach (live_since[key])
        if (upto - live_since[key] >= StaleMin)
          total++;
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // Inputs seen at the pins
    // ------------------------------------------------------------------------

    function wds_command command(longint sample_edge, bit [8:0] key);
      wds_command entry;
      entry = new(sample_edge, key, latency[key[8:7]]);
      arrivals.push_back(entry);
      return entry;
    endfunction

    function void report(longint edge_index, wds_burst burst);
      report_burst.push_back(burst);
      report_edge.push_back(edge_index);
    endfunction

    function void grant(longint edge_index, wds_burst burst);
      wds_slot_use occupancy;
      occupancy = new(edge_index, burst.id);
      slot_uses.push_back(occupancy);
    endfunction

    // ------------------------------------------------------------------------
    // Slot bookkeeping
    // ------------------------------------------------------------------------

    function void slot_release(int burst_id, longint early, longint late);
      foreach (slot_uses[i])
        if (slot_uses[i].burst_id == burst_id && slot_uses[i].free_late == Never) begin
          slot_uses[i].free_early = early;
          slot_uses[i].free_late  = late;
          return;
        end
    endfunction

    // Slots surely held at an edge, and slots possibly held.
    function int slots_held_surely(longint edge_index);
      int total;
      total = 0;
      foreach (slot_uses[i])
        if (slot_uses[i].taken <= edge_index && edge_index < slot_uses[i].free_early)
          total++;
      return total;
    endfunction

    function int slots_held_possibly(longint edge_index);
      int total;
      total = 0;
      foreach (slot_uses[i])
        if (slot_uses[i].taken <= edge_index && edge_index < slot_uses[i].free_late)
          total++;
      return total;
    endfunction

    function void prune(longint edge_index);
      while (slot_uses.size() > 0 && slot_uses[0].free_late < edge_index - 64)
        void'(slot_uses.pop_front());
      for (int pc = 0; pc < 2; pc++)
        while (scheduled[pc].size() > 0 && scheduled[pc][0].first_half + HalfBeats + 64 < edge_index)
          void'(scheduled[pc].pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // One core cycle, the one that starts at edge n
    // ------------------------------------------------------------------------

    function void take(wds_command entry, wds_burst burst, longint edge_index);
      entry.state = CommandMatched;
      entry.burst = burst;
      // Last read issued by first_half + 3 at the latest, offered again two edges later.
      slot_release(burst.id, entry.first_half + 1, entry.first_half + 6);
      if (entry.expect_miss)
        failure = $sformatf("channel %0d: the command at edge %0d meant to miss took %s",
                            index, entry.sample_edge, burst.name());
    endfunction

    function void schedule_insert(wds_command entry);
      int position;
      position = scheduled[entry.pc()].size();
      while (position > 0 && scheduled[entry.pc()][position - 1].first_half > entry.first_half)
        position--;
      scheduled[entry.pc()].insert(position, entry);
    endfunction

    function void lookups(longint edge_index);
      while (arrivals.size() > 0 && arrivals[0].sample_edge + 1 <= edge_index) begin
        wds_command entry;
        bit         overlaps;
        entry    = arrivals.pop_front();
        overlaps = 0;
        foreach (scheduled[entry.pc()][i]) begin
          wds_command other;
          longint     distance;
          other    = scheduled[entry.pc()][i];
          distance = other.first_half - entry.first_half;
          if (distance < 0)
            distance = -distance;
          if (distance <= OverlapWindow
              && (other.state == CommandWaiting || other.state == CommandMatched))
            overlaps = 1;
        end
        if (overlaps) begin
          entry.state = CommandDropped;
          count(CounterOverlap, edge_index);
          continue;
        end
        if (live.exists(entry.key)) begin
          if (edge_index - live_since[entry.key] >= StaleMin)
            ambiguity = $sformatf("channel %0d: key %0h looked up while its burst may be retired",
                                  index, entry.key);
          take(entry, live[entry.key], edge_index);
          live.delete(entry.key);
          live_since.delete(entry.key);
        end else begin
          foreach (waiting[i])
            if (waiting[i].key == entry.key)
              ambiguity = $sformatf("channel %0d: two commands wait on key %0h", index, entry.key);
          entry.state = CommandWaiting;
          waiting.push_back(entry);
        end
        schedule_insert(entry);
      end
    endfunction

    // The partition registers a report before matching, so a report whose
    // top register loads at edge r meets the lookup of a command sampled at r.
    function void reports(longint edge_index);
      while (report_edge.size() > 0 && report_edge[0] + 1 <= edge_index) begin
        wds_burst burst;
        longint   reported;
        bit       taken;
        burst    = report_burst.pop_front();
        reported = report_edge.pop_front();
        if (reported + 1 < edge_index)
          failure = $sformatf("channel %0d: report of %s entered late", index, burst.name());
        // A command in its lookup cycle goes before older waiting ones.
        taken = 0;
        for (int i = waiting.size() - 1; i >= 0 && !taken; i--)
          if (waiting[i].key == burst.key() && waiting[i].sample_edge + 1 == edge_index) begin
            take(waiting[i], burst, edge_index);
            waiting.delete(i);
            taken = 1;
          end
        for (int i = 0; i < waiting.size() && !taken; i++)
          if (waiting[i].key == burst.key() && reported <= waiting[i].deadline) begin
            take(waiting[i], burst, edge_index);
            waiting.delete(i);
            taken = 1;
          end
        if (taken)
          continue;
        if (live.exists(burst.key())) begin
          wds_burst older;
          older = live[burst.key()];
          if (edge_index - live_since[burst.key()] >= StaleMin)
            ambiguity = $sformatf("channel %0d: key %0h reported again while its burst may be retired",
                                  index, burst.key());
          slot_release(older.id, edge_index, edge_index + 8);
          count(CounterReplaced, edge_index);
        end
        live[burst.key()]       = burst;
        live_since[burst.key()] = edge_index;
      end
    endfunction

    function void deadlines(longint edge_index);
      for (int i = waiting.size() - 1; i >= 0; i--)
        if (waiting[i].deadline + 1 <= edge_index) begin
          waiting[i].state = CommandMissed;
          count(CounterMiss, edge_index);
          waiting.delete(i);
        end
    endfunction

    function void retirements(longint edge_index);
      int expired [$];
      foreach (live_since[key])
        if (edge_index - live_since[key] >= StaleMax)
          expired.push_back(key);
      foreach (expired[i]) begin
        slot_release(live[expired[i]].id, live_since[expired[i]] + StaleMin,
                     live_since[expired[i]] + StaleMax + 8);
        live.delete(expired[i]);
        live_since.delete(expired[i]);
        count(CounterStale, edge_index);
      end
    endfunction

    function void step(longint edge_index);
      lookups(edge_index);
      reports(edge_index);
      deadlines(edge_index);
      retirements(edge_index);
      prune(edge_index);
    endfunction

    // ------------------------------------------------------------------------
    // Expected write port in the cycle after edge n
    // ------------------------------------------------------------------------

    function bit expected(int pc, longint edge_index, output logic [63:0] data,
                          output logic [7:0] check, output bit last);
      data  = '0;
      check = '0;
      last  = 0;
      foreach (scheduled[pc][i]) begin
        wds_command entry;
        entry = scheduled[pc][i];
        if (entry.state == CommandMatched && entry.first_half <= edge_index
            && edge_index < entry.first_half + HalfBeats) begin
          data  = entry.burst.half(int'(edge_index - entry.first_half));
          check = secded_check(data);
          last  = edge_index == entry.first_half + HalfBeats - 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // First half beat of every accepted command on a port, for planning.
    function bit port_busy(int pc, longint first_half, output longint neighbour);
      neighbour = 0;
      foreach (scheduled[pc][i]) begin
        longint distance;
        distance = scheduled[pc][i].first_half - first_half;
        if (distance < 0)
          distance = -distance;
        if (distance <= OverlapWindow && scheduled[pc][i].state != CommandDropped) begin
          neighbour = scheduled[pc][i].first_half;
          return 1;
        end
      end
      foreach (arrivals[i]) begin
        longint distance;
        if (arrivals[i].pc() != pc)
          continue;
        distance = arrivals[i].first_half - first_half;
        if (distance < 0)
          distance = -distance;
        if (distance <= OverlapWindow) begin
          neighbour = arrivals[i].first_half;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit key_live(bit [8:0] key);
      return live.exists(key);
    endfunction

    function bit idle();
      return live.num() == 0 && waiting.size() == 0 && arrivals.size() == 0;
    endfunction
  endclass

  // ==========================================================================
  // Crossbar: per-output round robin over lanes with a complete head burst
  // ==========================================================================

  class wds_crossbar_model;
    wds_burst queue [Lanes][$];
    longint   lane_last_grant [Lanes];
    bit       lane_exact [Lanes];
    longint   output_last_grant [Channels];
    int       output_last_lane [Channels];
    int       granted_lane [Channels][longint];
    longint   hold_until;
    longint   lane_hold_until [Lanes];
    longint   grant_events [$];
    longint   grants_clear;

    function new();
      hold_until   = 0;
      grants_clear = -1;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < Lanes; i++) begin
        queue[i].delete();
        lane_last_grant[i] = -Never;
        lane_exact[i]      = 1;
        lane_hold_until[i] = 0;
      end
      // After a core reset every output serves lane 0 first.
      for (int j = 0; j < Channels; j++) begin
        output_last_grant[j] = -Never;
        output_last_lane[j]  = Lanes - 1;
        granted_lane[j].delete();
      end
    endfunction

    // Checks pause while grants are only known late or requests are unsure.
    function void hold(longint limit);
      hold_until = limit;
    endfunction

    function void lane_hold(int lane, longint limit);
      lane_hold_until[lane] = limit;
    endfunction

    function void sent(wds_burst burst);
      queue[burst.lane].push_back(burst);
    endfunction

    // Bursts that a lane reset or core reset discarded before their grant.
    function void flush_lane(int lane);
      for (int i = queue[lane].size() - 1; i >= 0; i--)
        if (!queue[lane][i].credited)
          queue[lane].delete(i);
      lane_exact[lane] = 0;
    endfunction

    function void granted(wds_burst burst, longint edge_index);
      granted_lane[burst.channel][edge_index] = burst.lane;
      grant_events.push_back(edge_index);
    endfunction

    function int grants_value(longint upto);
      int total;
      total = 0;
      foreach (grant_events[i])
        if (grant_events[i] > grants_clear && grant_events[i] <= upto)
          total++;
      return total % 65536;
    endfunction

    function void clear_grants(longint edge_index);
      grants_clear = edge_index;
      grant_events.delete();
    endfunction

    // Head burst of a lane at edge g, after every grant before g.
    function wds_burst head(int lane, longint edge_index);
      while (queue[lane].size() > 0) begin
        wds_burst first;
        first = queue[lane][0];
        if (first.credited && (!first.in_range() || !first.granted)) begin
          void'(queue[lane].pop_front());
          lane_exact[lane] = 0;
          continue;
        end
        if (first.granted && first.grant_edge < edge_index) begin
          void'(queue[lane].pop_front());
          lane_last_grant[lane] = first.grant_edge;
          lane_exact[lane]      = first.grant_exact;
          continue;
        end
        return first;
      end
      return null;
    endfunction

    // Check the grants of edge g against round robin, spacing and readiness.
    function string check(longint edge_index, wds_channel_model channels [Channels]);
      wds_burst heads [Lanes];
      for (int i = 0; i < Lanes; i++)
        heads[i] = head(i, edge_index);
      for (int j = 0; j < Channels; j++) begin
        bit     sure [Lanes];
        bit     possible [Lanes];
        bit     any_sure;
        int     winner;
        bit     slots_free;
        winner   = -1;
        any_sure = 0;
        if (granted_lane[j].exists(edge_index)) begin
          winner = granted_lane[j][edge_index];
          granted_lane[j].delete(edge_index);
        end
        for (int i = 0; i < Lanes; i++) begin
          sure[i]     = 0;
          possible[i] = 0;
          if (heads[i] == null || !heads[i].in_range() || heads[i].channel != j)
            continue;
          possible[i] = edge_index >= heads[i].first_edge + FirstCreditEarly - GrantToCredit
                        && edge_index >= lane_last_grant[i] + GrantSpacing;
          sure[i]     = possible[i] && lane_exact[i] && edge_index >= lane_hold_until[i]
                        && edge_index >= heads[i].first_edge + FirstCreditLate - GrantToCredit;
          any_sure    = any_sure | sure[i];
        end
        if (winner >= 0 && edge_index >= hold_until && edge_index >= lane_hold_until[winner]) begin
          if (heads[winner] == null || !heads[winner].granted || heads[winner].grant_edge != edge_index)
            return $sformatf("output %0d: grant at edge %0d to lane %0d is out of lane order",
                             j, edge_index, winner);
          if (edge_index < output_last_grant[j] + GrantSpacing)
            return $sformatf("output %0d: grants at edges %0d and %0d are closer than %0d cycles",
                             j, output_last_grant[j], edge_index, GrantSpacing);
          if (!possible[winner])
            return $sformatf("output %0d: %s granted at edge %0d before it can request (beat 0 at edge %0d)",
                             j, heads[winner].name(), edge_index, heads[winner].first_edge);
          if (channels[j].slots_held_surely(edge_index - 1) >= Slots)
            return $sformatf("output %0d: grant at edge %0d with all %0d slots held", j, edge_index, Slots);
        end
        if (edge_index >= hold_until) begin
          slots_free = channels[j].slots_held_possibly(edge_index - 1) <= Slots - 2;
          if (winner < 0 && any_sure && slots_free && edge_index >= output_last_grant[j] + GrantSpacing)
            for (int i = 0; i < Lanes; i++)
              if (sure[i])
                return $sformatf("output %0d: no grant at edge %0d while %s requests",
                                 j, edge_index, heads[i].name());
          if (winner >= 0)
            for (int step = 1; step < Lanes; step++) begin
              int candidate;
              candidate = (output_last_lane[j] + step) % Lanes;
              if (candidate == winner)
                break;
              if (sure[candidate])
                return $sformatf("output %0d: grant at edge %0d went to lane %0d ahead of lane %0d",
                                 j, edge_index, winner, candidate);
            end
        end
        if (winner >= 0) begin
          output_last_grant[j] = edge_index;
          output_last_lane[j]  = winner;
        end
      end
      return "";
    endfunction
  endclass

endpackage
