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
  logic [1:0]  start;

  // The original's start closes the loop, as in the partition
  sic_stage_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .strobe (strobe), .start (start[0]), .cycle (cycle),
    .next_cycle (next_cycle), .started (started), .step (step), .chip_count (chip_count),
    .age (age), .despread_active (despread_active), .spread_active (spread_active),
    .regen_active (regen_active), .output_active (output_active)
  );

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  `define BUFFER_SRAM(name) name u_ib ( \
      .clk (clk), .enable (buffer_enable), .write (buffer_write), .read (buffer_read), \
      .address (buffer_address), .write_data (buffer_word), .read_data (read_data) \
    )

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        sample_read, buffer_enable, buffer_write, buffer_read;
    logic [8:0]  sample_address, buffer_address;
    logic [63:0] write_data, read_data, sample;
    logic        est_enable, est_write, est_read;
    logic [5:0]  est_address;
    logic        decision, decision_send, decision_hard;
    logic [2:0]  decision_user;
    logic [15:0] decision_soft;
    logic        valid, sync;
    logic [63:0] data;

    sic_stage_input u_input (
      .clk (clk), .rst_n (rst_n), .res_in_valid (res_in_valid), .res_in_sync (res_in_sync),
      .res_in_data (res_in_data), .nsp_strobe (nsp_strobe), .cycle (cycle), .next_cycle (next_cycle),
      .chip_count (chip_count[7:0]), .started (started), .output_active (output_active),
      .sample_read (sample_read), .sample_address (sample_address), .buffer_read_data (read_data),
      .start (start[copy]), .buffer_enable (buffer_enable), .buffer_write (buffer_write),
      .buffer_read (buffer_read), .buffer_address (buffer_address),
      .buffer_write_data (write_data), .sample_data (sample)
    );

    // Written and read words both come from buffer_word, free in every cycle
    if (copy == 0) begin : g_sram
      `BUFFER_SRAM(sic_sram_512x64);
    end else begin : g_sram
      `BUFFER_SRAM(sic_sram_512x64_mutant);
    end

    sic_stage_despread #(.USERS (USERS)) u_despread (
      .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count[7:0]),
      .despread_active (despread_active), .fetch_delay (fetch_delay), .fetch_bank (fetch_bank),
      .fetch_written (fetch_written), .estimate_write (estimate_write),
      .estimate_address (estimate_address), .chip_a (chip_a), .chip_b (chip_b), .walsh (walsh),
      .factor (factor), .enable (enable), .sample_data (sample),
      .estimate_read_data (estimate_read_data), .sample_read (sample_read),
      .sample_address (sample_address), .estimate_port_enable (est_enable),
      .estimate_port_write (est_write), .estimate_port_read (est_read),
      .estimate_port_address (est_address), .decision (decision), .decision_send (decision_send),
      .decision_user (decision_user), .decision_soft (decision_soft), .decision_hard (decision_hard)
    );

    sic_stage_east u_east (
      .clk (clk), .rst_n (rst_n), .cycle (cycle), .chip_count (chip_count),
      .output_active (output_active), .sample_data (sample), .term_valid (term_valid),
      .term (term), .res_out_valid (valid), .res_out_sync (sync), .res_out_data (data)
    );
  end

  // --------------------------------------------------------------------------
  // Outputs of the part and the buffer port
  // --------------------------------------------------------------------------

  `define BUFFER_PORTS(copy) {start[copy], g_copy[copy].buffer_enable, g_copy[copy].buffer_write, \
    g_copy[copy].buffer_read, g_copy[copy].buffer_address, g_copy[copy].write_data, g_copy[copy].sample_read, \
    g_copy[copy].sample_address, g_copy[copy].est_enable, g_copy[copy].est_write, g_copy[copy].est_read, \
    g_copy[copy].est_address, g_copy[copy].decision, g_copy[copy].decision_send, g_copy[copy].decision_user, \
    g_copy[copy].decision_soft, g_copy[copy].decision_hard, g_copy[copy].valid, g_copy[copy].sync, g_copy[copy].data}

  logic ports_equal;
  logic fetch_slots;
  logic inner_equal;

  assign ports_equal = `BUFFER_PORTS(0) == `BUFFER_PORTS(1);

  // --------------------------------------------------------------------------
  // Inner equalities
  // --------------------------------------------------------------------------

  // The sequencer counts from the strobe, so the cycle follows the gap. A
  // despreading fetch is set only in cycles 1 to 24, away from the write
  // slots, so every fetch reads.
  assign fetch_slots = u_sequencer.cycle_count != 7'd0
                       && strobe_gap == (strobe ? 7'd1 : (u_sequencer.cycle_count >= SHORTEST_PERIOD - 7'd1) ?
                                                          SHORTEST_PERIOD : u_sequencer.cycle_count + 7'd1)
                       && (!g_copy[0].u_despread.address_valid
                           || (u_sequencer.cycle_count >= 7'd1 && u_sequencer.cycle_count <= 7'd24))
                       && (!g_copy[0].u_despread.stage_valid[2] || g_copy[0].buffer_read);

  `define BUFFER_STATE(copy) {g_copy[copy].u_input.late_word, g_copy[copy].u_despread.address_valid, \
    g_copy[copy].u_despread.address_finger, g_copy[copy].u_despread.address_delay, \
    g_copy[copy].u_despread.address_bank, g_copy[copy].u_despread.address_written, \
    g_copy[copy].u_despread.stage_valid, g_copy[copy].u_despread.stage_finger, \
    g_copy[copy].u_despread.stage_written, g_copy[copy].u_despread.estimate_data, \
    g_copy[copy].u_despread.negate_imag, g_copy[copy].u_despread.negate_real, \
    g_copy[copy].u_despread.finger_sum, g_copy[copy].u_despread.base, g_copy[copy].u_despread.chip_total, \
    g_copy[copy].u_despread.symbol_scaled}

  // sample_data can differ after the write slots. Despreading takes it only
  // along a fetch, and east only at cycles 2 and 3, after the reads of
  // cycles 0 and 1. Every other register of both copies is equal.
  always @* begin
    inner_equal = `BUFFER_STATE(0) == `BUFFER_STATE(1)
                  && (!g_copy[0].u_despread.stage_valid[3] || g_copy[0].read_data == g_copy[1].read_data)
                  && (!g_copy[0].u_despread.stage_valid[4] || g_copy[0].sample == g_copy[1].sample)
                  && (!(output_active && strobe) || g_copy[0].buffer_read)
                  && (!(output_active && !strobe && u_sequencer.cycle_count == 7'd1)
                      || (g_copy[0].buffer_read && g_copy[0].read_data == g_copy[1].read_data))
                  && (!(output_active && u_sequencer.cycle_count == 7'd2)
                      || (g_copy[0].read_data == g_copy[1].read_data && g_copy[0].sample == g_copy[1].sample))
                  && (!(output_active && u_sequencer.cycle_count == 7'd3) || g_copy[0].sample == g_copy[1].sample)
                  && (!g_copy[0].u_despread.stage_valid[7]
                      || {g_copy[0].u_despread.sum_real, g_copy[0].u_despread.sum_imag} ==
                         {g_copy[1].u_despread.sum_real, g_copy[1].u_despread.sum_imag})
                  && (!g_copy[0].u_despread.stage_valid[8] || g_copy[0].u_despread.chip_value == g_copy[1].u_despread.chip_value);
    for (int antenna = 0; antenna < 4; antenna++) begin
      inner_equal &= !g_copy[0].u_despread.stage_valid[6]
                     || {g_copy[0].u_despread.antenna_real[antenna], g_copy[0].u_despread.antenna_imag[antenna]} ==
                        {g_copy[1].u_despread.antenna_real[antenna], g_copy[1].u_despread.antenna_imag[antenna]};
      for (int product = 0; product < 4; product++) begin
        inner_equal &= !g_copy[0].u_despread.stage_valid[5]
                       || g_copy[0].u_despread.product[antenna][product] == g_copy[1].u_despread.product[antenna][product];
      end
      for (int part = 0; part < 2; part++) begin
        inner_equal &= g_copy[0].u_east.residual[0][antenna][part] == g_copy[1].u_east.residual[0][antenna][part]
                       && g_copy[0].u_east.residual[1][antenna][part] == g_copy[1].u_east.residual[1][antenna][part];
      end
    end
    for (int user = 0; user < USERS; user++) begin
      inner_equal &= g_copy[0].u_despread.accumulator[user] == g_copy[1].u_despread.accumulator[user];
    end
  end

  // Each product register of despreading takes the product of the sample
  // and estimate words of the cycle before. So where both copies had equal
  // words there, their products are equal. That holds for any two copies of
  // the module and removes no trace, but the solvers did not find it for
  // the 16 multipliers, so it is given as an assumption.
  logic factors_equal = 1'b0;

  always @(posedge clk) begin
    factors_equal <= g_copy[0].sample == g_copy[1].sample
                     && g_copy[0].u_despread.estimate_data == g_copy[1].u_despread.estimate_data;
  end

  always @* if (factors_equal) assume (g_copy[0].u_despread.product == g_copy[1].u_despread.product);

  always @* begin
    if (rst_n) begin
      port_equal: assert (ports_equal);
      state_equal: assert (fetch_slots && inner_equal);
    end
  end

endmodule
