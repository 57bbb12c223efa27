// ============================================================================
// standin_history.sv  Regeneration, history buffer and east port
// ============================================================================

module standin_history #(
  parameter int USERS = 6
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   strobe,
  input logic                   start,
  input logic                   regen_window,
  input logic                   window_last,
  input logic [6:0]             window_offset,
  input logic [6:0]             pass0_delay,
  input logic                   pass0_bank,
  input logic                   pass0_written,
  input logic [6:0]             pass1_delay,
  input logic                   pass1_bank,
  input logic                   pass1_written,
  input logic [USERS-1:0][3:0]  pass0_pilot_gain,
  input logic [USERS-1:0][3:0]  pass0_data_gain,
  input logic [USERS-1:0][3:0]  pass1_pilot_gain,
  input logic [USERS-1:0][3:0]  pass1_data_gain,
  input logic                   estimate_write,
  input logic [5:0]             estimate_address,
  input logic [63:0]            estimate_read_data,
  input logic [USERS-1:0]       chip_a,
  input logic [USERS-1:0]       chip_b,
  input logic [USERS-1:0]       walsh,
  input logic [USERS-1:0][1:0]  factor,
  input logic [USERS-1:0]       enable,
  input logic                   decision,
  input logic [2:0]             decision_user,
  input logic                   decision_hard,
  input logic [31:0]            history_word,
  input logic [63:0]            sample_data,
  input logic [8:0]             age_choice
);

  standin_reset u_reset (.clk (clk), .rst_n (rst_n), .unclocked ());

  // --------------------------------------------------------------------------
  // Sequencer and spreading, shared by both copies
  // --------------------------------------------------------------------------

  logic [6:0]  cycle, next_cycle;
  logic [14:0] chip_count;
  logic        started, step;
  logic [8:0]  age;
  logic        spread_active, regen_active, output_active;
  logic        history_write;
  logic [7:0]  history_write_address;
  logic [31:0] history_write_data;

  sic_stage_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .strobe (strobe), .start (start), .cycle (cycle),
    .next_cycle (next_cycle), .started (started), .step (step), .chip_count (chip_count),
    .age (), .despread_active (), .spread_active (), .regen_active (), .output_active ()
  );

  // The sequencer's age counts up by one at each step. Here it takes any
  // value at a start or a step and holds otherwise, which covers that count
  // and lets a fetch come within a few cycles of reset. The thresholds are
  // those of sic_stage_sequencer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= 9'd0;
    end else if (start || step) begin
      age <= age_choice;
    end
  end

  assign spread_active = age >= 9'd128;
  assign regen_active  = age >= 9'd191;
  assign output_active = age >= 9'd192;

  // Its word is left out: history_word, free in every cycle, is written
  // instead and also carries the words that reads return.
  sic_stage_spread #(.USERS (USERS)) u_spread (
    .clk (clk), .rst_n (rst_n), .next_cycle (next_cycle), .chip_count (chip_count[7:0]),
    .spread_active (spread_active), .chip_a (chip_a), .chip_b (chip_b), .walsh (walsh),
    .factor (factor), .enable (enable), .decision (decision), .decision_user (decision_user),
    .decision_hard (decision_hard), .history_write (history_write),
    .history_address (history_write_address), .history_data (history_write_data)
  );

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  `define HISTORY_SRAM(name) name u_hist ( \
      .clk (clk), .enable (hist_enable), .write (hist_write), .read (hist_read), \
      .address (hist_address), .write_data (history_word), .read_data (hist_data) \
    )

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                       est_enable, est_write, est_read;
    logic [5:0]                 est_address;
    logic                       hist_enable, hist_write, hist_read;
    logic [7:0]                 hist_address;
    logic [31:0]                hist_data;
    logic                       term_valid;
    logic [1:0][3:0][1:0][14:0] term;
    logic                       valid, sync;
    logic [63:0]                data;

    sic_stage_regen #(.USERS (USERS)) u_regen (
      .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count[7:0]), .age (age),
      .regen_active (regen_active), .regen_window (regen_window), .window_last (window_last),
      .window_offset (window_offset), .pass0_delay (pass0_delay), .pass0_bank (pass0_bank),
      .pass0_written (pass0_written), .pass1_delay (pass1_delay), .pass1_bank (pass1_bank),
      .pass1_written (pass1_written), .pass0_pilot_gain (pass0_pilot_gain),
      .pass0_data_gain (pass0_data_gain), .pass1_pilot_gain (pass1_pilot_gain),
      .pass1_data_gain (pass1_data_gain), .estimate_write (estimate_write),
      .estimate_address (estimate_address), .history_write (history_write),
      .history_write_address (history_write_address), .estimate_read_data (estimate_read_data),
      .history_read_data (hist_data), .estimate_port_enable (est_enable),
      .estimate_port_write (est_write), .estimate_port_read (est_read),
      .estimate_port_address (est_address), .history_port_enable (hist_enable),
      .history_port_write (hist_write), .history_port_read (hist_read),
      .history_port_address (hist_address), .term_valid (term_valid), .term (term)
    );

    if (copy == 0) begin : g_sram
      `HISTORY_SRAM(sic_sram_256x32);
    end else begin : g_sram
      `HISTORY_SRAM(sic_sram_256x32_mutant);
    end

    sic_stage_east u_east (
      .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count),
      .output_active (output_active), .sample_data (sample_data), .term_valid (term_valid),
      .term (term), .res_out_valid (valid), .res_out_sync (sync), .res_out_data (data)
    );
  end

  // --------------------------------------------------------------------------
  // Outputs of the part and the history port
  // --------------------------------------------------------------------------

  `define HISTORY_PORTS(copy) {copy.est_enable, copy.est_write, copy.est_read, copy.est_address, \
    copy.hist_enable, copy.hist_write, copy.hist_read, copy.hist_address, copy.valid, copy.sync, copy.data}

  logic ports_equal;
  logic fetch_slots;
  logic inner_equal;

  assign ports_equal = `HISTORY_PORTS(g_copy[0]) == `HISTORY_PORTS(g_copy[1]);

  // --------------------------------------------------------------------------
  // Inner equalities
  // --------------------------------------------------------------------------

  // A fetch address is set only in cycles 1 to 24 and 33 to 56, so it never
  // meets the history write, and every fetch reads.
  assign fetch_slots = (!g_copy[0].u_regen.address_valid || (u_sequencer.cycle_count >= 7'd1 && u_sequencer.cycle_count <= 7'd24)
                                                         || (u_sequencer.cycle_count >= 7'd33 && u_sequencer.cycle_count <= 7'd56))
                       && (!g_copy[0].u_regen.stage_valid[2] || g_copy[0].hist_read);

  `define HISTORY_STATE(regen) {regen.address_valid, regen.address_pass, regen.address_finger, \
    regen.address_delay, regen.address_bank, regen.address_written, regen.stage_valid, regen.stage_pass, \
    regen.stage_finger, regen.stage_tap, regen.stage_written, regen.stage_newer_valid, regen.stage_older_valid, \
    regen.estimate_data, regen.chip_valid, regen.chip_tap, regen.chip_pilot, regen.chip_data, \
    regen.product_valid, regen.product_tap, regen.rotate_valid, regen.rotate_tap, regen.select_valid, \
    regen.select_tap}

  `define HISTORY_ANTENNA(regen) {regen.chip_sum[antenna], regen.chip_difference[antenna], \
    regen.product_pilot_sum[antenna], regen.product_pilot_difference[antenna], \
    regen.product_data_sum[antenna], regen.product_data_difference[antenna], \
    regen.rotate_u_sum[antenna], regen.rotate_u_difference[antenna], \
    regen.rotate_v_sum[antenna], regen.rotate_v_difference[antenna]}

  // The read data and the newer chip are equal only along a fetch. The terms
  // can differ between fetches, where east does not take them. Every other
  // register of both copies is equal.
  always @* begin
    inner_equal = {`HISTORY_STATE(g_copy[0].u_regen), g_copy[0].term_valid} ==
                  {`HISTORY_STATE(g_copy[1].u_regen), g_copy[1].term_valid}
                  && (!g_copy[0].u_regen.stage_valid[3] || g_copy[0].hist_data == g_copy[1].hist_data)
                  && (!g_copy[0].u_regen.stage_valid[4] || g_copy[0].u_regen.history_data == g_copy[1].u_regen.history_data)
                  && (!g_copy[0].u_regen.chip_valid || g_copy[0].u_regen.chip_newer == g_copy[1].u_regen.chip_newer)
                  && (!g_copy[0].u_regen.product_valid || g_copy[0].u_regen.product_newer == g_copy[1].u_regen.product_newer)
                  && (!g_copy[0].u_regen.rotate_valid || g_copy[0].u_regen.rotate_newer == g_copy[1].u_regen.rotate_newer)
                  && (!g_copy[0].u_regen.select_valid || g_copy[0].u_regen.select_newer_sign == g_copy[1].u_regen.select_newer_sign)
                  && (!g_copy[0].term_valid || g_copy[0].term == g_copy[1].term)
                  && g_copy[0].u_regen.previous == g_copy[1].u_regen.previous
                  && g_copy[0].u_regen.chip_older == g_copy[1].u_regen.chip_older
                  && g_copy[0].u_regen.product_older == g_copy[1].u_regen.product_older
                  && g_copy[0].u_regen.rotate_older == g_copy[1].u_regen.rotate_older
                  && g_copy[0].u_regen.select_older_sign == g_copy[1].u_regen.select_older_sign;
    for (int antenna = 0; antenna < 4; antenna++) begin
      inner_equal &= `HISTORY_ANTENNA(g_copy[0].u_regen) == `HISTORY_ANTENNA(g_copy[1].u_regen);
      for (int part = 0; part < 2; part++) begin
        inner_equal &= (!g_copy[0].u_regen.select_valid
                        || g_copy[0].u_regen.select_newer[antenna][part] == g_copy[1].u_regen.select_newer[antenna][part])
                       && g_copy[0].u_regen.select_older[antenna][part] == g_copy[1].u_regen.select_older[antenna][part]
                       && g_copy[0].u_east.residual[0][antenna][part] == g_copy[1].u_east.residual[0][antenna][part]
                       && g_copy[0].u_east.residual[1][antenna][part] == g_copy[1].u_east.residual[1][antenna][part];
      end
    end
  end

  always @* begin
    if (rst_n) begin
      port_equal: assert (ports_equal);
      state_equal: assert (fetch_slots && inner_equal);
    end
  end

endmodule
