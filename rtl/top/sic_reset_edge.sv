// ============================================================================
// sic_reset_edge.sv  Reset synchronizer that asserts at a clock edge
// ============================================================================

module sic_reset_edge #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear_n,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic              raw_n;
  logic              hold_n;
  logic              entry;
  logic [STAGES-1:0] stages;

  // The port clears only the entry flop. The chain samples it, so the reset
  // asserts, as it releases, at a clock edge. clear_n comes from registers of
  // this clock and clears the chain at once. Test mode holds both inactive.
  assign raw_n  = reset_n | test_mode;
  assign hold_n = clear_n | test_mode;

  always_ff @(posedge clk or negedge raw_n) begin
    if (!raw_n) begin
      entry <= 1'b0;
    end else begin
      entry <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], entry};
    end
  end

  assign reset_sync_n = stages[STAGES-1] | test_mode;

endmodule
