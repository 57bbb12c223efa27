// ============================================================================
// sic_clock_buffer.sv  Named kit buffer on a clock net
// ============================================================================

module sic_clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  sg13g2_buf_8 u_cell (
    .A (clk),
    .X (buffered_clk)
  );

endmodule
