// ============================================================================
// sic_sync2.sv  Two-flop synchronizer
// ============================================================================

module sic_sync2 #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
