// ============================================================================
// wds_ring_node.sv  Register ring node with core-domain handshake
// ============================================================================

module wds_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_exists
);

  // Frame byte 0
  localparam logic [1:0] KIND_WRITE    = 2'b01;
  localparam logic [1:0] KIND_READ     = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  localparam logic [1:0] STATUS_DONE     = 2'b00;
  localparam logic [1:0] STATUS_IN_RESET = 2'b01;
  localparam logic [1:0] STATUS_NO_REG   = 2'b10;

  logic [1:0]  position;
  logic        request;
  logic        take;
  logic        capture;
  logic        captured;
  logic        pending;
  logic        req;
  logic        sending;
  logic [1:0]  send_position;
  logic [1:0]  status;
  logic        request_write;
  logic [7:0]  address;
  logic [15:0] data;
  logic [7:0]  response_byte;
  logic        core_rst_ring;
  logic        ack_ring;
  logic        req_core;
  logic        core_rst_return;
  logic        reset_seen_by_ring;
  logic        handshake_ready;
  logic        request_seen_low;
  logic        ack;
  logic [15:0] core_rdata;
  logic        core_missing;

  // ==========================================================================
  // Ring side, frame in
  // ==========================================================================

  assign request  = (ring_in_data[5:4] == KIND_WRITE) | (ring_in_data[5:4] == KIND_READ);
  assign take     = ring_in_valid & (position == 2'd0) & request & (ring_in_data[3:0] == 4'd0);
  assign captured = ring_in_valid & capture & (position == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      position <= 2'd0;
    end else if (ring_in_valid) begin
      position <= position + 2'd1;
    end else begin
      position <= 2'd0;
    end
  end

  // Hop count 0 requests
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      capture <= 1'b0;
    end else if (take) begin
      capture <= 1'b1;
    end else if (!ring_in_valid || position == 2'd3) begin
      capture <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= (ring_in_data[5:4] == KIND_WRITE);
    end
    if (capture && ring_in_valid && position == 2'd1) begin
      address <= ring_in_data;
    end
  end

  // The data register takes the request data and then the read data, which
  // goes back in the response.
  always_ff @(posedge ring_clk) begin
    if (capture && ring_in_valid && position == 2'd2) begin
      data[7:0] <= ring_in_data;
    end else if (pending && req && ack_ring && !request_write && !core_missing) begin
      data[7:0] <= core_rdata[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (captured) begin
      data[15:8] <= ring_in_data;
    end else if (pending && req && ack_ring && !request_write && !core_missing) begin
      data[15:8] <= core_rdata[15:8];
    end
  end

  // ==========================================================================
  // Ring side, handshake
  // ==========================================================================

  wds_sync u_core_rst_sync (
    .clk (ring_clk),
    .d   (core_rst),
    .q   (core_rst_ring)
  );

  wds_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  // A new request is raised only after the acknowledge of the previous one
  // has fallen, which a ring reset in mid-handshake can leave high.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else if (captured) begin
      pending <= ~core_rst_ring;
    end else if (pending && req && ack_ring) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else if (pending && core_rst_ring) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else if (pending && !ack_ring) begin
      req     <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (captured) begin
      status <= STATUS_IN_RESET;
    end else if (pending && req && ack_ring) begin
      status <= core_missing ? STATUS_NO_REG : STATUS_DONE;
    end else if (pending && core_rst_ring) begin
      status <= STATUS_IN_RESET;
    end
  end

  // ==========================================================================
  // Ring side, frame out
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sending <= 1'b0;
    end else if ((captured && core_rst_ring) || (pending && ((req && ack_ring) || core_rst_ring))) begin
      sending <= 1'b1;
    end else if (send_position == 2'd3) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !sending) begin
      send_position <= 2'd0;
    end else begin
      send_position <= send_position + 2'd1;
    end
  end

  always_comb begin
    case (send_position)
      2'd0:    response_byte = {status, KIND_RESPONSE, 4'd0};
      2'd1:    response_byte = address;
      2'd2:    response_byte = data[7:0];
      default: response_byte = data[15:8];
    endcase
  end

  // Passed bytes and response
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_byte;
    end else begin
      ring_out_valid <= ring_in_valid & ~take & ~capture;
      if (ring_in_valid && position == 2'd0 && request) begin
        ring_out_data <= {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  wds_sync u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_core)
  );

  // A short core reset can end before the ring side sees its copy, and a
  // request pending when that copy rises is answered as in reset. The core
  // side therefore waits until the copy has come back high and fallen
  // again, and then takes only a request that it has seen low since.
  wds_sync u_core_rst_return (
    .clk (core_clk),
    .d   (core_rst_ring),
    .q   (core_rst_return)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen_by_ring <= 1'b0;
    end else if (core_rst_return) begin
      reset_seen_by_ring <= 1'b1;
    end
  end

  assign handshake_ready = reset_seen_by_ring & ~core_rst_return;

  always_ff @(posedge core_clk) begin
    if (core_rst || !handshake_ready) begin
      request_seen_low <= 1'b0;
    end else if (!req_core) begin
      request_seen_low <= 1'b1;
    end
  end

  // The request fields are ring registers that stay still while req is high.
  assign reg_access = req_core & request_seen_low & ~ack & ~core_rst;
  assign reg_write  = request_write;
  assign reg_addr   = address;
  assign reg_wdata  = data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_core & request_seen_low;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_access) begin
      core_rdata   <= reg_rdata;
      core_missing <= ~reg_exists;
    end
  end

endmodule
