// ============================================================================
// sic_stage_sequencer.sv  Period cycle, chip count and age
// ============================================================================

module sic_stage_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic        start,
  output logic [6:0]  cycle,
  output logic [6:0]  next_cycle,
  output logic        started,
  output logic        step,
  output logic [14:0] chip_count,
  output logic [8:0]  age,
  output logic        despread_active,
  output logic        spread_active,
  output logic        regen_active,
  output logic        output_active
);

  localparam logic [6:0] IDLE_CYCLE = 7'd127;
  localparam logic [6:0] STEP_CYCLE = 7'd86;
  localparam logic [8:0] AGE_LIMIT  = 9'd256;

  logic [6:0] cycle_count;

  // --------------------------------------------------------------------------
  // Cycle in the period
  // --------------------------------------------------------------------------

  assign cycle      = strobe ? 7'd0 : cycle_count;
  assign next_cycle = strobe ? 7'd1 : (cycle_count == IDLE_CYCLE) ? IDLE_CYCLE : cycle_count + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= IDLE_CYCLE;
    end else begin
      cycle_count <= next_cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Chip count and age since the first sync
  // --------------------------------------------------------------------------

  // The count moves on at cycle 86, after the last input write, so that the
  // cancellation read at cycle 0 of the next period already sees it.
  assign step = started && (cycle == STEP_CYCLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      chip_count <= 15'd0;
      age        <= 9'd0;
    end else if (start) begin
      started    <= 1'b1;
      chip_count <= 15'd0;
      age        <= 9'd0;
    end else if (step) begin
      chip_count <= chip_count + 15'd1;
      if (age != AGE_LIMIT) begin
        age <= age + 9'd1;
      end
    end
  end

  // Chips n-64, n-128 and n-192 exist; regeneration starts a period early
  assign despread_active = age >= 9'd64;
  assign spread_active   = age >= 9'd128;
  assign regen_active    = age >= 9'd191;
  assign output_active   = age >= 9'd192;

endmodule
