// ============================================================================
// sic_stage.sv  Canceller stage partition for one user group
// ============================================================================

module sic_stage #(
  parameter int USERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  stage_id,
  input  logic        nsp_valid,
  input  logic        nsp_strobe,
  input  logic [8:0]  nsp_tag,
  input  logic [63:0] nsp_data,
  input  logic        res_in_valid,
  input  logic        res_in_sync,
  input  logic [63:0] res_in_data,
  output logic        res_out_valid,
  output logic        res_out_sync,
  output logic [63:0] res_out_data,
  output logic        sym_valid,
  output logic [21:0] sym_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic        strobe;
  logic        start;
  logic [6:0]  cycle;
  logic [6:0]  next_cycle;
  logic        started;
  logic        step;
  logic [14:0] chip_count;
  logic [8:0]  age;
  logic        despread_active;
  logic        spread_active;
  logic        regen_active;
  logic        output_active;

  sic_stage_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .strobe          (strobe),
    .start           (start),
    .cycle           (cycle),
    .next_cycle      (next_cycle),
    .started         (started),
    .step            (step),
    .chip_count      (chip_count),
    .age             (age),
    .despread_active (despread_active),
    .spread_active   (spread_active),
    .regen_active    (regen_active),
    .output_active   (output_active)
  );

  // --------------------------------------------------------------------------
  // North port
  // --------------------------------------------------------------------------

  logic                   estimate_write;
  logic [5:0]             estimate_address;
  logic [63:0]            estimate_data;
  logic [6:0]             despread_delay;
  logic                   despread_bank;
  logic                   despread_written;
  logic [6:0]             pass0_delay;
  logic                   pass0_bank;
  logic                   pass0_written;
  logic [6:0]             pass1_delay;
  logic                   pass1_bank;
  logic                   pass1_written;
  logic [USERS-1:0][41:0] despread_mask;
  logic [USERS-1:0][5:0]  despread_walsh;
  logic [USERS-1:0][1:0]  despread_factor;
  logic [USERS-1:0]       despread_enable;
  logic [USERS-1:0][41:0] spread_mask;
  logic [USERS-1:0][5:0]  spread_walsh;
  logic [USERS-1:0][1:0]  spread_factor;
  logic [USERS-1:0]       spread_enable;
  logic [USERS-1:0][3:0]  pass0_pilot_gain;
  logic [USERS-1:0][3:0]  pass0_data_gain;
  logic [USERS-1:0][3:0]  pass1_pilot_gain;
  logic [USERS-1:0][3:0]  pass1_data_gain;
  logic                   regen_window;
  logic                   window_last;
  logic [6:0]             window_offset;

  sic_stage_north #(
    .USERS (USERS)
  ) u_north (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_id         (stage_id),
    .nsp_valid        (nsp_valid),
    .nsp_strobe       (nsp_strobe),
    .nsp_tag          (nsp_tag),
    .nsp_data         (nsp_data),
    .step             (step),
    .started          (started),
    .chip_count       (chip_count),
    .fetch_finger     (cycle[4:0]),
    .strobe           (strobe),
    .estimate_write   (estimate_write),
    .estimate_address (estimate_address),
    .estimate_data    (estimate_data),
    .despread_delay   (despread_delay),
    .despread_bank    (despread_bank),
    .despread_written (despread_written),
    .pass0_delay      (pass0_delay),
    .pass0_bank       (pass0_bank),
    .pass0_written    (pass0_written),
    .pass1_delay      (pass1_delay),
    .pass1_bank       (pass1_bank),
    .pass1_written    (pass1_written),
    .despread_mask    (despread_mask),
    .despread_walsh   (despread_walsh),
    .despread_factor  (despread_factor),
    .despread_enable  (despread_enable),
    .spread_mask      (spread_mask),
    .spread_walsh     (spread_walsh),
    .spread_factor    (spread_factor),
    .spread_enable    (spread_enable),
    .pass0_pilot_gain (pass0_pilot_gain),
    .pass0_data_gain  (pass0_data_gain),
    .pass1_pilot_gain (pass1_pilot_gain),
    .pass1_data_gain  (pass1_data_gain),
    .regen_window     (regen_window),
    .window_last      (window_last),
    .window_offset    (window_offset)
  );

  // --------------------------------------------------------------------------
  // Code generators for chips n-64 and n-128
  // --------------------------------------------------------------------------

  logic [USERS-1:0] despread_chip_a;
  logic [USERS-1:0] despread_chip_b;
  logic [USERS-1:0] despread_walsh_chip;
  logic [USERS-1:0] spread_chip_a;
  logic [USERS-1:0] spread_chip_b;
  logic [USERS-1:0] spread_walsh_chip;

  sic_stage_codegen #(
    .USERS  (USERS),
    .OFFSET (64)
  ) u_despread_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (step),
    .chip_count  (chip_count),
    .mask        (despread_mask),
    .walsh_index (despread_walsh),
    .factor      (despread_factor),
    .chip_a      (despread_chip_a),
    .chip_b      (despread_chip_b),
    .walsh       (despread_walsh_chip)
  );

  sic_stage_codegen #(
    .USERS  (USERS),
    .OFFSET (128)
  ) u_spread_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (step),
    .chip_count  (chip_count),
    .mask        (spread_mask),
    .walsh_index (spread_walsh),
    .factor      (spread_factor),
    .chip_a      (spread_chip_a),
    .chip_b      (spread_chip_b),
    .walsh       (spread_walsh_chip)
  );

  // --------------------------------------------------------------------------
  // West port and input buffer
  // --------------------------------------------------------------------------

  logic        sample_read;
  logic [8:0]  sample_address;
  logic [63:0] sample_data;
  logic        buffer_enable;
  logic        buffer_write;
  logic        buffer_read;
  logic [8:0]  buffer_address;
  logic [63:0] buffer_write_data;
  logic [63:0] buffer_read_data;

  sic_stage_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .res_in_valid      (res_in_valid),
    .res_in_sync       (res_in_sync),
    .res_in_data       (res_in_data),
    .nsp_strobe        (nsp_strobe),
    .cycle             (cycle),
    .next_cycle        (next_cycle),
    .chip_count        (chip_count[7:0]),
    .started           (started),
    .output_active     (output_active),
    .sample_read       (sample_read),
    .sample_address    (sample_address),
    .buffer_read_data  (buffer_read_data),
    .start             (start),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_read       (buffer_read),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .sample_data       (sample_data)
  );

  sic_sram_512x64 u_ib (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .read       (buffer_read),
    .address    (buffer_address),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  // --------------------------------------------------------------------------
  // Despreading
  // --------------------------------------------------------------------------

  logic        despread_estimate_enable;
  logic        despread_estimate_write;
  logic        despread_estimate_read;
  logic [5:0]  despread_estimate_address;
  logic [63:0] despread_estimate_data;
  logic        decision;
  logic        decision_send;
  logic [2:0]  decision_user;
  logic [15:0] decision_soft;
  logic        decision_hard;

  sic_stage_despread #(
    .USERS (USERS)
  ) u_despread (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cycle                 (cycle),
    .chip_count            (chip_count[7:0]),
    .despread_active       (despread_active),
    .fetch_delay           (despread_delay),
    .fetch_bank            (despread_bank),
    .fetch_written         (despread_written),
    .estimate_write        (estimate_write),
    .estimate_address      (estimate_address),
    .chip_a                (despread_chip_a),
    .chip_b                (despread_chip_b),
    .walsh                 (despread_walsh_chip),
    .factor                (despread_factor),
    .enable                (despread_enable),
    .sample_data           (sample_data),
    .estimate_read_data    (despread_estimate_data),
    .sample_read           (sample_read),
    .sample_address        (sample_address),
    .estimate_port_enable  (despread_estimate_enable),
    .estimate_port_write   (despread_estimate_write),
    .estimate_port_read    (despread_estimate_read),
    .estimate_port_address (despread_estimate_address),
    .decision              (decision),
    .decision_send         (decision_send),
    .decision_user         (decision_user),
    .decision_soft         (decision_soft),
    .decision_hard         (decision_hard)
  );

  sic_sram_64x64 u_est0 (
    .clk        (clk),
    .enable     (despread_estimate_enable),
    .write      (despread_estimate_write),
    .read       (despread_estimate_read),
    .address    (despread_estimate_address),
    .write_data (estimate_data),
    .read_data  (despread_estimate_data)
  );

  // --------------------------------------------------------------------------
  // Spreading
  // --------------------------------------------------------------------------

  logic        history_write;
  logic [7:0]  history_write_address;
  logic [31:0] history_write_data;

  sic_stage_spread #(
    .USERS (USERS)
  ) u_spread (
    .clk             (clk),
    .rst_n           (rst_n),
    .next_cycle      (next_cycle),
    .chip_count      (chip_count[7:0]),
    .spread_active   (spread_active),
    .chip_a          (spread_chip_a),
    .chip_b          (spread_chip_b),
    .walsh           (spread_walsh_chip),
    .factor          (spread_factor),
    .enable          (spread_enable),
    .decision        (decision),
    .decision_user   (decision_user),
    .decision_hard   (decision_hard),
    .history_write   (history_write),
    .history_address (history_write_address),
    .history_data    (history_write_data)
  );

  // --------------------------------------------------------------------------
  // Regeneration
  // --------------------------------------------------------------------------

  logic                       regen_estimate_enable;
  logic                       regen_estimate_write;
  logic                       regen_estimate_read;
  logic [5:0]                 regen_estimate_address;
  logic [63:0]                regen_estimate_data;
  logic                       history_enable;
  logic                       history_port_write;
  logic                       history_read;
  logic [7:0]                 history_address;
  logic [31:0]                history_read_data;
  logic                       term_valid;
  logic [1:0][3:0][1:0][14:0] term;

  sic_stage_regen #(
    .USERS (USERS)
  ) u_regen (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cycle                 (cycle),
    .chip_count            (chip_count[7:0]),
    .age                   (age),
    .regen_active          (regen_active),
    .regen_window          (regen_window),
    .window_last           (window_last),
    .window_offset         (window_offset),
    .pass0_delay           (pass0_delay),
    .pass0_bank            (pass0_bank),
    .pass0_written         (pass0_written),
    .pass1_delay           (pass1_delay),
    .pass1_bank            (pass1_bank),
    .pass1_written         (pass1_written),
    .pass0_pilot_gain      (pass0_pilot_gain),
    .pass0_data_gain       (pass0_data_gain),
    .pass1_pilot_gain      (pass1_pilot_gain),
    .pass1_data_gain       (pass1_data_gain),
    .estimate_write        (estimate_write),
    .estimate_address      (estimate_address),
    .history_write         (history_write),
    .history_write_address (history_write_address),
    .estimate_read_data    (regen_estimate_data),
    .history_read_data     (history_read_data),
    .estimate_port_enable  (regen_estimate_enable),
    .estimate_port_write   (regen_estimate_write),
    .estimate_port_read    (regen_estimate_read),
    .estimate_port_address (regen_estimate_address),
    .history_port_enable   (history_enable),
    .history_port_write    (history_port_write),
    .history_port_read     (history_read),
    .history_port_address  (history_address),
    .term_valid            (term_valid),
    .term                  (term)
  );

  sic_sram_64x64 u_est1 (
    .clk        (clk),
    .enable     (regen_estimate_enable),
    .write      (regen_estimate_write),
    .read       (regen_estimate_read),
    .address    (regen_estimate_address),
    .write_data (estimate_data),
    .read_data  (regen_estimate_data)
  );

  sic_sram_256x32 u_hist (
    .clk        (clk),
    .enable     (history_enable),
    .write      (history_port_write),
    .read       (history_read),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  // --------------------------------------------------------------------------
  // Cancellation and east port
  // --------------------------------------------------------------------------

  sic_stage_east u_east (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .chip_count    (chip_count),
    .output_active (output_active),
    .sample_data   (sample_data),
    .term_valid    (term_valid),
    .term          (term),
    .res_out_valid (res_out_valid),
    .res_out_sync  (res_out_sync),
    .res_out_data  (res_out_data)
  );

  // --------------------------------------------------------------------------
  // South port
  // --------------------------------------------------------------------------

  sic_stage_south #(
    .USERS (USERS)
  ) u_south (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage_id      (stage_id),
    .strobe        (strobe),
    .next_cycle    (next_cycle),
    .decision_send (decision_send),
    .decision_user (decision_user),
    .decision_soft (decision_soft),
    .decision_hard (decision_hard),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data)
  );

endmodule
