// ============================================================================
// wds_staging.sv  Staging SRAMs, read pipeline and write ports of a channel
// ============================================================================

module wds_staging #(
  parameter logic [2:0] CHANNEL = 3'd0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              take,
  input  logic [7:0]        granted,
  input  logic [4:0]        free_slot,
  input  logic [7:0]        lane_beat_valid,
  input  logic [7:0][159:0] lane_beat,

  output logic              stg_report,
  output logic [4:0]        stg_report_slot,
  output logic [8:0]        stg_report_key,

  input  logic              rel_valid,
  input  logic [6:0]        rel_addr,
  input  logic              rel_port,
  input  logic              rel_direct,
  input  logic [8:0]        rel_key,
  output logic              rel_mismatch,

  output logic [1:0][63:0]  wp_data,
  output logic [1:0][7:0]   wp_check,
  output logic [1:0]        wp_valid,
  output logic [1:0]        wp_strobe
);

  logic         select_clk;
  logic [7:0]   select;
  logic [4:0]   slot;
  logic         receiving;
  logic [159:0] beat;
  logic         beat_valid;
  logic [1:0]   beat_index;

  logic         write_clk;
  logic         write_enable;
  logic [6:0]   write_addr;
  logic [159:0] write_beat;

  logic         read_clk;
  logic         read_enable;
  logic [6:0]   read_addr;
  logic         read_port;
  logic         read_direct;
  logic [8:0]   read_key;

  logic [63:0]  read_low;
  logic [63:0]  read_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  read_check;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         fetch_valid;
  logic         fetch_port;
  logic         fetch_direct;
  logic [8:0]   fetch_key;
  logic [1:0]   fetch_beat;
  logic [15:0]  expected_tag;

  logic         held_valid;
  logic         held_port;
  logic         held_direct;
  logic         tail_valid;
  logic         tail_port;

  logic [1:0]   hold_load;
  logic [1:0]   take_sram;
  logic [1:0]   take_low;
  logic [1:0]   take_high;

  // --------------------------------------------------------------------------
  // Crossbar output
  // --------------------------------------------------------------------------

  // Lane and slot of the granted burst. The slot taken is the one offered
  // while stg_take is high.
  wds_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= granted;
    slot   <= free_slot;
  end

  // Beat select
  always_comb begin
    beat = '0;
    for (int lane = 0; lane < 8; lane++) begin
      beat = beat | ({160{select[lane]}} & lane_beat[lane]);
    end
  end

  // The select register keeps the lane after the burst, and that lane may
  // next stream to another channel, so only four beats are taken per grant.
  assign beat_valid = receiving & |(select & lane_beat_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
    end else if (take) begin
      receiving <= 1'b1;
    end else if (beat_valid && beat_index == 2'd3) begin
      receiving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || take) begin
      beat_index <= 2'd0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  // Output register, one row write per beat. The gate opens for the whole
  // burst on the local receiving register, not on beat_valid: that comes
  // from a partition across the die, and with the gate's clock pin ahead of
  // its registers it missed the gate's setup at SS. Between beats the
  // register loads an unused value, since the SRAMs and the report read it
  // only in the cycle after a beat (write_enable).
  wds_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (receiving),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_beat <= beat;
    write_addr <= {slot, beat_index};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= beat_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Written-burst report
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_report <= 1'b0;
    end else begin
      stg_report <= write_enable & (write_addr[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    stg_report_slot <= write_addr[6:2];
    stg_report_key  <= write_beat[152:144];
  end

  // --------------------------------------------------------------------------
  // Staging SRAMs
  // --------------------------------------------------------------------------

  wds_stage_ram u_ram_low (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_beat[63:0]),
    .write_mask   ({64{1'b1}}),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_low)
  );

  wds_stage_ram u_ram_high (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_beat[127:64]),
    .write_mask   ({64{1'b1}}),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_high)
  );

  // Check bits and routing tag in the low 32 bits, upper half never written
  wds_stage_ram u_ram_check (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({32'd0, write_beat[159:128]}),
    .write_mask   ({32'd0, {32{1'b1}}}),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_check)
  );

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Read address register
  wds_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rel_valid),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr   <= rel_addr;
    read_port   <= rel_port;
    read_direct <= rel_direct;
    read_key    <= rel_key;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= rel_valid;
    end
  end

  // SRAM access
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_port   <= read_port;
    fetch_direct <= read_direct;
    fetch_key    <= read_key;
    fetch_beat   <= read_addr[1:0];
  end

  // Beat in the holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      held_valid <= fetch_valid;
      tail_valid <= held_valid & ~held_direct;
    end
  end

  always_ff @(posedge clk) begin
    held_port   <= fetch_port;
    held_direct <= fetch_direct;
    tail_port   <= held_port;
  end

  // Routing tag check
  assign expected_tag = {2'b00, CHANNEL, fetch_beat, fetch_key};

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_mismatch <= 1'b0;
    end else begin
      rel_mismatch <= fetch_valid & (read_check[31:16] != expected_tag);
    end
  end

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------

  // Half-beat steps by port
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      hold_load[port] = fetch_valid & (fetch_port == 1'(port));
      take_sram[port] = hold_load[port] & fetch_direct;
      take_low[port]  = held_valid & (held_port == 1'(port)) & ~held_direct;
      take_high[port] = (held_valid & (held_port == 1'(port)) & held_direct)
                      | (tail_valid & (tail_port == 1'(port)));
    end
  end

  wds_write_port u_port_pc0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .hold_load  (hold_load[0]),
    .read_data  ({read_high, read_low}),
    .read_check (read_check[15:0]),
    .take_sram  (take_sram[0]),
    .take_low   (take_low[0]),
    .take_high  (take_high[0]),
    .wp_data    (wp_data[0]),
    .wp_check   (wp_check[0]),
    .wp_valid   (wp_valid[0]),
    .wp_strobe  (wp_strobe[0])
  );

  wds_write_port u_port_pc1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .hold_load  (hold_load[1]),
    .read_data  ({read_high, read_low}),
    .read_check (read_check[15:0]),
    .take_sram  (take_sram[1]),
    .take_low   (take_low[1]),
    .take_high  (take_high[1]),
    .wp_data    (wp_data[1]),
    .wp_check   (wp_check[1]),
    .wp_valid   (wp_valid[1]),
    .wp_strobe  (wp_strobe[1])
  );

endmodule
