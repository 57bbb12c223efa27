// ============================================================================
// standin_reset.sv  Reset discipline of a partition's core reset
// ============================================================================

// rst_n is low from the start, is asserted at any time, and is released by
// the top's two-flop synchronizer, so it stays low for at least two edges.
// unclocked is high while rst_n is low and no edge has come under it yet,
// which is when a register without its asynchronous clear may still differ.
module standin_reset (
  input  logic clk,
  input  logic rst_n,
  output logic unclocked
);

  logic       first     = 1'b1;
  logic       was_high  = 1'b0;
  logic [1:0] low_edges = 2'd0;

  always @(posedge clk) begin
    first     <= 1'b0;
    was_high  <= rst_n;
    low_edges <= rst_n ? 2'd0 : (low_edges == 2'd3) ? 2'd3 : low_edges + 2'd1;
  end

  assign unclocked = !rst_n && (first || was_high);

  always @* begin
    if (first) assume (!rst_n);
    if (rst_n && !was_high) assume (low_edges >= 2'd2);
  end

endmodule
