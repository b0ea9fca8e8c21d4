// ============================================================================
// fakeregfile_128x64.v  Behavioural model of the staging SRAM macro
// ============================================================================

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // Write port, bit mask
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in)
                        | (wdata_in & wmask_in);

  // Read port, output holds while idle
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

endmodule
