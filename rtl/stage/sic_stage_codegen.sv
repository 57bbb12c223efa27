// ============================================================================
// sic_stage_codegen.sv  Short PN, long code and Walsh chips
// ============================================================================

module sic_stage_codegen #(
  parameter int USERS  = 8,
  parameter int OFFSET = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   step,
  input  logic [14:0]            chip_count,
  input  logic [USERS-1:0][41:0] mask,
  input  logic [USERS-1:0][5:0]  walsh_index,
  input  logic [USERS-1:0][1:0]  factor,
  output logic [USERS-1:0]       chip_a,
  output logic [USERS-1:0]       chip_b,
  output logic [USERS-1:0]       walsh
);

  localparam logic [14:0] SHORT_I_TAPS  = 15'h23A1;
  localparam logic [14:0] SHORT_Q_TAPS  = 15'h1C79;
  localparam logic [41:0] LONG_TAPS     = 42'h0A8E6F04EF;
  localparam logic [14:0] SHORT_I_START = 15'h5C95;
  localparam logic [14:0] SHORT_Q_START = 15'h5D79;
  localparam logic [41:0] LONG_START    = 42'd1;

  // The chip n-OFFSET is 32,767 (the inserted zero) exactly when the next
  // step starts the short PN again at chip 0.
  localparam logic [14:0] FINAL_COUNT   = 15'(OFFSET - 1);

  logic [14:0] short_i;
  logic [14:0] short_q;
  logic [41:0] long_state;
  logic        long_aligned;
  logic        final_chip;
  logic        in_phase;
  logic        quadrature;

  assign final_chip = chip_count == FINAL_COUNT;
  assign in_phase   = !final_chip && short_i[0];
  assign quadrature = !final_chip && short_q[0];

  // --------------------------------------------------------------------------
  // Sequences, one chip per step
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_i <= SHORT_I_START;
      short_q <= SHORT_Q_START;
    end else if (step && final_chip) begin
      short_i <= SHORT_I_START;
      short_q <= SHORT_Q_START;
    end else if (step) begin
      short_i <= {^(short_i & SHORT_I_TAPS), short_i[14:1]};
      short_q <= {^(short_q & SHORT_Q_TAPS), short_q[14:1]};
    end
  end

  // The long code is loaded at the first chip 0 after the sync only, and
  // then runs on across every PN period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_state   <= LONG_START;
      long_aligned <= 1'b0;
    end else if (step && final_chip && !long_aligned) begin
      long_state   <= LONG_START;
      long_aligned <= 1'b1;
    end else if (step) begin
      long_state   <= {^(long_state & LONG_TAPS), long_state[41:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Chip signs per user
  // --------------------------------------------------------------------------

  for (genvar user = 0; user < USERS; user++) begin : g_user
    logic       long_bit;
    logic [5:0] walsh_mask;

    assign long_bit   = ^(long_state & mask[user]);
    assign walsh_mask = (factor[user] == 2'd0) ? 6'h0F : (factor[user] == 2'd1) ? 6'h1F : 6'h3F;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chip_a[user] <= 1'b0;
        chip_b[user] <= 1'b0;
        walsh[user]  <= 1'b0;
      end else begin
        chip_a[user] <= in_phase ^ long_bit;
        chip_b[user] <= quadrature ^ long_bit;
        walsh[user]  <= ^(walsh_index[user] & walsh_mask & chip_count[5:0]);
      end
    end
  end

endmodule
