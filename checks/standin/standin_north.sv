// ============================================================================
// standin_north.sv  Spine capture and banks against its mutant
// ============================================================================

module standin_north #(
  parameter int USERS = 6
) (
  input logic clk,
  input logic rst_n,
  input logic [1:0] stage_id,
  input logic nsp_valid,
  input logic nsp_strobe,
  input logic [8:0] nsp_tag,
  input logic [63:0] nsp_data,
  input logic step,
  input logic [14:0] chip_count,
  input logic [4:0] fetch_finger
);

  logic strobe_a, strobe_b;
  logic estimate_write_a, estimate_write_b;
  logic [5:0] estimate_address_a, estimate_address_b;
  logic [63:0] estimate_data_a, estimate_data_b;
  logic [6:0] despread_delay_a, despread_delay_b;
  logic despread_bank_a, despread_bank_b;
  logic despread_written_a, despread_written_b;
  logic [6:0] pass0_delay_a, pass0_delay_b;
  logic pass0_bank_a, pass0_bank_b;
  logic pass0_written_a, pass0_written_b;
  logic [6:0] pass1_delay_a, pass1_delay_b;
  logic pass1_bank_a, pass1_bank_b;
  logic pass1_written_a, pass1_written_b;
  logic [USERS-1:0][41:0] despread_mask_a, despread_mask_b;
  logic [USERS-1:0][5:0] despread_walsh_a, despread_walsh_b;
  logic [USERS-1:0][1:0] despread_factor_a, despread_factor_b;
  logic [USERS-1:0] despread_enable_a, despread_enable_b;
  logic [USERS-1:0][41:0] spread_mask_a, spread_mask_b;
  logic [USERS-1:0][5:0] spread_walsh_a, spread_walsh_b;
  logic [USERS-1:0][1:0] spread_factor_a, spread_factor_b;
  logic [USERS-1:0] spread_enable_a, spread_enable_b;
  logic [USERS-1:0][3:0] pass0_pilot_gain_a, pass0_pilot_gain_b;
  logic [USERS-1:0][3:0] pass0_data_gain_a, pass0_data_gain_b;
  logic [USERS-1:0][3:0] pass1_pilot_gain_a, pass1_pilot_gain_b;
  logic [USERS-1:0][3:0] pass1_data_gain_a, pass1_data_gain_b;
  logic regen_window_a, regen_window_b;
  logic window_last_a, window_last_b;
  logic [6:0] window_offset_a, window_offset_b;
  logic unclocked;
  logic [USERS-1:0] selects_equal;

  standin_reset u_reset (.clk (clk), .rst_n (rst_n), .unclocked (unclocked));

  sic_stage_north #(.USERS (USERS)) u_original (
    .clk (clk),
    .rst_n (rst_n),
    .stage_id (stage_id),
    .nsp_valid (nsp_valid),
    .nsp_strobe (nsp_strobe),
    .nsp_tag (nsp_tag),
    .nsp_data (nsp_data),
    .step (step),
    .chip_count (chip_count),
    .fetch_finger (fetch_finger),
    .strobe (strobe_a),
    .estimate_write (estimate_write_a),
    .estimate_address (estimate_address_a),
    .estimate_data (estimate_data_a),
    .despread_delay (despread_delay_a),
    .despread_bank (despread_bank_a),
    .despread_written (despread_written_a),
    .pass0_delay (pass0_delay_a),
    .pass0_bank (pass0_bank_a),
    .pass0_written (pass0_written_a),
    .pass1_delay (pass1_delay_a),
    .pass1_bank (pass1_bank_a),
    .pass1_written (pass1_written_a),
    .despread_mask (despread_mask_a),
    .despread_walsh (despread_walsh_a),
    .despread_factor (despread_factor_a),
    .despread_enable (despread_enable_a),
    .spread_mask (spread_mask_a),
    .spread_walsh (spread_walsh_a),
    .spread_factor (spread_factor_a),
    .spread_enable (spread_enable_a),
    .pass0_pilot_gain (pass0_pilot_gain_a),
    .pass0_data_gain (pass0_data_gain_a),
    .pass1_pilot_gain (pass1_pilot_gain_a),
    .pass1_data_gain (pass1_data_gain_a),
    .regen_window (regen_window_a),
    .window_last (window_last_a),
    .window_offset (window_offset_a)
  );

  sic_stage_north_mutant #(.USERS (USERS)) u_mutant (
    .clk (clk),
    .rst_n (rst_n),
    .stage_id (stage_id),
    .nsp_valid (nsp_valid),
    .nsp_strobe (nsp_strobe),
    .nsp_tag (nsp_tag),
    .nsp_data (nsp_data),
    .step (step),
    .chip_count (chip_count),
    .fetch_finger (fetch_finger),
    .strobe (strobe_b),
    .estimate_write (estimate_write_b),
    .estimate_address (estimate_address_b),
    .estimate_data (estimate_data_b),
    .despread_delay (despread_delay_b),
    .despread_bank (despread_bank_b),
    .despread_written (despread_written_b),
    .pass0_delay (pass0_delay_b),
    .pass0_bank (pass0_bank_b),
    .pass0_written (pass0_written_b),
    .pass1_delay (pass1_delay_b),
    .pass1_bank (pass1_bank_b),
    .pass1_written (pass1_written_b),
    .despread_mask (despread_mask_b),
    .despread_walsh (despread_walsh_b),
    .despread_factor (despread_factor_b),
    .despread_enable (despread_enable_b),
    .spread_mask (spread_mask_b),
    .spread_walsh (spread_walsh_b),
    .spread_factor (spread_factor_b),
    .spread_enable (spread_enable_b),
    .pass0_pilot_gain (pass0_pilot_gain_b),
    .pass0_data_gain (pass0_data_gain_b),
    .pass1_pilot_gain (pass1_pilot_gain_b),
    .pass1_data_gain (pass1_data_gain_b),
    .regen_window (regen_window_b),
    .window_last (window_last_b),
    .window_offset (window_offset_b)
  );

  // --------------------------------------------------------------------------
  // Whole state of both copies
  // --------------------------------------------------------------------------

  // Every register of the two copies must match once an edge has come under
  // rst_n. The port comparison alone is not inductive, and this stronger
  // property lets the engine close the proof.
  `define NORTH_STATE(copy) {copy.strobe, copy.word_valid, copy.word_tag, copy.word_data, \
    copy.commit_chip, copy.pending, copy.despread_swapped, copy.spread_swapped, copy.regen_window, \
    copy.window_last, copy.window_offset, copy.estimate_data, copy.estimate_current, copy.estimate_marked, \
    copy.estimate_valid, copy.delay_current, copy.delay_marked, copy.delay_bank, copy.settings_current, \
    copy.settings_marked, copy.settings_bank}

  for (genvar index = 0; index < USERS; index++) begin : g_user
    assign selects_equal[index] =
      {u_original.g_user[index].despread_select, u_original.g_user[index].spread_select} ==
      {u_mutant.g_user[index].despread_select, u_mutant.g_user[index].spread_select};
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always @* begin
    if (rst_n) begin
      port_equal: assert ({strobe_a, estimate_write_a, estimate_address_a, estimate_data_a, despread_delay_a, despread_bank_a, despread_written_a, pass0_delay_a, pass0_bank_a, pass0_written_a, pass1_delay_a, pass1_bank_a, pass1_written_a, despread_mask_a, despread_walsh_a, despread_factor_a, despread_enable_a, spread_mask_a, spread_walsh_a, spread_factor_a, spread_enable_a, pass0_pilot_gain_a, pass0_data_gain_a, pass1_pilot_gain_a, pass1_data_gain_a, regen_window_a, window_last_a, window_offset_a} ==
                          {strobe_b, estimate_write_b, estimate_address_b, estimate_data_b, despread_delay_b, despread_bank_b, despread_written_b, pass0_delay_b, pass0_bank_b, pass0_written_b, pass1_delay_b, pass1_bank_b, pass1_written_b, despread_mask_b, despread_walsh_b, despread_factor_b, despread_enable_b, spread_mask_b, spread_walsh_b, spread_factor_b, spread_enable_b, pass0_pilot_gain_b, pass0_data_gain_b, pass1_pilot_gain_b, pass1_data_gain_b, regen_window_b, window_last_b, window_offset_b});
    end
    if (!unclocked) begin
      state_equal: assert (&selects_equal && `NORTH_STATE(u_original) == `NORTH_STATE(u_mutant));
    end
  end

endmodule
