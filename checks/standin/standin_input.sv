// ============================================================================
// standin_input.sv  West port and buffer port against its mutant
// ============================================================================

module standin_input (
  input logic        clk,
  input logic        rst_n,
  input logic        strobe,
  input logic        res_in_valid,
  input logic        res_in_sync,
  input logic [63:0] res_in_data,
  input logic        nsp_strobe,
  input logic        sample_read,
  input logic [8:0]  sample_address,
  input logic [63:0] buffer_read_data
);

  logic [6:0]  cycle, next_cycle;
  logic [14:0] chip_count;
  logic [8:0]  age;
  logic        started, step, despread_active, spread_active, regen_active, output_active;
  logic        start_a, enable_a, write_a, read_a, start_b, enable_b, write_b, read_b;
  logic [8:0]  address_a, address_b;
  logic [63:0] write_data_a, write_data_b, sample_a, sample_b;

  standin_reset u_reset (.clk (clk), .rst_n (rst_n));

  // The original's start closes the loop, as in the partition
  sic_stage_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .strobe (strobe), .start (start_a), .cycle (cycle),
    .next_cycle (next_cycle), .started (started), .step (step), .chip_count (chip_count),
    .age (age), .despread_active (despread_active), .spread_active (spread_active),
    .regen_active (regen_active), .output_active (output_active)
  );

  sic_stage_input u_original (
    .clk (clk), .rst_n (rst_n), .res_in_valid (res_in_valid), .res_in_sync (res_in_sync),
    .res_in_data (res_in_data), .nsp_strobe (nsp_strobe), .cycle (cycle), .next_cycle (next_cycle),
    .chip_count (chip_count[7:0]), .started (started), .output_active (output_active),
    .sample_read (sample_read), .sample_address (sample_address), .buffer_read_data (buffer_read_data),
    .start (start_a), .buffer_enable (enable_a), .buffer_write (write_a), .buffer_read (read_a),
    .buffer_address (address_a), .buffer_write_data (write_data_a), .sample_data (sample_a)
  );

  sic_stage_input_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .res_in_valid (res_in_valid), .res_in_sync (res_in_sync),
    .res_in_data (res_in_data), .nsp_strobe (nsp_strobe), .cycle (cycle), .next_cycle (next_cycle),
    .chip_count (chip_count[7:0]), .started (started), .output_active (output_active),
    .sample_read (sample_read), .sample_address (sample_address), .buffer_read_data (buffer_read_data),
    .start (start_b), .buffer_enable (enable_b), .buffer_write (write_b), .buffer_read (read_b),
    .buffer_address (address_b), .buffer_write_data (write_data_b), .sample_data (sample_b)
  );

  always @* if (rst_n) assert ({start_a, enable_a, write_a, read_a, address_a, write_data_a, sample_a} ==
                               {start_b, enable_b, write_b, read_b, address_b, write_data_b, sample_b});

endmodule
