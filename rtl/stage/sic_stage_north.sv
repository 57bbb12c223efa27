// ============================================================================
// sic_stage_north.sv  Spine capture, entry banks and commits
// ============================================================================

module sic_stage_north #(
  parameter int USERS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             stage_id,
  input  logic                   nsp_valid,
  input  logic                   nsp_strobe,
  input  logic [8:0]             nsp_tag,
  input  logic [63:0]            nsp_data,
  input  logic                   step,
  input  logic                   started,
  input  logic [14:0]            chip_count,
  input  logic [4:0]             fetch_finger,
  output logic                   strobe,
  output logic                   estimate_write,
  output logic [5:0]             estimate_address,
  output logic [63:0]            estimate_data,
  output logic [6:0]             despread_delay,
  output logic                   despread_bank,
  output logic                   despread_written,
  output logic [6:0]             pass0_delay,
  output logic                   pass0_bank,
  output logic                   pass0_written,
  output logic [6:0]             pass1_delay,
  output logic                   pass1_bank,
  output logic                   pass1_written,
  output logic [USERS-1:0][41:0] despread_mask,
  output logic [USERS-1:0][5:0]  despread_walsh,
  output logic [USERS-1:0][1:0]  despread_factor,
  output logic [USERS-1:0]       despread_enable,
  output logic [USERS-1:0][41:0] spread_mask,
  output logic [USERS-1:0][5:0]  spread_walsh,
  output logic [USERS-1:0][1:0]  spread_factor,
  output logic [USERS-1:0]       spread_enable,
  output logic [USERS-1:0][3:0]  pass0_pilot_gain,
  output logic [USERS-1:0][3:0]  pass0_data_gain,
  output logic [USERS-1:0][3:0]  pass1_pilot_gain,
  output logic [USERS-1:0][3:0]  pass1_data_gain,
  output logic                   regen_window,
  output logic                   window_last,
  output logic [6:0]             window_offset
);

  localparam int FINGERS        = 4 * USERS;
  localparam int SETTINGS_WIDTH = 59;

  localparam logic [1:0] TYPE_ESTIMATE = 2'd0;
  localparam logic [1:0] TYPE_DELAY    = 2'd1;
  localparam logic [1:0] TYPE_SETTINGS = 2'd2;
  localparam logic [1:0] TYPE_COMMIT   = 2'd3;

  // --------------------------------------------------------------------------
  // North port registers
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic [8:0]  word_tag;
  logic [63:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe     <= 1'b0;
      word_valid <= 1'b0;
      word_tag   <= 9'd0;
      word_data  <= 64'd0;
    end else begin
      strobe     <= nsp_strobe;
      word_valid <= nsp_valid;
      word_tag   <= nsp_tag;
      word_data  <= nsp_data;
    end
  end

  // --------------------------------------------------------------------------
  // Tag decode
  // --------------------------------------------------------------------------

  logic       word_taken;
  logic [1:0] word_type;
  logic [4:0] finger;
  logic [2:0] user;
  logic       finger_in_range;
  logic       user_in_range;
  logic       delay_write;
  logic       settings_write;
  logic       commit_write;

  assign word_taken      = strobe && word_valid && (word_tag[8:7] == stage_id);
  assign word_type       = word_tag[6:5];
  assign finger          = word_tag[4:0];
  assign user            = word_tag[2:0];
  assign finger_in_range = {1'b0, finger} < 6'(FINGERS);
  assign user_in_range   = {1'b0, user} < 4'(USERS);

  assign estimate_write = word_taken && (word_type == TYPE_ESTIMATE) && finger_in_range;
  assign delay_write    = word_taken && (word_type == TYPE_DELAY) && finger_in_range;
  assign settings_write = word_taken && (word_type == TYPE_SETTINGS) && user_in_range;
  assign commit_write   = word_taken && (word_type == TYPE_COMMIT);

  // --------------------------------------------------------------------------
  // Commit chip and swap phases
  // --------------------------------------------------------------------------

  logic [14:0] commit_chip;
  logic        pending;
  logic [14:0] count_distance;
  logic        early_set;
  logic [14:0] relative_chip;
  logic        swap_due;
  logic        swap;
  logic        despread_swapped;
  logic        spread_swapped;

  // Before the sync the count stands at 0 while the top reckons it negative.
  // A set for a chip at or before -255 is put in force at once, since the top
  // may forward the next set's words before this stage's count starts.
  assign count_distance = chip_count - commit_chip;
  assign early_set      = !started && commit_chip[14] && (count_distance >= 15'd255);
  assign relative_chip  = early_set ? 15'd255 : count_distance;
  assign swap_due       = pending && (relative_chip == 15'd255);
  assign swap           = swap_due && (step || !started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_chip <= 15'd0;
      pending     <= 1'b0;
    end else if (commit_write) begin
      commit_chip <= word_data[14:0];
      pending     <= 1'b1;
    end else if (swap) begin
      pending     <= 1'b0;
    end
  end

  // Despreading, spreading and regeneration reach chip C at n = C+64, C+128
  // and C+256. Regeneration meets chips of both sets from n = C+191.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_swapped <= 1'b0;
      spread_swapped   <= 1'b0;
      regen_window     <= 1'b0;
      window_last      <= 1'b0;
      window_offset    <= 7'd0;
    end else begin
      despread_swapped <= pending && (relative_chip >= 15'd64) && (relative_chip <= 15'd255);
      spread_swapped   <= pending && (relative_chip >= 15'd128) && (relative_chip <= 15'd255);
      regen_window     <= pending && (relative_chip >= 15'd191) && (relative_chip <= 15'd255);
      window_last      <= swap_due;
      window_offset    <= 7'(relative_chip - 15'd191);
    end
  end

  // --------------------------------------------------------------------------
  // Entry banks
  // --------------------------------------------------------------------------

  logic [FINGERS-1:0]                        estimate_current;
  logic [FINGERS-1:0]                        estimate_marked;
  logic [1:0][FINGERS-1:0]                   estimate_valid;
  logic [FINGERS-1:0]                        delay_current;
  logic [FINGERS-1:0]                        delay_marked;
  logic [1:0][FINGERS-1:0][6:0]              delay_bank;
  logic [USERS-1:0]                          settings_current;
  logic [USERS-1:0]                          settings_marked;
  logic [1:0][USERS-1:0][SETTINGS_WIDTH-1:0] settings_bank;

  assign estimate_address = {~estimate_current[finger], finger};

  // Estimates of a bank read as zero until written, as after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_data    <= 64'd0;
      estimate_current <= '0;
      estimate_marked  <= '0;
      estimate_valid   <= '0;
    end else if (estimate_write) begin
      estimate_data                                     <= word_data;
      estimate_marked[finger]                           <= 1'b1;
      estimate_valid[~estimate_current[finger]][finger] <= 1'b1;
    end else if (swap) begin
      estimate_current <= estimate_current ^ estimate_marked;
      estimate_marked  <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_current <= '0;
      delay_marked  <= '0;
      delay_bank    <= '0;
    end else if (delay_write) begin
      delay_marked[finger]                       <= 1'b1;
      delay_bank[~delay_current[finger]][finger] <= word_data[6:0];
    end else if (swap) begin
      delay_current <= delay_current ^ delay_marked;
      delay_marked  <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_current <= '0;
      settings_marked  <= '0;
      settings_bank    <= '0;
    end else if (settings_write) begin
      settings_marked[user]                        <= 1'b1;
      settings_bank[~settings_current[user]][user] <= word_data[SETTINGS_WIDTH-1:0];
    end else if (swap) begin
      settings_current <= settings_current ^ settings_marked;
      settings_marked  <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Finger fetch
  // --------------------------------------------------------------------------

  logic [6:0] fetch_delay0;
  logic [6:0] fetch_delay1;
  logic       fetch_delay_current;
  logic       fetch_delay_marked;
  logic       fetch_estimate_current;
  logic       fetch_estimate_marked;
  logic [1:0] fetch_estimate_valid;
  logic       despread_delay_bank;
  logic       pass1_delay_bank;

  assign fetch_delay0           = delay_bank[0][fetch_finger];
  assign fetch_delay1           = delay_bank[1][fetch_finger];
  assign fetch_delay_current    = delay_current[fetch_finger];
  assign fetch_delay_marked     = delay_marked[fetch_finger];
  assign fetch_estimate_current = estimate_current[fetch_finger];
  assign fetch_estimate_marked  = estimate_marked[fetch_finger];
  assign fetch_estimate_valid   = {estimate_valid[1][fetch_finger], estimate_valid[0][fetch_finger]};

  assign despread_delay_bank = fetch_delay_current ^ (fetch_delay_marked && despread_swapped);
  assign pass1_delay_bank    = fetch_delay_current ^ fetch_delay_marked;

  assign despread_delay = despread_delay_bank ? fetch_delay1 : fetch_delay0;
  assign pass0_delay    = fetch_delay_current ? fetch_delay1 : fetch_delay0;
  assign pass1_delay    = pass1_delay_bank ? fetch_delay1 : fetch_delay0;

  assign despread_bank    = fetch_estimate_current ^ (fetch_estimate_marked && despread_swapped);
  assign pass0_bank       = fetch_estimate_current;
  assign pass1_bank       = fetch_estimate_current ^ fetch_estimate_marked;
  assign despread_written = fetch_estimate_valid[despread_bank];
  assign pass0_written    = fetch_estimate_valid[pass0_bank];
  assign pass1_written    = fetch_estimate_valid[pass1_bank];

  // --------------------------------------------------------------------------
  // User settings in force
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < USERS; index++) begin : g_user
    logic        despread_select;
    logic        spread_select;
    logic        pass1_select;
    logic [49:0] despread_code;
    logic [49:0] spread_code;
    logic [7:0]  pass0_gains;
    logic [7:0]  pass1_gains;

    // Registered, since the masks go on into the long-code parity
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        despread_select <= 1'b0;
        spread_select   <= 1'b0;
      end else begin
        despread_select <= settings_current[index] ^ (settings_marked[index] && despread_swapped);
        spread_select   <= settings_current[index] ^ (settings_marked[index] && spread_swapped);
      end
    end

    assign pass1_select = settings_current[index] ^ settings_marked[index];

    assign despread_code     = settings_bank[despread_select][index][49:0];
    assign spread_code       = settings_bank[spread_select][index][49:0];
    assign pass0_gains       = settings_bank[settings_current[index]][index][57:50];
    assign pass1_gains       = settings_bank[pass1_select][index][57:50];

    // Fields
    assign despread_mask[index]    = despread_code[41:0];
    assign despread_walsh[index]   = despread_code[47:42];
    assign despread_factor[index]  = despread_code[49:48];
    assign despread_enable[index]  = settings_bank[despread_select][index][58];
    assign spread_mask[index]      = spread_code[41:0];
    assign spread_walsh[index]     = spread_code[47:42];
    assign spread_factor[index]    = spread_code[49:48];
    assign spread_enable[index]    = settings_bank[spread_select][index][58];
    assign pass0_pilot_gain[index] = pass0_gains[3:0];
    assign pass0_data_gain[index]  = pass0_gains[7:4];
    assign pass1_pilot_gain[index] = pass1_gains[3:0];
    assign pass1_data_gain[index]  = pass1_gains[7:4];
  end

endmodule
