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
  // Original
  // --------------------------------------------------------------------------

  logic                    est_enable_a, est_write_a, est_read_a;
  logic [5:0]              est_address_a;
  logic                    hist_enable_a, hist_write_a, hist_read_a;
  logic [7:0]              hist_address_a;
  logic [31:0]             hist_data_a;
  logic                    term_valid_a;
  logic [1:0][3:0][1:0][14:0] term_a;
  logic                    valid_a, sync_a;
  logic [63:0]             data_a;

  sic_stage_regen #(.USERS (USERS)) u_regen_a (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count[7:0]), .age (age),
    .regen_active (regen_active), .regen_window (regen_window), .window_last (window_last),
    .window_offset (window_offset), .pass0_delay (pass0_delay), .pass0_bank (pass0_bank),
    .pass0_written (pass0_written), .pass1_delay (pass1_delay), .pass1_bank (pass1_bank),
    .pass1_written (pass1_written), .pass0_pilot_gain (pass0_pilot_gain),
    .pass0_data_gain (pass0_data_gain), .pass1_pilot_gain (pass1_pilot_gain),
    .pass1_data_gain (pass1_data_gain), .estimate_write (estimate_write),
    .estimate_address (estimate_address), .history_write (history_write),
    .history_write_address (history_write_address), .estimate_read_data (estimate_read_data),
    .history_read_data (hist_data_a), .estimate_port_enable (est_enable_a),
    .estimate_port_write (est_write_a), .estimate_port_read (est_read_a),
    .estimate_port_address (est_address_a), .history_port_enable (hist_enable_a),
    .history_port_write (hist_write_a), .history_port_read (hist_read_a),
    .history_port_address (hist_address_a), .term_valid (term_valid_a), .term (term_a)
  );

  sic_sram_256x32 u_hist_a (
    .clk (clk), .enable (hist_enable_a), .write (hist_write_a), .read (hist_read_a),
    .address (hist_address_a), .write_data (history_word), .read_data (hist_data_a)
  );

  sic_stage_east u_east_a (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count),
    .output_active (output_active), .sample_data (sample_data), .term_valid (term_valid_a),
    .term (term_a), .res_out_valid (valid_a), .res_out_sync (sync_a), .res_out_data (data_a)
  );

  // --------------------------------------------------------------------------
  // Mutant
  // --------------------------------------------------------------------------

  logic                    est_enable_b, est_write_b, est_read_b;
  logic [5:0]              est_address_b;
  logic                    hist_enable_b, hist_write_b, hist_read_b;
  logic [7:0]              hist_address_b;
  logic [31:0]             hist_data_b;
  logic                    term_valid_b;
  logic [1:0][3:0][1:0][14:0] term_b;
  logic                    valid_b, sync_b;
  logic [63:0]             data_b;

  sic_stage_regen #(.USERS (USERS)) u_regen_b (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count[7:0]), .age (age),
    .regen_active (regen_active), .regen_window (regen_window), .window_last (window_last),
    .window_offset (window_offset), .pass0_delay (pass0_delay), .pass0_bank (pass0_bank),
    .pass0_written (pass0_written), .pass1_delay (pass1_delay), .pass1_bank (pass1_bank),
    .pass1_written (pass1_written), .pass0_pilot_gain (pass0_pilot_gain),
    .pass0_data_gain (pass0_data_gain), .pass1_pilot_gain (pass1_pilot_gain),
    .pass1_data_gain (pass1_data_gain), .estimate_write (estimate_write),
    .estimate_address (estimate_address), .history_write (history_write),
    .history_write_address (history_write_address), .estimate_read_data (estimate_read_data),
    .history_read_data (hist_data_b), .estimate_port_enable (est_enable_b),
    .estimate_port_write (est_write_b), .estimate_port_read (est_read_b),
    .estimate_port_address (est_address_b), .history_port_enable (hist_enable_b),
    .history_port_write (hist_write_b), .history_port_read (hist_read_b),
    .history_port_address (hist_address_b), .term_valid (term_valid_b), .term (term_b)
  );

  sic_sram_256x32_mutant u_hist_b (
    .clk (clk), .enable (hist_enable_b), .write (hist_write_b), .read (hist_read_b),
    .address (hist_address_b), .write_data (history_word), .read_data (hist_data_b)
  );

  sic_stage_east u_east_b (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count),
    .output_active (output_active), .sample_data (sample_data), .term_valid (term_valid_b),
    .term (term_b), .res_out_valid (valid_b), .res_out_sync (sync_b), .res_out_data (data_b)
  );

  // --------------------------------------------------------------------------
  // Outputs of the part and the history port
  // --------------------------------------------------------------------------

  logic ports_equal;
  logic fetch_slots;
  logic inner_equal;

  assign ports_equal = {est_enable_a, est_write_a, est_read_a, est_address_a, hist_enable_a, hist_write_a,
                        hist_read_a, hist_address_a, valid_a, sync_a, data_a} ==
                       {est_enable_b, est_write_b, est_read_b, est_address_b, hist_enable_b, hist_write_b,
                        hist_read_b, hist_address_b, valid_b, sync_b, data_b};

  // --------------------------------------------------------------------------
  // Inner equalities
  // --------------------------------------------------------------------------

  // A fetch address is set only in cycles 1 to 24 and 33 to 56, so it never
  // meets the history write, and every fetch reads.
  assign fetch_slots = (!u_regen_a.address_valid || (u_sequencer.cycle_count >= 7'd1 && u_sequencer.cycle_count <= 7'd24)
                                                 || (u_sequencer.cycle_count >= 7'd33 && u_sequencer.cycle_count <= 7'd56))
                       && (!u_regen_a.stage_valid[2] || hist_read_a);

  // The read data and the newer chip are equal only along a fetch. The terms
  // can differ between fetches, where east does not take them. Every other
  // register of both copies is equal.
  always @* begin
    inner_equal = {u_regen_a.address_valid, u_regen_a.address_pass, u_regen_a.address_finger, u_regen_a.address_delay,
                   u_regen_a.address_bank, u_regen_a.address_written, u_regen_a.stage_valid, u_regen_a.stage_pass,
                   u_regen_a.stage_finger, u_regen_a.stage_tap, u_regen_a.stage_written, u_regen_a.stage_newer_valid,
                   u_regen_a.stage_older_valid, u_regen_a.estimate_data, u_regen_a.chip_valid, u_regen_a.chip_tap,
                   u_regen_a.chip_pilot, u_regen_a.chip_data, u_regen_a.product_valid, u_regen_a.product_tap,
                   u_regen_a.rotate_valid, u_regen_a.rotate_tap, u_regen_a.select_valid, u_regen_a.select_tap,
                   term_valid_a} ==
                  {u_regen_b.address_valid, u_regen_b.address_pass, u_regen_b.address_finger, u_regen_b.address_delay,
                   u_regen_b.address_bank, u_regen_b.address_written, u_regen_b.stage_valid, u_regen_b.stage_pass,
                   u_regen_b.stage_finger, u_regen_b.stage_tap, u_regen_b.stage_written, u_regen_b.stage_newer_valid,
                   u_regen_b.stage_older_valid, u_regen_b.estimate_data, u_regen_b.chip_valid, u_regen_b.chip_tap,
                   u_regen_b.chip_pilot, u_regen_b.chip_data, u_regen_b.product_valid, u_regen_b.product_tap,
                   u_regen_b.rotate_valid, u_regen_b.rotate_tap, u_regen_b.select_valid, u_regen_b.select_tap,
                   term_valid_b}
                  && (!u_regen_a.stage_valid[3] || hist_data_a == hist_data_b)
                  && (!u_regen_a.stage_valid[4] || u_regen_a.history_data == u_regen_b.history_data)
                  && (!u_regen_a.chip_valid || u_regen_a.chip_newer == u_regen_b.chip_newer)
                  && (!u_regen_a.product_valid || u_regen_a.product_newer == u_regen_b.product_newer)
                  && (!u_regen_a.rotate_valid || u_regen_a.rotate_newer == u_regen_b.rotate_newer)
                  && (!u_regen_a.select_valid || u_regen_a.select_newer_sign == u_regen_b.select_newer_sign)
                  && (!term_valid_a || term_a == term_b)
                  && u_regen_a.previous == u_regen_b.previous
                  && u_regen_a.chip_older == u_regen_b.chip_older
                  && u_regen_a.product_older == u_regen_b.product_older
                  && u_regen_a.rotate_older == u_regen_b.rotate_older
                  && u_regen_a.select_older_sign == u_regen_b.select_older_sign;
    for (int antenna = 0; antenna < 4; antenna++) begin
      inner_equal &= {u_regen_a.chip_sum[antenna], u_regen_a.chip_difference[antenna],
                      u_regen_a.product_pilot_sum[antenna], u_regen_a.product_pilot_difference[antenna],
                      u_regen_a.product_data_sum[antenna], u_regen_a.product_data_difference[antenna],
                      u_regen_a.rotate_u_sum[antenna], u_regen_a.rotate_u_difference[antenna],
                      u_regen_a.rotate_v_sum[antenna], u_regen_a.rotate_v_difference[antenna]} ==
                     {u_regen_b.chip_sum[antenna], u_regen_b.chip_difference[antenna],
                      u_regen_b.product_pilot_sum[antenna], u_regen_b.product_pilot_difference[antenna],
                      u_regen_b.product_data_sum[antenna], u_regen_b.product_data_difference[antenna],
                      u_regen_b.rotate_u_sum[antenna], u_regen_b.rotate_u_difference[antenna],
                      u_regen_b.rotate_v_sum[antenna], u_regen_b.rotate_v_difference[antenna]};
      for (int part = 0; part < 2; part++) begin
        inner_equal &= (!u_regen_a.select_valid || u_regen_a.select_newer[antenna][part] == u_regen_b.select_newer[antenna][part])
                       && u_regen_a.select_older[antenna][part] == u_regen_b.select_older[antenna][part]
                       && u_east_a.residual[0][antenna][part] == u_east_b.residual[0][antenna][part]
                       && u_east_a.residual[1][antenna][part] == u_east_b.residual[1][antenna][part];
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
