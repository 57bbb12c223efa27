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
  input logic started,
  input logic [14:0] chip_count,
  input logic [4:0] fetch_finger
);

  logic unclocked;
  logic [USERS-1:0] selects_equal;

  standin_reset u_reset (.clk (clk), .rst_n (rst_n), .unclocked (unclocked));

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   strobe, estimate_write, regen_window, window_last;
    logic [5:0]             estimate_address;
    logic [63:0]            estimate_data;
    logic [6:0]             despread_delay, pass0_delay, pass1_delay, window_offset;
    logic                   despread_bank, pass0_bank, pass1_bank;
    logic                   despread_written, pass0_written, pass1_written;
    logic [USERS-1:0][41:0] despread_mask, spread_mask;
    logic [USERS-1:0][5:0]  despread_walsh, spread_walsh;
    logic [USERS-1:0][1:0]  despread_factor, spread_factor;
    logic [USERS-1:0]       despread_enable, spread_enable;
    logic [USERS-1:0][3:0]  pass0_pilot_gain, pass0_data_gain, pass1_pilot_gain, pass1_data_gain;

    if (copy == 0) begin : g_module
      sic_stage_north #(.USERS (USERS)) u_north (.*);
    end else begin : g_module
      sic_stage_north_mutant #(.USERS (USERS)) u_north (.*);
    end
  end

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
      {g_copy[0].g_module.u_north.g_user[index].despread_select, g_copy[0].g_module.u_north.g_user[index].spread_select} ==
      {g_copy[1].g_module.u_north.g_user[index].despread_select, g_copy[1].g_module.u_north.g_user[index].spread_select};
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  `define NORTH_PORTS(copy) {copy.strobe, copy.estimate_write, copy.estimate_address, copy.estimate_data, \
    copy.despread_delay, copy.despread_bank, copy.despread_written, copy.pass0_delay, copy.pass0_bank, \
    copy.pass0_written, copy.pass1_delay, copy.pass1_bank, copy.pass1_written, copy.despread_mask, \
    copy.despread_walsh, copy.despread_factor, copy.despread_enable, copy.spread_mask, copy.spread_walsh, \
    copy.spread_factor, copy.spread_enable, copy.pass0_pilot_gain, copy.pass0_data_gain, \
    copy.pass1_pilot_gain, copy.pass1_data_gain, copy.regen_window, copy.window_last, copy.window_offset}

  always @* begin
    if (rst_n) begin
      port_equal: assert (`NORTH_PORTS(g_copy[0]) == `NORTH_PORTS(g_copy[1]));
    end
    if (!unclocked) begin
      state_equal: assert (&selects_equal && `NORTH_STATE(g_copy[0].g_module.u_north) == `NORTH_STATE(g_copy[1].g_module.u_north));
    end
  end

endmodule
