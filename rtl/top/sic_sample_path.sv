// ============================================================================
// sic_sample_path.sv  Sample FIFO, chip count and stage 0 feed
// ============================================================================

module sic_sample_path (
  input  logic        clk_mdmn,
  input  logic        mdmn_reset_n,
  input  logic        smp_valid,
  input  logic        smp_sync,
  input  logic [63:0] smp_data,

  input  logic        clk,
  input  logic        reset_n,
  input  logic [6:0]  cycle,
  input  logic        boundary,

  output logic [3:0]  level,
  output logic        running,
  output logic [14:0] chip,
  output logic        stage_valid,
  output logic        stage_sync,
  output logic [63:0] stage_data,
  output logic        overflow,
  output logic        underflow,
  output logic        sync_error
);

  // The top counts cycles two ahead of the partitions (spine registers A
  // and B), so these load the feed register for partition cycles 80 and 82.
  localparam logic [6:0] FIRST_SLOT  = 7'd81;
  localparam logic [6:0] SECOND_SLOT = 7'd83;
  localparam logic [3:0] START_LEVEL = 4'd4;

  logic        seen_sync;
  logic        accept;
  logic        write_active;
  logic        write_full;
  logic        overflow_toggle;
  logic        overflow_toggle_synced;
  logic        overflow_toggle_seen;
  logic [64:0] fifo_word;
  logic        read_slot;
  logic        second_half;
  logic        present;
  logic        position_zero;

  // ---------------------------------------------------------------------------
  // Write side: drop until the first sync word
  // ---------------------------------------------------------------------------

  assign accept = smp_valid & (seen_sync | smp_sync);

  always_ff @(posedge clk_mdmn or negedge mdmn_reset_n) begin
    if (!mdmn_reset_n) begin
      seen_sync       <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (smp_valid & smp_sync & write_active) begin
        seen_sync <= 1'b1;
      end
      if (accept & write_active & write_full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  sic_async_fifo #(
    .WIDTH         (65),
    .READER_CLEARS (1'b1)
  ) u_sample_fifo (
    .write_clk     (clk_mdmn),
    .write_reset_n (mdmn_reset_n),
    .write_enable  (accept),
    .write_data    ({smp_sync, smp_data}),
    .write_active  (write_active),
    .write_full    (write_full),
    .read_clk      (clk),
    .read_reset_n  (reset_n),
    .read_enable   (read_slot),
    .read_data     (fifo_word),
    .read_level    (level)
  );

  // ---------------------------------------------------------------------------
  // Overflow event into the core
  // ---------------------------------------------------------------------------

  // clk_mdmn is slower than clk_core, so every toggle level is seen
  sic_sync2 u_overflow_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (overflow_toggle),
    .q       (overflow_toggle_synced)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow_toggle_seen <= 1'b0;
      overflow             <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_synced;
      overflow             <= overflow_toggle_synced ^ overflow_toggle_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Start and chip count n0
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      chip    <= '0;
    end else if (boundary) begin
      if (!running) begin
        running <= (level >= START_LEVEL);
        chip    <= '0;
      end else begin
        chip <= chip + 15'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0 feed
  // ---------------------------------------------------------------------------

  assign read_slot     = running & ((cycle == FIRST_SLOT) | (cycle == SECOND_SLOT));
  assign second_half   = (cycle == SECOND_SLOT);
  assign present       = (level != 4'd0);
  assign position_zero = (chip == 15'd0) & ~second_half;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_sync  <= 1'b0;
      stage_data  <= '0;
      underflow   <= 1'b0;
      sync_error  <= 1'b0;
    end else begin
      stage_valid <= read_slot;
      underflow   <= read_slot & ~present;
      sync_error  <= read_slot & present & fifo_word[64] & ~position_zero;
      if (read_slot) begin
        stage_sync <= present & fifo_word[64] & position_zero;
        stage_data <= present ? fifo_word[63:0] : '0;
      end
    end
  end

endmodule
