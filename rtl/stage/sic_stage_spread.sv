// ============================================================================
// sic_stage_spread.sv  Decision store and history word
// ============================================================================

module sic_stage_spread #(
  parameter int USERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [6:0]            next_cycle,
  input  logic [7:0]            chip_count,
  input  logic                  spread_active,
  input  logic [USERS-1:0]      chip_a,
  input  logic [USERS-1:0]      chip_b,
  input  logic [USERS-1:0]      walsh,
  input  logic [USERS-1:0][1:0] factor,
  input  logic [USERS-1:0]      enable,
  input  logic                  decision,
  input  logic [2:0]            decision_user,
  input  logic                  decision_hard,
  output logic                  history_write,
  output logic [7:0]            history_address,
  output logic [31:0]           history_data
);

  localparam logic [6:0] WRITE_CYCLE = 7'd66;

  // --------------------------------------------------------------------------
  // Decision store
  // --------------------------------------------------------------------------

  // A symbol's decision is kept at the 16-chip block of its last chip, in a
  // ring of 8 blocks. The spreading chip n-128 trails the newest decision
  // (chip n-64) by 1 to 4 blocks, so no entry is overwritten before use.
  logic [USERS-1:0][7:0] store;
  logic [2:0]            write_block;

  assign write_block = {~chip_count[6], chip_count[5:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
    end else if (decision) begin
      store[decision_user][write_block] <= decision_hard;
    end
  end

  // --------------------------------------------------------------------------
  // History word for chip n-128
  // --------------------------------------------------------------------------

  logic [31:0] word;

  for (genvar user = 0; user < USERS; user++) begin : g_user
    logic [2:0] read_block;

    assign read_block       = (factor[user] == 2'd0) ? chip_count[6:4] : (factor[user] == 2'd1) ? {chip_count[6:5], 1'b1} : {chip_count[6], 2'b11};
    assign word[4*user +: 4] = {enable[user], walsh[user] ^ store[user][read_block], chip_b[user], chip_a[user]};
  end

  if (USERS < 8) begin : g_idle
    assign word[31:4*USERS] = '0;
  end

  assign history_write   = spread_active && (next_cycle == WRITE_CYCLE);
  assign history_address = {~chip_count[7], chip_count[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_data <= 32'd0;
    end else if (history_write) begin
      history_data <= word;
    end
  end

endmodule
