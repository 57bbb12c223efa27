// ============================================================================
// sic_chip_timer.sv  Chip period counter with rate adjustment
// ============================================================================

module sic_chip_timer (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       running,
  input  logic [3:0] level,
  output logic [6:0] cycle,
  output logic       boundary
);

  // Last cycle of a period of 97, 96 and 95 cycles
  localparam logic [6:0] LAST_SLOW    = 7'd96;
  localparam logic [6:0] LAST_NOMINAL = 7'd95;
  localparam logic [6:0] LAST_FAST    = 7'd94;

  logic [6:0] period_last;
  logic [6:0] next_last;

  assign boundary = (cycle == period_last);

  always_comb begin
    if (!running) begin
      next_last = LAST_NOMINAL;
    end else if (level <= 4'd2) begin
      next_last = LAST_SLOW;
    end else if (level >= 4'd6) begin
      next_last = LAST_FAST;
    end else begin
      next_last = LAST_NOMINAL;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle       <= '0;
      period_last <= LAST_NOMINAL;
    end else if (boundary) begin
      cycle       <= '0;
      period_last <= next_last;
    end else begin
      cycle <= cycle + 7'd1;
    end
  end

endmodule
