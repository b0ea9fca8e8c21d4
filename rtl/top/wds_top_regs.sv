// ============================================================================
// wds_top_regs.sv  Block identity, scratch and grant count registers
// ============================================================================

module wds_top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_exists,
  input  logic [7:0]  stg_take
);

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h01;
  localparam logic [7:0]  ADDR_GRANTS  = 8'h02;
  localparam logic [15:0] BLOCK_ID     = 16'h5744;

  logic [15:0] scratch;
  logic [15:0] grants;
  logic [3:0]  new_grants;
  logic [3:0]  grant_count;
  logic        write_scratch;
  logic        clear_grants;

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    case (reg_addr)
      ADDR_ID: begin
        reg_rdata  = BLOCK_ID;
        reg_exists = 1'b1;
      end
      ADDR_SCRATCH: begin
        reg_rdata  = scratch;
        reg_exists = 1'b1;
      end
      ADDR_GRANTS: begin
        reg_rdata  = grants;
        reg_exists = 1'b1;
      end
      default: begin
        reg_rdata  = 16'h0000;
        reg_exists = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Register write
  // --------------------------------------------------------------------------

  assign write_scratch = reg_access & reg_write & (reg_addr == ADDR_SCRATCH);
  assign clear_grants  = reg_access & reg_write & (reg_addr == ADDR_GRANTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 16'h0000;
    end else if (write_scratch) begin
      scratch <= reg_wdata;
    end
  end

  // Grant count, all outputs
  always_comb begin
    new_grants = 4'd0;
    for (int channel = 0; channel < 8; channel++) begin
      new_grants = new_grants + 4'(stg_take[channel]);
    end
  end

  // The count of one cycle is registered before the add to keep the
  // popcount and the 16-bit carry in separate cycles. A clearing write
  // keeps the count already in that register.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_count <= 4'd0;
      grants      <= 16'h0000;
    end else begin
      grant_count <= new_grants;
      if (clear_grants) begin
        grants <= 16'(grant_count);
      end else begin
        grants <= grants + 16'(grant_count);
      end
    end
  end

endmodule
