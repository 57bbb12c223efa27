// ============================================================================
// sic_estimate_slot.sv  Estimate word edges from read register to SRAMs
// ============================================================================

module sic_estimate_slot #(
  parameter int SLOT_EDGES = 5,
  parameter int LOST_EDGES = 96
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  fifo_clk,
  input  logic                  fifo_reset_n,
  input  logic                  fifo_push,
  input  logic [72:0]           fifo_word,

  input  logic                  take_estimate,
  input  logic [8:0]            head_tag,
  input  logic [63:0]           head_data,
  input  logic                  take_push,
  input  logic [8:0]            push_tag,
  input  logic [63:0]           push_data,

  input  logic [3:0][1:0]       copy_write,
  input  logic [3:0][1:0][5:0]  copy_address,
  input  logic [3:0][1:0][63:0] copy_data
);

  typedef struct packed {
    logic [8:0]  tag;
    logic [63:0] data;
    longint      left;
    logic        pushed;
  } flight_t;

  longint      edge_index = 0;
  logic [72:0] entered [$];
  flight_t     flight [4][2][$];
  int          entered_count = 0;
  int          left_count = 0;
  int          faults = 0;
  int          words [4] = '{default: 0};
  int          largest [4] = '{default: 0};

  function automatic string word_text(logic [8:0] tag, logic [63:0] data);
    return $sformatf("tag 0x%03h data 0x%016h", tag, data);
  endfunction

  // ---------------------------------------------------------------------------
  // Words entering the estimate FIFO
  // ---------------------------------------------------------------------------

  always @(posedge fifo_clk) begin
    if (fifo_reset_n && fifo_push) begin
      entered.push_back(fifo_word);
      entered_count++;
    end
  end

  // A reset flushes the FIFO and the spine. Words caught in flight cannot be
  // judged, so they count as a fault.
  always @(negedge fifo_reset_n or negedge reset_n) begin
    int in_flight;
    in_flight = entered.size();
    for (int stage = 0; stage < 4; stage++) in_flight += flight[stage][0].size();
    if (in_flight != 0) begin
      faults++;
      $error("estimate_slot: a reset flushed %0d words in flight", in_flight);
    end
    entered.delete();
    for (int stage = 0; stage < 4; stage++)
      for (int copy = 0; copy < 2; copy++) flight[stage][copy].delete();
  end

  // ---------------------------------------------------------------------------
  // Departures from the read register, writes of both copies
  // ---------------------------------------------------------------------------

  // A word is counted from the edge at which spine register A takes it from
  // the read register to the edge at which each SRAM samples its write. A
  // word not written within LOST_EDGES (one period) counts as lost.
  always @(posedge clk) begin
    edge_index++;

    if (reset_n && take_estimate) begin
      left_count++;
      if (entered.size() == 0) begin
        faults++;
        $error("estimate_slot: %s left the read register but never entered the FIFO",
               word_text(head_tag, head_data));
      end else begin
        if (entered[0] != {head_tag, head_data}) begin
          faults++;
          $error("estimate_slot: %s left the read register where %s was next from the FIFO",
                 word_text(head_tag, head_data), word_text(entered[0][72:64], entered[0][63:0]));
        end
        void'(entered.pop_front());
      end
      if (head_tag[6:5] == 2'd0)
        for (int copy = 0; copy < 2; copy++)
          flight[head_tag[8:7]][copy].push_back('{head_tag, head_data, edge_index, 1'b0});
    end

    // Configuration pushes share the spine, so their estimates are matched
    // in order too but leave the counts alone.
    if (reset_n && take_push && push_tag[6:5] == 2'd0)
      for (int copy = 0; copy < 2; copy++)
        flight[push_tag[8:7]][copy].push_back('{push_tag, push_data, edge_index, 1'b1});

    for (int stage = 0; stage < 4; stage++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (reset_n && copy_write[stage][copy]) begin
          logic [8:0] tag;
          int         found;
          int         edges;

          tag   = {2'(stage), 2'd0, copy_address[stage][copy][4:0]};
          found = -1;
          for (int index = 0; index < flight[stage][copy].size(); index++)
            if (found < 0 && flight[stage][copy][index].tag == tag &&
                flight[stage][copy][index].data == copy_data[stage][copy])
              found = index;

          if (found < 0) begin
            faults++;
            $error("estimate_slot: stage %0d u_est%0d written with %s, which no word in flight carries",
                   stage, copy, word_text(tag, copy_data[stage][copy]));
          end else begin
            for (int index = 0; index < found; index++) begin
              faults++;
              $error("estimate_slot: stage %0d u_est%0d passed over %s, written out of order",
                     stage, copy, word_text(flight[stage][copy][0].tag, flight[stage][copy][0].data));
              void'(flight[stage][copy].pop_front());
            end
            edges = int'(edge_index - flight[stage][copy][0].left);
            if (!flight[stage][copy][0].pushed) begin
              if (copy == 0) words[stage]++;
              if (edges > largest[stage]) largest[stage] = edges;
              if (edges > SLOT_EDGES) begin
                faults++;
                $error("estimate_slot: stage %0d u_est%0d written %0d edges after %s left the read register, limit %0d",
                       stage, copy, edges, word_text(tag, copy_data[stage][copy]), SLOT_EDGES);
              end
            end
            void'(flight[stage][copy].pop_front());
          end
        end

        if (flight[stage][copy].size() != 0 &&
            edge_index - flight[stage][copy][0].left > LOST_EDGES) begin
          faults++;
          $error("estimate_slot: stage %0d u_est%0d never written with %s within %0d edges",
                 stage, copy, word_text(flight[stage][copy][0].tag, flight[stage][copy][0].data), LOST_EDGES);
          void'(flight[stage][copy].pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  // The summary goes first, since one simulator stops at the first $error.
  final begin
    int waiting;
    waiting = entered.size();
    for (int stage = 0; stage < 4; stage++)
      for (int copy = 0; copy < 2; copy++) waiting += flight[stage][copy].size();

    $display("estimate slot: %0d words entered the FIFO, %0d left its read register, %0d faults",
             entered_count, left_count, faults + waiting);
    for (int stage = 0; stage < 4; stage++)
      $display("estimate slot: %0d words, at most %0d edges at stage %0d", words[stage], largest[stage], stage);

    for (int stage = 0; stage < 4; stage++)
      for (int copy = 0; copy < 2; copy++)
        if (flight[stage][copy].size() != 0)
          $error("estimate_slot: stage %0d u_est%0d still waits for %0d words at the end of the run",
                 stage, copy, flight[stage][copy].size());
    if (entered.size() != 0)
      $error("estimate_slot: %0d words entered the FIFO and never left its read register", entered.size());
  end

endmodule
