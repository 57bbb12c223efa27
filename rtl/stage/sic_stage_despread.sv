// ============================================================================
// sic_stage_despread.sv  Finger despreading, accumulators and decisions
// ============================================================================

module sic_stage_despread #(
  parameter int USERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [6:0]            cycle,
  input  logic [7:0]            chip_count,
  input  logic                  despread_active,
  input  logic [6:0]            fetch_delay,
  input  logic                  fetch_bank,
  input  logic                  fetch_written,
  input  logic                  estimate_write,
  input  logic [5:0]            estimate_address,
  input  logic [USERS-1:0]      chip_a,
  input  logic [USERS-1:0]      chip_b,
  input  logic [USERS-1:0]      walsh,
  input  logic [USERS-1:0][1:0] factor,
  input  logic [USERS-1:0]      enable,
  input  logic [63:0]           sample_data,
  input  logic [63:0]           estimate_read_data,
  output logic                  sample_read,
  output logic [8:0]            sample_address,
  output logic                  estimate_port_enable,
  output logic                  estimate_port_write,
  output logic                  estimate_port_read,
  output logic [5:0]            estimate_port_address,
  output logic                  decision,
  output logic                  decision_send,
  output logic [2:0]            decision_user,
  output logic [15:0]           decision_soft,
  output logic                  decision_hard
);

  localparam int FINGERS = 4 * USERS;

  // --------------------------------------------------------------------------
  // Fetch, finger t-2 read at cycle t
  // --------------------------------------------------------------------------

  logic       fetch_valid;
  logic       address_valid;
  logic [4:0] address_finger;
  logic [6:0] address_delay;
  logic       address_bank;
  logic       address_written;

  assign fetch_valid = despread_active && (cycle < 7'(FINGERS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid   <= 1'b0;
      address_finger  <= 5'd0;
      address_delay   <= 7'd0;
      address_bank    <= 1'b0;
      address_written <= 1'b0;
    end else begin
      address_valid   <= fetch_valid;
      address_finger  <= cycle[4:0];
      address_delay   <= fetch_delay;
      address_bank    <= fetch_bank;
      address_written <= fetch_written;
    end
  end

  // Input buffer position 2(n-64)+D
  assign sample_read    = address_valid;
  assign sample_address = {chip_count, 1'b0} + 9'd384 + {2'd0, address_delay};

  // --------------------------------------------------------------------------
  // Estimate port (u_est0)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_port_enable  <= 1'b0;
      estimate_port_write   <= 1'b0;
      estimate_port_read    <= 1'b0;
      estimate_port_address <= 6'd0;
    end else begin
      estimate_port_enable  <= estimate_write || address_valid;
      estimate_port_write   <= estimate_write;
      estimate_port_read    <= !estimate_write && address_valid;
      estimate_port_address <= estimate_write ? estimate_address : {address_bank, address_finger};
    end
  end

  // --------------------------------------------------------------------------
  // Finger pipeline control
  // --------------------------------------------------------------------------

  // Stages 2 to 10 follow the address stage: access, read, data, product,
  // antenna, sum, chip value, finger sum and chip total.
  logic [10:2]      stage_valid;
  logic [10:2][4:0] stage_finger;
  logic [5:2]      stage_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_finger  <= '0;
      stage_written <= '0;
    end else begin
      stage_valid   <= {stage_valid[9:2], address_valid};
      stage_finger  <= {stage_finger[9:2], address_finger};
      stage_written <= {stage_written[4:2], address_written};
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [63:0] estimate_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_data <= 64'd0;
    end else begin
      estimate_data <= estimate_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Complex multipliers, x times conj(h)
  // --------------------------------------------------------------------------

  logic signed [15:0] product [4][4];
  logic signed [16:0] antenna_real [4];
  logic signed [16:0] antenna_imag [4];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;
    logic signed [7:0] estimate_i;
    logic signed [7:0] estimate_q;

    assign sample_i   = sample_data[16*antenna +: 8];
    assign sample_q   = sample_data[16*antenna+8 +: 8];
    assign estimate_i = estimate_data[16*antenna +: 8];
    assign estimate_q = estimate_data[16*antenna+8 +: 8];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[antenna][0]   <= '0;
        product[antenna][1]   <= '0;
        product[antenna][2]   <= '0;
        product[antenna][3]   <= '0;
        antenna_real[antenna] <= '0;
        antenna_imag[antenna] <= '0;
      end else begin
        product[antenna][0]   <= 16'(sample_i) * 16'(estimate_i);
        product[antenna][1]   <= 16'(sample_q) * 16'(estimate_q);
        product[antenna][2]   <= 16'(sample_q) * 16'(estimate_i);
        product[antenna][3]   <= 16'(sample_i) * 16'(estimate_q);
        antenna_real[antenna] <= stage_written[5] ? 17'(product[antenna][0]) + 17'(product[antenna][1]) : 17'd0;
        antenna_imag[antenna] <= stage_written[5] ? 17'(product[antenna][2]) - 17'(product[antenna][3]) : 17'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Antenna sum and despread chip value
  // --------------------------------------------------------------------------

  // y = (zi A - zr B) W takes zi negated where a differs from the Walsh chip
  // and zr negated where b equals it. Both negations are one's complements
  // here, with their two carries added in the same sum.
  logic signed [18:0] sum_real;
  logic signed [18:0] sum_imag;
  logic               negate_imag;
  logic               negate_real;
  logic signed [19:0] chip_value;
  logic [2:0]         antenna_user;

  assign antenna_user = stage_finger[6][4:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real    <= '0;
      sum_imag    <= '0;
      negate_imag <= 1'b0;
      negate_real <= 1'b0;
      chip_value  <= '0;
    end else begin
      sum_real    <= 19'(antenna_real[0]) + 19'(antenna_real[1]) + 19'(antenna_real[2]) + 19'(antenna_real[3]);
      sum_imag    <= 19'(antenna_imag[0]) + 19'(antenna_imag[1]) + 19'(antenna_imag[2]) + 19'(antenna_imag[3]);
      negate_imag <= chip_a[antenna_user] ^ walsh[antenna_user];
      negate_real <= !(chip_b[antenna_user] ^ walsh[antenna_user]);
      chip_value  <= 20'($signed(20'(sum_imag) ^ {20{negate_imag}})) + 20'($signed(20'(sum_real) ^ {20{negate_real}}))
                     + {18'd0, negate_imag && negate_real, negate_imag ^ negate_real};
    end
  end

  // --------------------------------------------------------------------------
  // User accumulators
  // --------------------------------------------------------------------------

  // The four fingers of a chip are summed first (four values of at most
  // 261,632 fit in 21 bits), then added to the user's sum, which is fetched
  // while the last finger is summed.
  logic signed [26:0] accumulator [USERS];
  logic signed [20:0] finger_sum;
  logic signed [26:0] base;
  logic signed [26:0] chip_total;
  logic signed [20:0] symbol_scaled;
  logic               finger_first;
  logic [2:0]         total_user;
  logic               total_final;
  logic [USERS-1:0]   symbol_last;

  for (genvar user = 0; user < USERS; user++) begin : g_last
    logic [5:0] chip_mask;

    assign chip_mask         = (factor[user] == 2'd0) ? 6'h0F : (factor[user] == 2'd1) ? 6'h1F : 6'h3F;
    assign symbol_last[user] = &(chip_count[5:0] | ~chip_mask);
  end

  assign finger_first = stage_finger[8][1:0] == 2'd0;
  assign total_user   = stage_finger[10][4:2];
  assign total_final  = stage_valid[10] && (stage_finger[10][1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < USERS; user++) begin
        accumulator[user] <= '0;
      end
      finger_sum    <= '0;
      base          <= '0;
      chip_total    <= '0;
      symbol_scaled <= '0;
      decision      <= 1'b0;
      decision_send <= 1'b0;
      decision_user <= 3'd0;
    end else begin
      if (stage_valid[8]) begin
        finger_sum <= (finger_first ? 21'sd0 : finger_sum) + 21'(chip_value);
      end
      base          <= accumulator[stage_finger[8][4:2]];
      chip_total    <= base + 27'(finger_sum);
      decision      <= 1'b0;
      decision_send <= 1'b0;
      if (total_final) begin
        accumulator[total_user] <= symbol_last[total_user] ? 27'sd0 : chip_total;
        symbol_scaled           <= chip_total[26:6];
        decision_user           <= total_user;
        decision                <= symbol_last[total_user];
        decision_send           <= symbol_last[total_user] && enable[total_user];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic scaled_fits;

  assign scaled_fits   = (symbol_scaled[20:15] == 6'h00) || (symbol_scaled[20:15] == 6'h3F);
  assign decision_hard = symbol_scaled[20];
  assign decision_soft = scaled_fits ? symbol_scaled[15:0] : symbol_scaled[20] ? 16'h8000 : 16'h7FFF;

endmodule
