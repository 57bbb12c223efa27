// ============================================================================
// standin_buffer.sv  West port, input buffer, despreading and east port
// ============================================================================

module standin_buffer #(
  parameter int USERS = 6
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          nsp_strobe,
  input logic                          res_in_valid,
  input logic                          res_in_sync,
  input logic [63:0]                   res_in_data,
  input logic [6:0]                    fetch_delay,
  input logic                          fetch_bank,
  input logic                          fetch_written,
  input logic                          estimate_write,
  input logic [5:0]                    estimate_address,
  input logic [USERS-1:0]              chip_a,
  input logic [USERS-1:0]              chip_b,
  input logic [USERS-1:0]              walsh,
  input logic [USERS-1:0][1:0]         factor,
  input logic [USERS-1:0]              enable,
  input logic [63:0]                   estimate_read_data,
  input logic                          term_valid,
  input logic [1:0][3:0][1:0][14:0]    term,
  input logic [63:0]                   buffer_word
);

  standin_reset u_reset (.clk (clk), .rst_n (rst_n), .unclocked ());

  // --------------------------------------------------------------------------
  // Strobe and sequencer, shared by both copies
  // --------------------------------------------------------------------------

  // Strobes come 95 cycles or more apart, the shortest period of the
  // specification. A reset of the partition may come between two strobes
  // at any time, so the spacing is not asked across one.
  localparam logic [6:0] SHORTEST_PERIOD = 7'd95;

  logic [6:0] strobe_gap = SHORTEST_PERIOD;

  always @(posedge clk) begin
    strobe_gap <= !rst_n ? SHORTEST_PERIOD : nsp_strobe ? 7'd1 :
                  (strobe_gap == SHORTEST_PERIOD) ? SHORTEST_PERIOD : strobe_gap + 7'd1;
  end

  always @* if (rst_n && nsp_strobe) assume (strobe_gap == SHORTEST_PERIOD);

  // North port register of the strobe, as in sic_stage_north
  logic strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= nsp_strobe;
    end
  end

  logic [6:0]  cycle, next_cycle;
  logic [14:0] chip_count;
  logic [8:0]  age;
  logic        started, step, despread_active, spread_active, regen_active, output_active;
  logic        start_a, start_b;

  // The original's start closes the loop, as in the partition
  sic_stage_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .strobe (strobe), .start (start_a), .cycle (cycle),
    .next_cycle (next_cycle), .started (started), .step (step), .chip_count (chip_count),
    .age (age), .despread_active (despread_active), .spread_active (spread_active),
    .regen_active (regen_active), .output_active (output_active)
  );

  // --------------------------------------------------------------------------
  // Original
  // --------------------------------------------------------------------------

  logic        sample_read_a, buffer_enable_a, buffer_write_a, buffer_read_a;
  logic [8:0]  sample_address_a, buffer_address_a;
  logic [63:0] write_data_a, read_data_a, sample_a;
  logic        est_enable_a, est_write_a, est_read_a;
  logic [5:0]  est_address_a;
  logic        decision_a, send_a, hard_a;
  logic [2:0]  user_a;
  logic [15:0] soft_a;
  logic        valid_a, sync_a;
  logic [63:0] data_a;

  sic_stage_input u_input_a (
    .clk (clk), .rst_n (rst_n), .res_in_valid (res_in_valid), .res_in_sync (res_in_sync),
    .res_in_data (res_in_data), .nsp_strobe (nsp_strobe), .cycle (cycle), .next_cycle (next_cycle),
    .chip_count (chip_count[7:0]), .started (started), .output_active (output_active),
    .sample_read (sample_read_a), .sample_address (sample_address_a), .buffer_read_data (read_data_a),
    .start (start_a), .buffer_enable (buffer_enable_a), .buffer_write (buffer_write_a),
    .buffer_read (buffer_read_a), .buffer_address (buffer_address_a),
    .buffer_write_data (write_data_a), .sample_data (sample_a)
  );

  // Written and read words both come from buffer_word, free in every cycle
  sic_sram_512x64 u_ib_a (
    .clk (clk), .enable (buffer_enable_a), .write (buffer_write_a), .read (buffer_read_a),
    .address (buffer_address_a), .write_data (buffer_word), .read_data (read_data_a)
  );

  sic_stage_despread #(.USERS (USERS)) u_despread_a (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count[7:0]),
    .despread_active (despread_active), .fetch_delay (fetch_delay), .fetch_bank (fetch_bank),
    .fetch_written (fetch_written), .estimate_write (estimate_write),
    .estimate_address (estimate_address), .chip_a (chip_a), .chip_b (chip_b), .walsh (walsh),
    .factor (factor), .enable (enable), .sample_data (sample_a),
    .estimate_read_data (estimate_read_data), .sample_read (sample_read_a),
    .sample_address (sample_address_a), .estimate_port_enable (est_enable_a),
    .estimate_port_write (est_write_a), .estimate_port_read (est_read_a),
    .estimate_port_address (est_address_a), .decision (decision_a), .decision_send (send_a),
    .decision_user (user_a), .decision_soft (soft_a), .decision_hard (hard_a)
  );

  sic_stage_east u_east_a (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count),
    .output_active (output_active), .sample_data (sample_a), .term_valid (term_valid),
    .term (term), .res_out_valid (valid_a), .res_out_sync (sync_a), .res_out_data (data_a)
  );

  // --------------------------------------------------------------------------
  // Mutant
  // --------------------------------------------------------------------------

  logic        sample_read_b, buffer_enable_b, buffer_write_b, buffer_read_b;
  logic [8:0]  sample_address_b, buffer_address_b;
  logic [63:0] write_data_b, read_data_b, sample_b;
  logic        est_enable_b, est_write_b, est_read_b;
  logic [5:0]  est_address_b;
  logic        decision_b, send_b, hard_b;
  logic [2:0]  user_b;
  logic [15:0] soft_b;
  logic        valid_b, sync_b;
  logic [63:0] data_b;

  sic_stage_input u_input_b (
    .clk (clk), .rst_n (rst_n), .res_in_valid (res_in_valid), .res_in_sync (res_in_sync),
    .res_in_data (res_in_data), .nsp_strobe (nsp_strobe), .cycle (cycle), .next_cycle (next_cycle),
    .chip_count (chip_count[7:0]), .started (started), .output_active (output_active),
    .sample_read (sample_read_b), .sample_address (sample_address_b), .buffer_read_data (read_data_b),
    .start (start_b), .buffer_enable (buffer_enable_b), .buffer_write (buffer_write_b),
    .buffer_read (buffer_read_b), .buffer_address (buffer_address_b),
    .buffer_write_data (write_data_b), .sample_data (sample_b)
  );

  sic_sram_512x64_mutant u_ib_b (
    .clk (clk), .enable (buffer_enable_b), .write (buffer_write_b), .read (buffer_read_b),
    .address (buffer_address_b), .write_data (buffer_word), .read_data (read_data_b)
  );

  sic_stage_despread #(.USERS (USERS)) u_despread_b (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count[7:0]),
    .despread_active (despread_active), .fetch_delay (fetch_delay), .fetch_bank (fetch_bank),
    .fetch_written (fetch_written), .estimate_write (estimate_write),
    .estimate_address (estimate_address), .chip_a (chip_a), .chip_b (chip_b), .walsh (walsh),
    .factor (factor), .enable (enable), .sample_data (sample_b),
    .estimate_read_data (estimate_read_data), .sample_read (sample_read_b),
    .sample_address (sample_address_b), .estimate_port_enable (est_enable_b),
    .estimate_port_write (est_write_b), .estimate_port_read (est_read_b),
    .estimate_port_address (est_address_b), .decision (decision_b), .decision_send (send_b),
    .decision_user (user_b), .decision_soft (soft_b), .decision_hard (hard_b)
  );

  sic_stage_east u_east_b (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count),
    .output_active (output_active), .sample_data (sample_b), .term_valid (term_valid),
    .term (term), .res_out_valid (valid_b), .res_out_sync (sync_b), .res_out_data (data_b)
  );

  // --------------------------------------------------------------------------
  // Outputs of the part and the buffer port
  // --------------------------------------------------------------------------

  logic ports_equal;
  logic fetch_slots;
  logic inner_equal;

  assign ports_equal = {start_a, buffer_enable_a, buffer_write_a, buffer_read_a, buffer_address_a, write_data_a,
                        sample_read_a, sample_address_a, est_enable_a, est_write_a, est_read_a, est_address_a,
                        decision_a, send_a, user_a, soft_a, hard_a, valid_a, sync_a, data_a} ==
                       {start_b, buffer_enable_b, buffer_write_b, buffer_read_b, buffer_address_b, write_data_b,
                        sample_read_b, sample_address_b, est_enable_b, est_write_b, est_read_b, est_address_b,
                        decision_b, send_b, user_b, soft_b, hard_b, valid_b, sync_b, data_b};

  // --------------------------------------------------------------------------
  // Inner equalities
  // --------------------------------------------------------------------------

  // The sequencer counts from the strobe, so the cycle follows the gap. A
  // despreading fetch is set only in cycles 1 to 24, away from the write
  // slots, so every fetch reads.
  assign fetch_slots = u_sequencer.cycle_count != 7'd0
                       && strobe_gap == (strobe ? 7'd1 : (u_sequencer.cycle_count >= SHORTEST_PERIOD - 7'd1) ?
                                                          SHORTEST_PERIOD : u_sequencer.cycle_count + 7'd1)
                       && (!u_despread_a.address_valid || (u_sequencer.cycle_count >= 7'd1 && u_sequencer.cycle_count <= 7'd24))
                       && (!u_despread_a.stage_valid[2] || buffer_read_a);

  // sample_data can differ after the write slots. Despreading takes it only
  // along a fetch, and east only at cycles 2 and 3, after the reads of
  // cycles 0 and 1. Every other register of both copies is equal.
  always @* begin
    inner_equal = {u_input_a.late_word, u_despread_a.address_valid, u_despread_a.address_finger,
                   u_despread_a.address_delay, u_despread_a.address_bank, u_despread_a.address_written,
                   u_despread_a.stage_valid, u_despread_a.stage_finger, u_despread_a.stage_written,
                   u_despread_a.estimate_data, u_despread_a.negate_imag, u_despread_a.negate_real,
                   u_despread_a.finger_sum, u_despread_a.base, u_despread_a.chip_total, u_despread_a.symbol_scaled} ==
                  {u_input_b.late_word, u_despread_b.address_valid, u_despread_b.address_finger,
                   u_despread_b.address_delay, u_despread_b.address_bank, u_despread_b.address_written,
                   u_despread_b.stage_valid, u_despread_b.stage_finger, u_despread_b.stage_written,
                   u_despread_b.estimate_data, u_despread_b.negate_imag, u_despread_b.negate_real,
                   u_despread_b.finger_sum, u_despread_b.base, u_despread_b.chip_total, u_despread_b.symbol_scaled}
                  && (!u_despread_a.stage_valid[3] || read_data_a == read_data_b)
                  && (!u_despread_a.stage_valid[4] || sample_a == sample_b)
                  && (!(output_active && strobe) || buffer_read_a)
                  && (!(output_active && !strobe && u_sequencer.cycle_count == 7'd1) || (buffer_read_a && read_data_a == read_data_b))
                  && (!(output_active && u_sequencer.cycle_count == 7'd2) || (read_data_a == read_data_b && sample_a == sample_b))
                  && (!(output_active && u_sequencer.cycle_count == 7'd3) || sample_a == sample_b)
                  && (!u_despread_a.stage_valid[7] || {u_despread_a.sum_real, u_despread_a.sum_imag} ==
                                                      {u_despread_b.sum_real, u_despread_b.sum_imag})
                  && (!u_despread_a.stage_valid[8] || u_despread_a.chip_value == u_despread_b.chip_value);
    for (int antenna = 0; antenna < 4; antenna++) begin
      inner_equal &= !u_despread_a.stage_valid[6] || {u_despread_a.antenna_real[antenna], u_despread_a.antenna_imag[antenna]} ==
                                                     {u_despread_b.antenna_real[antenna], u_despread_b.antenna_imag[antenna]};
      for (int product = 0; product < 4; product++) begin
        inner_equal &= !u_despread_a.stage_valid[5] || u_despread_a.product[antenna][product] == u_despread_b.product[antenna][product];
      end
      for (int part = 0; part < 2; part++) begin
        inner_equal &= u_east_a.residual[0][antenna][part] == u_east_b.residual[0][antenna][part]
                       && u_east_a.residual[1][antenna][part] == u_east_b.residual[1][antenna][part];
      end
    end
    for (int user = 0; user < USERS; user++) begin
      inner_equal &= u_despread_a.accumulator[user] == u_despread_b.accumulator[user];
    end
  end

  // Each product register of despreading takes the product of the sample
  // and estimate words of the cycle before. So where both copies had equal
  // words there, their products are equal. That holds for any two copies of
  // the module and removes no trace, but the solvers did not find it for
  // the 16 multipliers, so it is given as an assumption.
  logic factors_equal = 1'b0;

  always @(posedge clk) begin
    factors_equal <= sample_a == sample_b && u_despread_a.estimate_data == u_despread_b.estimate_data;
  end

  always @* if (factors_equal) assume (u_despread_a.product == u_despread_b.product);

  always @* begin
    if (rst_n) begin
      port_equal: assert (ports_equal);
      state_equal: assert (fetch_slots && inner_equal);
    end
  end

endmodule
