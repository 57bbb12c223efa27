// ============================================================================
// sic_pll_model.sv  Behavioural PLL, six times the reference
// ============================================================================

module sic_pll (
  input  logic REF,
  input  logic RST_N,
  output logic CLK,
  output logic LOCK
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MULTIPLY   = 6;
  localparam int LOCK_EDGES = 32;

  realtime last_edge;
  realtime ref_period;
  realtime half_period;
  bit      edge_seen;
  int      edge_count;

  // LOCK starts high and falls at the first reset, because a two-state
  // simulator resets the lock-gated synchronizers only on an edge.
  initial begin
    CLK        = 1'b0;
    LOCK       = 1'b1;
    edge_seen  = 1'b0;
    edge_count = 0;
    ref_period = 0.0;
  end

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  always @(negedge RST_N) begin
    CLK        = 1'b0;
    LOCK       = 1'b0;
    edge_seen  = 1'b0;
    edge_count = 0;
  end

  // ---------------------------------------------------------------------------
  // Period measurement and output burst
  // ---------------------------------------------------------------------------

  // Each reference edge starts six output cycles. The last low half is not
  // waited for, so that rounding of the half period can never make the block
  // miss the next reference edge.
  always @(posedge REF) begin
    if (RST_N === 1'b1) begin
      if (edge_seen) begin
        ref_period  = $realtime - last_edge;
        half_period = ref_period / (2.0 * MULTIPLY);
      end
      last_edge = $realtime;
      edge_seen = 1'b1;
      if (edge_count < LOCK_EDGES) begin
        edge_count = edge_count + 1;
      end

      if (ref_period > 0.0) begin
        for (int cycle = 0; cycle < MULTIPLY; cycle++) begin
          if (RST_N !== 1'b1) begin
            break;
          end
          CLK = 1'b1;
          #(half_period);
          CLK = 1'b0;

          // Lock rises on a falling output edge to avoid a race with the
          // synchronizer that samples it on the rising edge
          if (cycle == 0 && edge_count == LOCK_EDGES && RST_N === 1'b1) begin
            LOCK = 1'b1;
          end
          if (RST_N !== 1'b1) begin
            break;
          end
          if (cycle < MULTIPLY - 1) begin
            #(half_period);
          end
        end
      end
    end
  end

endmodule
