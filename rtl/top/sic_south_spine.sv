// ============================================================================
// sic_south_spine.sv  Soft symbol collection and symbol FIFO
// ============================================================================

module sic_south_spine (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            fifo_reset_n,
  input  logic [3:0]      port_valid,
  input  logic [3:0][21:0] port_data,
  output logic            overflow,

  input  logic            clk_mdms,
  input  logic            mdms_reset_n,
  output logic            sym_valid,
  output logic [21:0]     sym_data
);

  logic [3:0]       south_valid;
  logic [3:0][21:0] south_data;
  logic             merged_valid;
  logic [21:0]      merged_data;
  logic [21:0]      merge;
  logic             write_active;
  logic             write_full;
  logic [21:0]      fifo_word;
  logic [3:0]       read_level;
  logic             present;

  // ---------------------------------------------------------------------------
  // South port registers and merge
  // ---------------------------------------------------------------------------

  // The partitions' slots never share a cycle, so an OR merges them
  always_comb begin
    merge = '0;
    for (int stage = 0; stage < 4; stage++) begin
      merge = merge | (south_data[stage] & {22{south_valid[stage]}});
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      south_valid  <= '0;
      south_data   <= '0;
      merged_valid <= 1'b0;
      merged_data  <= '0;
      overflow     <= 1'b0;
    end else begin
      south_valid  <= port_valid;
      south_data   <= port_data;
      merged_valid <= |south_valid;
      merged_data  <= merge;
      overflow     <= merged_valid & write_active & write_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol FIFO and output register
  // ---------------------------------------------------------------------------

  sic_async_fifo #(
    .WIDTH (22)
  ) u_symbol_fifo (
    .write_clk     (clk),
    .write_reset_n (fifo_reset_n),
    .write_enable  (merged_valid),
    .write_data    (merged_data),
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
      sym_valid <= 1'b0;
      sym_data  <= '0;
    end else begin
      sym_valid <= present;
      if (present) begin
        sym_data <= fifo_word;
      end
    end
  end

endmodule
