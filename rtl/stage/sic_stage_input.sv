// ============================================================================
// sic_stage_input.sv  West port capture and input buffer port
// ============================================================================

module sic_stage_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_in_valid,
  input  logic        res_in_sync,
  input  logic [63:0] res_in_data,
  input  logic        nsp_strobe,
  input  logic [6:0]  cycle,
  input  logic [6:0]  next_cycle,
  input  logic [7:0]  chip_count,
  input  logic        started,
  input  logic        output_active,
  input  logic        sample_read,
  input  logic [8:0]  sample_address,
  input  logic [63:0] buffer_read_data,
  output logic        start,
  output logic        buffer_enable,
  output logic        buffer_write,
  output logic        buffer_read,
  output logic [8:0]  buffer_address,
  output logic [63:0] buffer_write_data,
  output logic [63:0] sample_data
);

  localparam logic [6:0] EARLY_CAPTURE = 7'd80;
  localparam logic [6:0] LATE_CAPTURE  = 7'd82;
  localparam logic [6:0] EARLY_WRITE   = 7'd83;
  localparam logic [6:0] LATE_LOAD     = 7'd84;
  localparam logic [6:0] LATE_WRITE    = 7'd85;
  localparam logic [6:0] LATE_CANCEL   = 7'd1;

  // --------------------------------------------------------------------------
  // West port capture
  // --------------------------------------------------------------------------

  logic [63:0] late_word;

  // The count starts with a sync word on half-chip 0; later syncs are unused
  assign start = (cycle == EARLY_CAPTURE) && res_in_valid && res_in_sync && !started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_data <= 64'd0;
      late_word         <= 64'd0;
    end else begin
      if (cycle == EARLY_CAPTURE) begin
        buffer_write_data <= res_in_valid ? res_in_data : 64'd0;
      end else if (cycle == LATE_LOAD) begin
        buffer_write_data <= late_word;
      end
      if (cycle == LATE_CAPTURE) begin
        late_word <= res_in_valid ? res_in_data : 64'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input buffer port (u_ib)
  // --------------------------------------------------------------------------

  logic       write_slot;
  logic       cancel_slot;
  logic [7:0] cancel_chip;

  // Cycle 0 begins at the edge that captures the strobe, so the strobe pin
  // itself enables the first cancellation read. Its address is already set.
  assign write_slot  = started && ((next_cycle == EARLY_WRITE) || (next_cycle == LATE_WRITE));
  assign cancel_slot = output_active && (nsp_strobe || (next_cycle == LATE_CANCEL));
  assign cancel_chip = chip_count + 8'd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_enable  <= 1'b0;
      buffer_write   <= 1'b0;
      buffer_read    <= 1'b0;
      buffer_address <= 9'd0;
    end else begin
      buffer_enable <= write_slot || cancel_slot || sample_read;
      buffer_write  <= write_slot;
      buffer_read   <= !write_slot && (cancel_slot || sample_read);
      if (write_slot) begin
        buffer_address <= {chip_count, next_cycle == LATE_WRITE};
      end else if (sample_read) begin
        buffer_address <= sample_address;
      end else begin
        buffer_address <= {cancel_chip, next_cycle == LATE_CANCEL};
      end
    end
  end

  // Read data straight into a register, every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= 64'd0;
    end else begin
      sample_data <= buffer_read_data;
    end
  end

endmodule
