// ============================================================================
// sic_stage_regen.sv  Regenerated chips through the 3-tap pulse
// ============================================================================

module sic_stage_regen #(
  parameter int USERS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [6:0]                    cycle,
  input  logic [7:0]                    chip_count,
  input  logic [8:0]                    age,
  input  logic                          regen_active,
  input  logic                          regen_window,
  input  logic                          window_last,
  input  logic [6:0]                    window_offset,
  input  logic [6:0]                    pass0_delay,
  input  logic                          pass0_bank,
  input  logic                          pass0_written,
  input  logic [6:0]                    pass1_delay,
  input  logic                          pass1_bank,
  input  logic                          pass1_written,
  input  logic [USERS-1:0][3:0]         pass0_pilot_gain,
  input  logic [USERS-1:0][3:0]         pass0_data_gain,
  input  logic [USERS-1:0][3:0]         pass1_pilot_gain,
  input  logic [USERS-1:0][3:0]         pass1_data_gain,
  input  logic                          estimate_write,
  input  logic [5:0]                    estimate_address,
  input  logic                          history_write,
  input  logic [7:0]                    history_write_address,
  input  logic [63:0]                   estimate_read_data,
  input  logic [31:0]                   history_read_data,
  output logic                          estimate_port_enable,
  output logic                          estimate_port_write,
  output logic                          estimate_port_read,
  output logic [5:0]                    estimate_port_address,
  output logic                          history_port_enable,
  output logic                          history_port_write,
  output logic                          history_port_read,
  output logic [7:0]                    history_port_address,
  output logic                          term_valid,
  output logic [1:0][3:0][1:0][14:0]    term
);

  localparam int FINGERS = 4 * USERS;

  // --------------------------------------------------------------------------
  // Fetch, pass 0 at cycles 0 to 31 and pass 1 at cycles 32 to 63
  // --------------------------------------------------------------------------

  logic fetch_pass0;
  logic fetch_pass1;

  assign fetch_pass0 = regen_active && (cycle < 7'(FINGERS));
  assign fetch_pass1 = regen_active && regen_window && (cycle >= 7'd32) && (cycle < 7'(32 + FINGERS));

  logic       address_valid;
  logic       address_pass;
  logic [4:0] address_finger;
  logic [6:0] address_delay;
  logic       address_bank;
  logic       address_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid   <= 1'b0;
      address_pass    <= 1'b0;
      address_finger  <= 5'd0;
      address_delay   <= 7'd0;
      address_bank    <= 1'b0;
      address_written <= 1'b0;
    end else begin
      address_valid   <= fetch_pass0 || fetch_pass1;
      address_pass    <= fetch_pass1;
      address_finger  <= cycle[4:0];
      address_delay   <= fetch_pass1 ? pass1_delay : pass0_delay;
      address_bank    <= fetch_pass1 ? pass1_bank : pass0_bank;
      address_written <= fetch_pass1 ? pass1_written : pass0_written;
    end
  end

  // --------------------------------------------------------------------------
  // Chips of the finger
  // --------------------------------------------------------------------------

  // With D = 2d + e and g = d + e, the two chips landing on output chip
  // m = n-192 are c1 = m+1-g and c0 = c1-1. Chip c0 was c1 one period ago.
  logic [6:0] half_delay;
  logic [7:0] newer_chip;
  logic       newer_exists;
  logic       older_exists;
  logic       newer_after;
  logic       older_after;
  logic       newer_valid;
  logic       older_valid;

  assign half_delay   = 7'(({1'b0, address_delay} + 8'd1) >> 1);
  assign newer_chip   = chip_count + 8'd65 - {1'b0, half_delay};
  assign newer_exists = age >= 9'd191 + {2'd0, half_delay};
  assign older_exists = age >= 9'd192 + {2'd0, half_delay};
  assign newer_after  = regen_window && (window_offset >= half_delay);
  assign older_after  = regen_window && (window_offset > half_delay);

  // Pass 0 takes the chips before C, pass 1 those from C on
  assign newer_valid = newer_exists && (address_pass ? newer_after : !newer_after);
  assign older_valid = older_exists && (address_pass ? older_after : !older_after);

  // --------------------------------------------------------------------------
  // Estimate port (u_est1) and history port (u_hist)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_port_enable  <= 1'b0;
      estimate_port_write   <= 1'b0;
      estimate_port_read    <= 1'b0;
      estimate_port_address <= 6'd0;
      history_port_enable   <= 1'b0;
      history_port_write    <= 1'b0;
      history_port_read     <= 1'b0;
      history_port_address  <= 8'd0;
    end else begin
      estimate_port_enable  <= estimate_write || address_valid;
      estimate_port_write   <= estimate_write;
      estimate_port_read    <= !estimate_write && address_valid;
      estimate_port_address <= estimate_write ? estimate_address : {address_bank, address_finger};
      history_port_enable   <= history_write || address_valid;
      history_port_write    <= history_write;
      history_port_read     <= !history_write && address_valid;
      history_port_address  <= history_write ? history_write_address : newer_chip;
    end
  end

  // --------------------------------------------------------------------------
  // Finger pipeline control
  // --------------------------------------------------------------------------

  // Stages 2 to 4 follow the address stage: access, read and data
  logic [4:2]      stage_valid;
  logic [4:2]      stage_pass;
  logic [4:2][4:0] stage_finger;
  logic [4:2]      stage_tap;
  logic [4:2]      stage_written;
  logic [4:2]      stage_newer_valid;
  logic [4:2]      stage_older_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid       <= '0;
      stage_pass        <= '0;
      stage_finger      <= '0;
      stage_tap         <= '0;
      stage_written     <= '0;
      stage_newer_valid <= '0;
      stage_older_valid <= '0;
    end else begin
      stage_valid       <= {stage_valid[3:2], address_valid};
      stage_pass        <= {stage_pass[3:2], address_pass};
      stage_finger      <= {stage_finger[3:2], address_finger};
      stage_tap         <= {stage_tap[3:2], address_delay[0]};
      stage_written     <= {stage_written[3:2], address_written};
      stage_newer_valid <= {stage_newer_valid[3:2], newer_valid};
      stage_older_valid <= {stage_older_valid[3:2], older_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Read data and previous chips
  // --------------------------------------------------------------------------

  logic [63:0]                    estimate_data;
  logic [31:0]                    history_data;
  logic [1:0][FINGERS-1:0][3:0]   previous;
  logic [2:0]                     data_user;
  logic [4:0]                     data_finger;
  logic [3:0]                     newer_bits;
  logic [3:0]                     older_bits;
  logic [63:0]                    estimate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_data <= 64'd0;
      history_data  <= 32'd0;
    end else begin
      estimate_data <= estimate_read_data;
      history_data  <= history_read_data;
    end
  end

  assign data_finger = stage_finger[4];
  assign data_user   = data_finger[4:2];
  assign newer_bits  = history_data[4*data_user +: 4];
  assign older_bits  = previous[stage_pass[4]][data_finger];
  assign estimate    = stage_written[4] ? estimate_data : 64'd0;

  // In the last period of a commit, pass 1 also hands its chip to pass 0,
  // which takes over the new set from the next period on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (stage_valid[4]) begin
      previous[stage_pass[4]][data_finger] <= newer_bits;
      if (stage_pass[4] && window_last) begin
        previous[0][data_finger] <= newer_bits;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Estimate sums and gains
  // --------------------------------------------------------------------------

  // Bits of a chip: a, b, s and the enable h, with h cleared where the chip
  // does not count in this pass
  logic               chip_valid;
  logic               chip_tap;
  logic [3:0]         chip_older;
  logic [3:0]         chip_newer;
  logic [4:0]         chip_pilot;
  logic [4:0]         chip_data;
  logic signed [8:0]  chip_sum [4];
  logic signed [8:0]  chip_difference [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_tap   <= 1'b0;
      chip_older <= 4'd0;
      chip_newer <= 4'd0;
      chip_pilot <= 5'd0;
      chip_data  <= 5'd0;
    end else begin
      chip_valid <= stage_valid[4];
      chip_tap   <= stage_tap[4];
      chip_older <= {stage_older_valid[4] && older_bits[3], older_bits[2:0]};
      chip_newer <= {stage_newer_valid[4] && newer_bits[3], newer_bits[2:0]};
      chip_pilot <= {1'b0, stage_pass[4] ? pass1_pilot_gain[data_user] : pass0_pilot_gain[data_user]};
      chip_data  <= {1'b0, stage_pass[4] ? pass1_data_gain[data_user] : pass0_data_gain[data_user]};
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_sum
    logic signed [7:0] estimate_i;
    logic signed [7:0] estimate_q;

    assign estimate_i = estimate[16*antenna +: 8];
    assign estimate_q = estimate[16*antenna+8 +: 8];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chip_sum[antenna]        <= '0;
        chip_difference[antenna] <= '0;
      end else begin
        chip_sum[antenna]        <= 9'(estimate_i) + 9'(estimate_q);
        chip_difference[antenna] <= 9'(estimate_i) - 9'(estimate_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gain products
  // --------------------------------------------------------------------------

  logic               product_valid;
  logic               product_tap;
  logic [3:0]         product_older;
  logic [3:0]         product_newer;
  logic signed [13:0] product_pilot_sum [4];
  logic signed [13:0] product_pilot_difference [4];
  logic signed [13:0] product_data_sum [4];
  logic signed [13:0] product_data_difference [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_tap   <= 1'b0;
      product_older <= 4'd0;
      product_newer <= 4'd0;
    end else begin
      product_valid <= chip_valid;
      product_tap   <= chip_tap;
      product_older <= chip_older;
      product_newer <= chip_newer;
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_product
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_pilot_sum[antenna]        <= '0;
        product_pilot_difference[antenna] <= '0;
        product_data_sum[antenna]         <= '0;
        product_data_difference[antenna]  <= '0;
      end else begin
        product_pilot_sum[antenna]        <= 14'($signed(chip_pilot)) * 14'(chip_sum[antenna]);
        product_pilot_difference[antenna] <= 14'($signed(chip_pilot)) * 14'(chip_difference[antenna]);
        product_data_sum[antenna]         <= 14'($signed(chip_data)) * 14'(chip_sum[antenna]);
        product_data_difference[antenna]  <= 14'($signed(chip_data)) * 14'(chip_difference[antenna]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotations of h times (Gp + jGd) and (Gp - jGd)
  // --------------------------------------------------------------------------

  // For U = h(Gp + jGd) and V = h(Gp - jGd), with s = hI + hQ and
  // d = hI - hQ, the sums and differences of real and imaginary part are
  // U: Gp s + Gd d, Gp d - Gd s and V: Gp s - Gd d, Gp d + Gd s.
  logic               rotate_valid;
  logic               rotate_tap;
  logic [3:0]         rotate_older;
  logic [3:0]         rotate_newer;
  logic signed [13:0] rotate_u_sum [4];
  logic signed [13:0] rotate_u_difference [4];
  logic signed [13:0] rotate_v_sum [4];
  logic signed [13:0] rotate_v_difference [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_tap   <= 1'b0;
      rotate_older <= 4'd0;
      rotate_newer <= 4'd0;
    end else begin
      rotate_valid <= product_valid;
      rotate_tap   <= product_tap;
      rotate_older <= product_older;
      rotate_newer <= product_newer;
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_rotate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotate_u_sum[antenna]        <= '0;
        rotate_u_difference[antenna] <= '0;
        rotate_v_sum[antenna]        <= '0;
        rotate_v_difference[antenna] <= '0;
      end else begin
        rotate_u_sum[antenna]        <= product_pilot_sum[antenna] + product_data_difference[antenna];
        rotate_u_difference[antenna] <= product_pilot_difference[antenna] - product_data_sum[antenna];
        rotate_v_sum[antenna]        <= product_pilot_sum[antenna] - product_data_difference[antenna];
        rotate_v_difference[antenna] <= product_pilot_difference[antenna] + product_data_sum[antenna];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Regenerated chips times the estimate
  // --------------------------------------------------------------------------

  // h x(c) = (A + jB) W with W = U for s = 0 and V for s = 1. For a = b it
  // is A (W_re - W_im) + jA (W_re + W_im), otherwise A (W_re + W_im) - jA
  // (W_re - W_im); the signs of real and imaginary part are then a and b.
  logic               select_valid;
  logic               select_tap;
  logic [1:0]         select_older_sign;
  logic [1:0]         select_newer_sign;
  logic signed [13:0] select_older [4][2];
  logic signed [13:0] select_newer [4][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid      <= 1'b0;
      select_tap        <= 1'b0;
      select_older_sign <= 2'd0;
      select_newer_sign <= 2'd0;
    end else begin
      select_valid      <= rotate_valid;
      select_tap        <= rotate_tap;
      select_older_sign <= rotate_older[3] ? rotate_older[1:0] : 2'd0;
      select_newer_sign <= rotate_newer[3] ? rotate_newer[1:0] : 2'd0;
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_select
    logic signed [13:0] older_real;
    logic signed [13:0] older_imag;
    logic signed [13:0] newer_real;
    logic signed [13:0] newer_imag;

    assign older_real = rotate_older[2] ? ((rotate_older[0] ^ rotate_older[1]) ? rotate_v_sum[antenna] : rotate_v_difference[antenna])
                                        : ((rotate_older[0] ^ rotate_older[1]) ? rotate_u_sum[antenna] : rotate_u_difference[antenna]);
    assign older_imag = rotate_older[2] ? ((rotate_older[0] ^ rotate_older[1]) ? rotate_v_difference[antenna] : rotate_v_sum[antenna])
                                        : ((rotate_older[0] ^ rotate_older[1]) ? rotate_u_difference[antenna] : rotate_u_sum[antenna]);
    assign newer_real = rotate_newer[2] ? ((rotate_newer[0] ^ rotate_newer[1]) ? rotate_v_sum[antenna] : rotate_v_difference[antenna])
                                        : ((rotate_newer[0] ^ rotate_newer[1]) ? rotate_u_sum[antenna] : rotate_u_difference[antenna]);
    assign newer_imag = rotate_newer[2] ? ((rotate_newer[0] ^ rotate_newer[1]) ? rotate_v_difference[antenna] : rotate_v_sum[antenna])
                                        : ((rotate_newer[0] ^ rotate_newer[1]) ? rotate_u_difference[antenna] : rotate_u_sum[antenna]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_older[antenna][0] <= '0;
        select_older[antenna][1] <= '0;
        select_newer[antenna][0] <= '0;
        select_newer[antenna][1] <= '0;
      end else begin
        select_older[antenna][0] <= rotate_older[3] ? older_real : 14'd0;
        select_older[antenna][1] <= rotate_older[3] ? older_imag : 14'd0;
        select_newer[antenna][0] <= rotate_newer[3] ? newer_real : 14'd0;
        select_newer[antenna][1] <= rotate_newer[3] ? newer_imag : 14'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pulse taps
  // --------------------------------------------------------------------------

  // Even delays give 2 x(c0) on half-chip 0 and x(c0) + x(c1) on half-chip 1,
  // odd delays x(c0) + x(c1) and 2 x(c1).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= select_valid;
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_tap
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [14:0] older;
      logic signed [14:0] newer;
      logic signed [14:0] pair;

      assign older = select_older_sign[part] ? -15'(select_older[antenna][part]) : 15'(select_older[antenna][part]);
      assign newer = select_newer_sign[part] ? -15'(select_newer[antenna][part]) : 15'(select_newer[antenna][part]);
      assign pair  = older + newer;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          term[0][antenna][part] <= '0;
          term[1][antenna][part] <= '0;
        end else begin
          term[0][antenna][part] <= select_tap ? pair : older <<< 1;
          term[1][antenna][part] <= select_tap ? newer <<< 1 : pair;
        end
      end
    end
  end

endmodule
