// ============================================================================
// wds_lane_capture.sv  Lane pin registers on the forwarded clock
// ============================================================================

module wds_lane_capture (
  input  logic         lane_clk,
  input  logic         lane_rst,
  input  logic         lane_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  lane_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] lane_data,
  output logic         capture_valid,
  output logic         capture_training,
  output logic [12:0]  capture_header,
  output logic [127:0] capture_data
);

  logic [3:0] capture_type;

  // Pin registers
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
    end
  end

  // The reserved header bits 27:13 are not captured, because nothing reads
  // them.
  always_ff @(posedge lane_clk) begin
    capture_type   <= lane_header[31:28];
    capture_header <= lane_header[12:0];
    capture_data   <= lane_data;
  end

  assign capture_training = &capture_type;

endmodule
