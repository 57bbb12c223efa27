// ============================================================================
// sic_rot_meter.sv  Rise-over-thermal meter over 2,048-word windows
// ============================================================================

module sic_rot_meter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic        word_sync,
  input  logic [63:0] word_data,
  input  logic [12:0] noise,
  output logic [28:0] power,
  output logic [15:0] rot,
  output logic        window_ended,
  output logic        rot_changed
);

  localparam logic [10:0] LAST_WORD = 11'd2047;

  logic [1:0][63:0]   slot_data;
  logic [1:0]         slot_sync;
  logic [1:0]         slot_full;
  logic               write_slot;
  logic [2:0]         antenna;
  logic               read_slot;
  logic               counting;
  logic [10:0]        word_count;
  logic [10:0]        word_index;
  logic               in_window;
  logic [15:0]        sample;

  logic               square_valid;
  logic               square_start;
  logic               square_finish;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;

  logic signed [15:0] product_i;
  logic signed [15:0] product_q;

  logic               sum_valid;
  logic               sum_start;
  logic               sum_finish;
  logic [14:0]        square_i;
  logic [14:0]        square_q;

  logic [28:0]        accumulator;
  logic [28:0]        total;
  logic               window_done;
  logic [4:0]         leading_next;
  logic [4:0]         leading;
  logic [28:0]        normalized;
  logic               leading_done;
  logic               log_done;
  logic [12:0]        log_power;
  logic [1:0]         rot_age;

  // ---------------------------------------------------------------------------
  // Word buffer, one antenna per cycle
  // ---------------------------------------------------------------------------

  // Words arrive in pairs two cycles apart, and a word takes four cycles, so
  // two slots hold a pair while the first word is worked on.
  assign read_slot  = antenna[2];
  assign word_index = slot_sync[read_slot] ? 11'd0 : word_count;
  assign in_window  = counting | slot_sync[read_slot];
  assign sample     = slot_data[read_slot][16 * antenna[1:0] +: 16];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_data  <= '0;
      slot_sync  <= '0;
      slot_full  <= '0;
      write_slot <= 1'b0;
      antenna    <= '0;
      counting   <= 1'b0;
      word_count <= '0;
    end else begin
      if (slot_full[read_slot]) begin
        antenna <= antenna + 3'd1;
        if (antenna[1:0] == 2'd3) begin
          slot_full[read_slot] <= 1'b0;
          counting             <= in_window;
          word_count           <= word_index + 11'd1;
        end
      end
      if (word_valid) begin
        slot_data[write_slot] <= word_data;
        slot_sync[write_slot] <= word_sync;
        slot_full[write_slot] <= 1'b1;
        write_slot            <= ~write_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Power pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      square_valid  <= 1'b0;
      square_start  <= 1'b0;
      square_finish <= 1'b0;
      sample_i      <= '0;
      sample_q      <= '0;
    end else begin
      square_valid  <= slot_full[read_slot] & in_window;
      square_start  <= (antenna[1:0] == 2'd0) & (word_index == 11'd0);
      square_finish <= (antenna[1:0] == 2'd3) & (word_index == LAST_WORD);
      sample_i      <= sample[7:0];
      sample_q      <= sample[15:8];
    end
  end

  assign product_i = sample_i * sample_i;
  assign product_q = sample_q * sample_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid  <= 1'b0;
      sum_start  <= 1'b0;
      sum_finish <= 1'b0;
      square_i   <= '0;
      square_q   <= '0;
    end else begin
      sum_valid  <= square_valid;
      sum_start  <= square_start;
      sum_finish <= square_finish;
      square_i   <= product_i[14:0];
      square_q   <= product_q[14:0];
    end
  end

  assign total = (sum_start ? 29'd0 : accumulator) + 29'(square_i) + 29'(square_q);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
      power       <= '0;
      window_done <= 1'b0;
    end else begin
      window_done <= sum_valid & sum_finish;
      if (sum_valid) begin
        accumulator <= total;
      end
      if (sum_valid & sum_finish) begin
        power <= total;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lg(P) = 256 e + f and ROT
  // ---------------------------------------------------------------------------

  // The leading one, the normalizing shift and the subtraction take one
  // register stage each, because P is ready only once a window.
  always_comb begin
    leading_next = '0;
    for (int position = 1; position < 29; position++) begin
      if (power[position]) begin
        leading_next = 5'(position);
      end
    end
  end

  assign normalized = power << (5'd28 - leading);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      leading      <= '0;
      log_power    <= '0;
      leading_done <= 1'b0;
      log_done     <= 1'b0;
    end else begin
      leading_done <= window_done;
      log_done     <= leading_done;
      if (window_done) begin
        leading <= leading_next;
      end
      if (leading_done) begin
        log_power <= {leading, normalized[27:20]};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rot          <= '0;
      window_ended <= 1'b0;
    end else if (log_done) begin
      rot          <= 16'(log_power) - 16'(noise);
      window_ended <= 1'b1;
    end
  end

  // A new ROT is flagged for two core cycles, so that exactly one clk_axi
  // edge sees the flag whichever phase the latch falls on.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rot_age <= '0;
    end else begin
      rot_age <= {rot_age[0], log_done};
    end
  end

  assign rot_changed = |rot_age;

endmodule
