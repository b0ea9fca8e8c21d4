// ============================================================================
// wds_secded_encode.sv  Check bits of the (72,64) SEC-DED code
// ============================================================================

module wds_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits sit at code positions 3, 5, 6, 7, 9 and upward, skipping each
  // power of two. The mask of check bit n below 7 holds the data bits whose
  // position has bit n set.
  function automatic logic [63:0] check_mask(input logic [3:0] check_index);
    logic [63:0] mask;
    logic [6:0]  code;
    int          data_index;
    mask       = '0;
    data_index = 0;
    for (int position = 3; position < 72; position++) begin
      code = 7'(position);
      if ((code & (code - 7'd1)) != 7'd0) begin
        if (check_index == 4'd7) begin
          mask[data_index] = ~^code;
        end else begin
          mask[data_index] = code[check_index[2:0]];
        end
        data_index++;
      end
    end
    return mask;
  endfunction

  // The overall parity covers every data bit and c[6:0], so a data bit
  // enters c[7] once plus once per set bit of its position. Taking c[7]
  // straight from the data bits of even weight keeps its XOR tree as
  // shallow as the others.
  for (genvar index = 0; index < 8; index++) begin : g_check
    localparam logic [63:0] MASK = check_mask(4'(index));
    assign check[index] = ^(data & MASK);
  end

endmodule
