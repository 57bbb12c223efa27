// ============================================================================
// standin_east.sv  East port against its mutant, behind the sequencer
// ============================================================================

module standin_east (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       strobe,
  input logic                       start,
  input logic [63:0]                sample_data,
  input logic                       term_valid,
  input logic [1:0][3:0][1:0][14:0] term
);

  logic [6:0]  cycle, next_cycle;
  logic [14:0] chip_count;
  logic [8:0]  age;
  logic        started, step, despread_active, spread_active, regen_active, output_active;
  logic        valid_a, sync_a, valid_b, sync_b;
  logic [63:0] data_a, data_b;
  logic        unclocked;

  standin_reset u_reset (.clk (clk), .rst_n (rst_n), .unclocked (unclocked));

  sic_stage_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .strobe (strobe), .start (start), .cycle (cycle),
    .next_cycle (next_cycle), .started (started), .step (step), .chip_count (chip_count),
    .age (age), .despread_active (despread_active), .spread_active (spread_active),
    .regen_active (regen_active), .output_active (output_active)
  );

  sic_stage_east u_original (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count),
    .output_active (output_active), .sample_data (sample_data), .term_valid (term_valid),
    .term (term), .res_out_valid (valid_a), .res_out_sync (sync_a), .res_out_data (data_a)
  );

  sic_stage_east_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count),
    .output_active (output_active), .sample_data (sample_data), .term_valid (term_valid),
    .term (term), .res_out_valid (valid_b), .res_out_sync (sync_b), .res_out_data (data_b)
  );

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // The residual sums of both copies are compared as well, once an edge has
  // come under rst_n. Without them the port comparison is not inductive.
  always @* begin
    if (rst_n) begin
      port_equal: assert ({valid_a, sync_a, data_a} == {valid_b, sync_b, data_b});
    end
    if (!unclocked) begin
      state_equal: assert (u_original.residual == u_mutant.residual &&
                           {u_original.res_out_valid, u_original.res_out_sync, u_original.res_out_data} ==
                           {u_mutant.res_out_valid, u_mutant.res_out_sync, u_mutant.res_out_data});
    end
  end

endmodule
