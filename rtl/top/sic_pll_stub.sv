// ============================================================================
// sic_pll_stub.sv  PLL black box for synthesis
// ============================================================================

module sic_pll (
  input  logic REF,
  input  logic RST_N,
  output logic CLK,
  output logic LOCK
);

endmodule
