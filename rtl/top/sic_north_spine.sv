// ============================================================================
// sic_north_spine.sv  Spine word selection, commit hold and pipeline
// ============================================================================

module sic_north_spine (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            boundary,
  input  logic            running,
  input  logic [14:0]     chip,

  input  logic [3:0]      estimate_level,
  input  logic [72:0]     estimate_word,
  output logic            estimate_read,

  input  logic            push_request,
  input  logic [8:0]      push_tag,
  input  logic [63:0]     push_data,
  output logic            push_acknowledge,

  output logic            core_ready,
  output logic [3:0]      pending,
  output logic            commit_late,

  output logic [3:0]      nsp_valid,
  output logic [3:0]      nsp_strobe,
  output logic [3:0][8:0] nsp_tag,
  output logic [3:0][63:0] nsp_data
);

  localparam logic [1:0]  TYPE_COMMIT   = 2'd3;
  localparam logic [14:0] RELEASE_AHEAD = 15'd193;

  logic              head_valid;
  logic [8:0]        head_tag;
  logic [63:0]       head_data;

  logic [14:0]       next_chip;
  logic [3:0][14:0]  despread_chip;
  logic [3:0][8:0]   substitute_block;
  logic [3:0][14:0]  release_chip;
  logic [3:0]        released;
  logic [3:0]        blocked;

  logic [1:0][8:0]   source_tag;
  logic [1:0][63:0]  source_data;
  logic [1:0]        source_commit;
  logic [1:0]        source_late;
  logic [1:0][14:0]  source_chip;
  logic [1:0]        source_go;

  logic              push_available;
  logic              prefer_push;
  logic              pick_push;
  logic              take_estimate;
  logic              take_push;
  logic              forward;
  logic [8:0]        forward_tag;
  logic [63:0]       forward_data;
  logic              forward_commit;
  logic              forward_late;
  logic [1:0]        forward_stage;

  logic              spine_a_strobe;
  logic              spine_a_valid;
  logic [8:0]        spine_a_tag;
  logic [63:0]       spine_a_data;
  logic              spine_b_strobe;
  logic              spine_b_valid;
  logic [8:0]        spine_b_tag;
  logic [63:0]       spine_b_data;
  logic              spine_extra_strobe;
  logic              spine_extra_valid;
  logic [8:0]        spine_extra_tag;
  logic [63:0]       spine_extra_data;

  // ---------------------------------------------------------------------------
  // Estimate FIFO read register
  // ---------------------------------------------------------------------------

  assign estimate_read = (~head_valid | take_estimate) & (estimate_level != 4'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_tag   <= '0;
      head_data  <= '0;
    end else begin
      head_valid <= estimate_read | (head_valid & ~take_estimate);
      if (estimate_read) begin
        head_tag  <= estimate_word[72:64];
        head_data <= estimate_word[63:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chip counts of the coming period
  // ---------------------------------------------------------------------------

  // The counts change only at a boundary and are read at the next one, so
  // they are registered here to keep the adders off the selection path.
  assign next_chip = running ? chip + 15'd1 : 15'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      despread_chip    <= '0;
      substitute_block <= '0;
    end else begin
      for (int stage = 0; stage < 4; stage++) begin
        despread_chip[stage]    <= next_chip - 15'(192 * stage + 64);
        substitute_block[stage] <= 9'((next_chip - 15'(192 * stage - 1)) >> 6);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit hold per stage
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      released[stage] = (despread_chip[stage] == release_chip[stage]);
      blocked[stage]  = pending[stage] & ~released[stage];
    end
  end

  // ---------------------------------------------------------------------------
  // Sources and late-commit substitution
  // ---------------------------------------------------------------------------

  assign push_available = push_request & ~push_acknowledge;

  assign source_tag[0]  = head_tag;
  assign source_data[0] = head_data;
  assign source_tag[1]  = push_tag;
  assign source_data[1] = push_data;

  always_comb begin
    for (int source = 0; source < 2; source++) begin
      logic [1:0]  stage;
      logic [14:0] ahead;
      stage                 = source_tag[source][8:7];
      ahead                 = source_data[source][14:0] - despread_chip[stage];
      source_commit[source] = (source_tag[source][6:5] == TYPE_COMMIT);
      source_late[source]   = source_commit[source] & ((ahead < 15'd2) | ahead[14]);
      source_chip[source]   = source_late[source] ? {substitute_block[stage], 6'd0} : source_data[source][14:0];
      source_go[source]     = ~blocked[stage];
    end
  end

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------

  assign pick_push     = push_available & source_go[1] & (~(head_valid & source_go[0]) | prefer_push);
  assign take_push     = boundary & running & pick_push;
  assign take_estimate = boundary & running & head_valid & source_go[0] & ~pick_push;
  assign forward       = take_push | take_estimate;

  assign forward_tag    = pick_push ? source_tag[1] : source_tag[0];
  assign forward_commit = pick_push ? source_commit[1] : source_commit[0];
  assign forward_late   = pick_push ? source_late[1] : source_late[0];
  assign forward_stage  = forward_tag[8:7];
  assign forward_data   = pick_push ? {source_data[1][63:15], source_chip[1]} : {source_data[0][63:15], source_chip[0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prefer_push      <= 1'b0;
      push_acknowledge <= 1'b0;
      core_ready       <= 1'b0;
      commit_late      <= 1'b0;
    end else begin
      if (take_push) begin
        prefer_push <= 1'b0;
      end else if (take_estimate) begin
        prefer_push <= 1'b1;
      end
      push_acknowledge <= push_request & (push_acknowledge | take_push);
      core_ready       <= 1'b1;
      commit_late      <= forward & forward_late;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending      <= '0;
      release_chip <= '0;
    end else if (boundary) begin
      for (int stage = 0; stage < 4; stage++) begin
        if (forward & forward_commit & (forward_stage == 2'(stage))) begin
          pending[stage]      <= 1'b1;
          release_chip[stage] <= forward_data[14:0] + RELEASE_AHEAD;
        end else if (released[stage]) begin
          pending[stage] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Spine registers A, B and the extra copy for stages 0 and 1
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spine_a_strobe <= 1'b0;
      spine_a_valid  <= 1'b0;
      spine_a_tag    <= '0;
      spine_a_data   <= '0;
    end else begin
      spine_a_strobe <= boundary;
      spine_a_valid  <= forward;
      if (forward) begin
        spine_a_tag  <= forward_tag;
        spine_a_data <= forward_data;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spine_b_strobe     <= 1'b0;
      spine_b_valid      <= 1'b0;
      spine_b_tag        <= '0;
      spine_b_data       <= '0;
      spine_extra_strobe <= 1'b0;
      spine_extra_valid  <= 1'b0;
      spine_extra_tag    <= '0;
      spine_extra_data   <= '0;
    end else begin
      spine_b_strobe     <= spine_a_strobe;
      spine_b_valid      <= spine_a_valid;
      spine_b_tag        <= spine_a_tag;
      spine_b_data       <= spine_a_data;
      spine_extra_strobe <= spine_a_strobe;
      spine_extra_valid  <= spine_a_valid;
      spine_extra_tag    <= spine_a_tag;
      spine_extra_data   <= spine_a_data;
    end
  end

  assign nsp_strobe = {spine_b_strobe, spine_b_strobe, spine_extra_strobe, spine_extra_strobe};
  assign nsp_valid  = {spine_b_valid, spine_b_valid, spine_extra_valid, spine_extra_valid};
  assign nsp_tag    = {spine_b_tag, spine_b_tag, spine_extra_tag, spine_extra_tag};
  assign nsp_data   = {spine_b_data, spine_b_data, spine_extra_data, spine_extra_data};

endmodule
