// ============================================================================
// wds_command_port.sv  East command notice registers
// ============================================================================

module wds_command_port (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      cmd_valid,
  input  logic [47:0]     cmd_tag,
  input  logic [7:0]      cmd_pc,
  input  logic [15:0]     cmd_sid,
  output logic [7:0]      chan_cmd_valid,
  output logic [7:0][5:0] chan_cmd_tag,
  output logic [7:0]      chan_cmd_pc,
  output logic [7:0][1:0] chan_cmd_sid
);

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_cmd_valid <= '0;
    end else begin
      chan_cmd_valid <= cmd_valid;
    end
  end

  // Key fields, read by the partition only with valid
  always_ff @(posedge clk) begin
    chan_cmd_tag <= cmd_tag;
    chan_cmd_pc  <= cmd_pc;
    chan_cmd_sid <= cmd_sid;
  end

endmodule
