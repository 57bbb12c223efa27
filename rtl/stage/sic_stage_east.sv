// ============================================================================
// sic_stage_east.sv  Cancellation sums and east port
// ============================================================================

module sic_stage_east (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [6:0]                 cycle,
  input  logic [14:0]                chip_count,
  input  logic                       output_active,
  input  logic [63:0]                sample_data,
  input  logic                       term_valid,
  input  logic [1:0][3:0][1:0][14:0] term,
  output logic                       res_out_valid,
  output logic                       res_out_sync,
  output logic [63:0]                res_out_data
);

  localparam logic [6:0]  EARLY_LOAD  = 7'd2;
  localparam logic [6:0]  LATE_LOAD   = 7'd3;
  localparam logic [6:0]  EARLY_SEND  = 7'd79;
  localparam logic [6:0]  LATE_SEND   = 7'd81;
  localparam logic [14:0] FIRST_CHIP  = 15'd192;

  // --------------------------------------------------------------------------
  // Residual sums per half-chip, antenna and part
  // --------------------------------------------------------------------------

  // Each sum starts at 128 in + 127 and takes off the regenerated terms, so
  // that its value >>> 7 is in - (R >>> 7) for the residual.
  logic signed [21:0] residual [2][4][2];
  logic [1:0][63:0]   word;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      for (genvar part = 0; part < 2; part++) begin : g_part
        logic               load;
        logic signed [7:0]  sample;
        logic signed [14:0] scaled;

        assign load   = output_active && (cycle == (half == 0 ? EARLY_LOAD : LATE_LOAD));
        assign sample = sample_data[16*antenna+8*part +: 8];
        assign scaled = residual[half][antenna][part][21:7];

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            residual[half][antenna][part] <= '0;
          end else if (load) begin
            residual[half][antenna][part] <= {15'(sample), 7'h7F};
          end else if (term_valid) begin
            residual[half][antenna][part] <= residual[half][antenna][part] - 22'($signed(term[half][antenna][part]));
          end
        end

        // Saturation to 8 bits
        assign word[half][16*antenna+8*part +: 8] = (scaled > 15'sd127) ? 8'h7F : (scaled < -15'sd128) ? 8'h80 : scaled[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // East port, half-chip 0 at cycle 80 and half-chip 1 at cycle 82
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_out_valid <= 1'b0;
      res_out_sync  <= 1'b0;
      res_out_data  <= 64'd0;
    end else begin
      res_out_valid <= 1'b0;
      res_out_sync  <= 1'b0;
      if (output_active && (cycle == EARLY_SEND)) begin
        res_out_valid <= 1'b1;
        res_out_sync  <= chip_count == FIRST_CHIP;
        res_out_data  <= word[0];
      end else if (output_active && (cycle == LATE_SEND)) begin
        res_out_valid <= 1'b1;
        res_out_data  <= word[1];
      end
    end
  end

endmodule
