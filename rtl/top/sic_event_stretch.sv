// ============================================================================
// sic_event_stretch.sv  Two-cycle stretch of core events for clk_axi
// ============================================================================

module sic_event_stretch #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] events,
  output logic [WIDTH-1:0] stretched
);

  logic [WIDTH-1:0] delayed;

  // The events come from registers. clk_axi samples every other core edge,
  // so each one-cycle pulse is held for a second cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delayed <= '0;
    end else begin
      delayed <= events;
    end
  end

  assign stretched = events | delayed;

endmodule
