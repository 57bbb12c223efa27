// ============================================================================
// sic_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module sic_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // Held inactive in test mode so that shift and capture see no reset
  assign clear_n = reset_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_sync_n = second_stage | test_mode;

endmodule
