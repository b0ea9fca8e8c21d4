// ============================================================================
// wds_strobe.sv  Write strobe, inverted core clock
// ============================================================================

module wds_strobe (
  input  logic clk,
  output logic strobe
);

  // A kit cell, so that the flow can find u_inverter and add the strobe
  // delay cells after it.
  INVx2_ASAP7_75t_R u_inverter (
    .A (clk),
    .Y (strobe)
  );

endmodule
