// ============================================================================
// sic_stage_south.sv  Soft symbol hold and south port slots
// ============================================================================

module sic_stage_south #(
  parameter int USERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  stage_id,
  input  logic        strobe,
  input  logic [6:0]  next_cycle,
  input  logic        decision_send,
  input  logic [2:0]  decision_user,
  input  logic [15:0] decision_soft,
  input  logic        decision_hard,
  output logic        sym_valid,
  output logic [21:0] sym_data
);

  // --------------------------------------------------------------------------
  // Symbol hold, one per user
  // --------------------------------------------------------------------------

  // A user decides at most once in 16 periods, so one hold register is
  // enough. A symbol waits for the strobe before its slot may take it.
  logic [USERS-1:0][16:0] hold;
  logic [USERS-1:0]       waiting;
  logic [USERS-1:0]       ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold    <= '0;
      waiting <= '0;
      ready   <= '0;
    end else begin
      if (strobe) begin
        ready   <= waiting;
        waiting <= '0;
      end
      if (decision_send) begin
        hold[decision_user]    <= {decision_hard, decision_soft};
        waiting[decision_user] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // South port, user u of stage k at cycle 1 + 3(8k + u)
  // --------------------------------------------------------------------------

  logic [USERS-1:0] available;
  logic [USERS-1:0] slot;
  logic [21:0]      slot_word;

  // The slot at cycle 1 is loaded in cycle 0, before ready has taken over
  assign available = strobe ? waiting : ready;

  for (genvar user = 0; user < USERS; user++) begin : g_slot
    logic [6:0] slot_cycle;

    assign slot_cycle = 7'd1 + 7'd24 * {5'd0, stage_id} + 7'(3 * user);
    assign slot[user] = available[user] && (next_cycle == slot_cycle);
  end

  always_comb begin
    slot_word = 22'd0;
    for (int user = 0; user < USERS; user++) begin
      if (slot[user]) begin
        slot_word = {stage_id, 3'(user), hold[user]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data  <= 22'd0;
    end else begin
      sym_valid <= |slot;
      if (|slot) begin
        sym_data <= slot_word;
      end
    end
  end

endmodule
