// ============================================================================
// sic_residual_egress.sv  Stage 3 east port capture and residual FIFO
// ============================================================================

module sic_residual_egress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fifo_reset_n,
  input  logic        port_valid,
  input  logic        port_sync,
  input  logic [63:0] port_data,
  output logic        egress_valid,
  output logic        egress_sync,
  output logic [63:0] egress_data,
  output logic        overflow,

  input  logic        clk_mdms,
  input  logic        mdms_reset_n,
  output logic        res_valid,
  output logic        res_sync,
  output logic [63:0] res_data
);

  logic        write_active;
  logic        write_full;
  logic [64:0] fifo_word;
  logic [3:0]  read_level;
  logic        present;

  // ---------------------------------------------------------------------------
  // East port register of stage 3
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      egress_valid <= 1'b0;
      egress_sync  <= 1'b0;
      egress_data  <= '0;
      overflow     <= 1'b0;
    end else begin
      egress_valid <= port_valid;
      overflow     <= egress_valid & write_active & write_full;
      if (port_valid) begin
        egress_sync <= port_sync;
        egress_data <= port_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Residual FIFO and output register
  // ---------------------------------------------------------------------------

  sic_async_fifo #(
    .WIDTH (65)
  ) u_residual_fifo (
    .write_clk     (clk),
    .write_reset_n (fifo_reset_n),
    .write_enable  (egress_valid),
    .write_data    ({egress_sync, egress_data}),
    .write_active  (write_active),
    .write_full    (write_full),
    .read_clk      (clk_mdms),
    .read_reset_n  (mdms_reset_n),
    .read_enable   (1'b1),
    .read_data     (fifo_word),
    .read_level    (read_level)
  );

  assign present = (read_level != 4'd0);

  always_ff @(posedge clk_mdms or negedge mdms_reset_n) begin
    if (!mdms_reset_n) begin
      res_valid <= 1'b0;
      res_sync  <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= present;
      if (present) begin
        res_sync <= fifo_word[64];
        res_data <= fifo_word[63:0];
      end
    end
  end

endmodule
