// ============================================================================
// stage_tb.sv  Period testbench of sic_stage against its vectors
// ============================================================================

`timescale 1ns / 1ps

module stage_tb #(
  parameter int USERS = 8
);

  localparam int MAX_PERIODS = 40000;
  localparam int MAX_SYMBOLS = 32768;
  localparam int MAX_REPORTS = 12;

  // Cases that check the decisions leave residual data and soft values to
  // the model's cases, and compare flags, slots, hard bits and soft signs
  localparam int CHECK_MODEL     = 0;
  localparam int CHECK_DECISIONS = 1;

  // --------------------------------------------------------------------------
  // Partition
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n;
  logic [1:0]  stage_id;
  logic        nsp_valid;
  logic        nsp_strobe;
  logic [8:0]  nsp_tag;
  logic [63:0] nsp_data;
  logic        res_in_valid;
  logic        res_in_sync;
  logic [63:0] res_in_data;
  logic        res_out_valid;
  logic        res_out_sync;
  logic [63:0] res_out_data;
  logic        sym_valid;
  logic [21:0] sym_data;
  logic [3:0]  scan_out;

  always #5 clk = ~clk;

  sic_stage #(
    .USERS (USERS)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage_id      (stage_id),
    .nsp_valid     (nsp_valid),
    .nsp_strobe    (nsp_strobe),
    .nsp_tag       (nsp_tag),
    .nsp_data      (nsp_data),
    .res_in_valid  (res_in_valid),
    .res_in_sync   (res_in_sync),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_sync  (res_out_sync),
    .res_out_data  (res_out_data),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // stimulus: {spine valid, tag, data, words valid, sync 0, word 0, sync 1,
  // word 1, period length}; results: {valid, sync 0, word 0, sync 1, word 1};
  // symbols: {period, 2'b0, sym_data}; counts: {periods, symbols, stage,
  // users, checks}
  logic [215:0] stimulus [MAX_PERIODS];
  logic [131:0] results  [MAX_PERIODS];
  logic [47:0]  symbols  [MAX_SYMBOLS];
  logic [31:0]  counts   [5];

  string  folder;
  string  name;
  int     periods;
  int     symbol_count;
  int     checks;
  int     next_symbol;
  int     passed;
  int     failed;

  task automatic fail(input string message);
    failed++;
    if (failed <= MAX_REPORTS) begin
      $display("%s: FAIL %s", name, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Port checks, once a cycle
  // --------------------------------------------------------------------------

  task automatic check(input int period, input int cycle);
    logic [131:0] expected;
    int           half;
    int           slot;
    logic [47:0]  symbol;

    expected = results[period];
    if ($isunknown({res_out_valid, sym_valid, scan_out})) begin
      fail($sformatf("period %0d cycle %0d: X on a valid or scan port", period, cycle));
    end

    // East port
    if ((cycle == 80) || (cycle == 82)) begin
      half = (cycle == 82) ? 1 : 0;
      if (expected[130] !== res_out_valid) begin
        fail($sformatf("period %0d cycle %0d: res_out_valid %b, expected %b", period, cycle, res_out_valid, expected[130]));
      end else if (res_out_valid && (checks == CHECK_DECISIONS)) begin
        if (res_out_sync !== ((half == 0) ? expected[129] : expected[64])) begin
          fail($sformatf("period %0d half %0d: res_out_sync %b, expected %b", period, half, res_out_sync, (half == 0) ? expected[129] : expected[64]));
        end else if ($isunknown(res_out_data)) begin
          fail($sformatf("period %0d half %0d: X in res_out_data", period, half));
        end else begin
          passed++;
        end
      end else if (res_out_valid) begin
        if ((half == 0) && ({res_out_sync, res_out_data} !== expected[129:65])) begin
          fail($sformatf("period %0d half 0: %b %016h, model %b %016h", period, res_out_sync, res_out_data, expected[129], expected[128:65]));
        end else if ((half == 1) && ({res_out_sync, res_out_data} !== expected[64:0])) begin
          fail($sformatf("period %0d half 1: %b %016h, model %b %016h", period, res_out_sync, res_out_data, expected[64], expected[63:0]));
        end else begin
          passed++;
        end
      end
    end else if (res_out_valid) begin
      fail($sformatf("period %0d cycle %0d: res_out_valid outside its slots", period, cycle));
    end

    // South port
    if (sym_valid) begin
      if (next_symbol >= symbol_count) begin
        fail($sformatf("period %0d cycle %0d: symbol %06h beyond the expected list", period, cycle, sym_data));
      end else begin
        symbol = symbols[next_symbol];
        next_symbol++;
        slot = 1 + 3 * (8 * int'(symbol[21:20]) + int'(symbol[19:17]));
        if ((int'(symbol[47:24]) != period) || (slot != cycle)
            || ((checks == CHECK_MODEL) && (symbol[21:0] !== sym_data))
            || ((checks == CHECK_DECISIONS) && ($isunknown(sym_data) || (symbol[21:16] !== sym_data[21:16]) || (sym_data[15] !== sym_data[16])))) begin
          fail($sformatf("period %0d cycle %0d: symbol %06h, expected %06h in period %0d cycle %0d", period, cycle, sym_data, symbol[21:0], symbol[47:24], slot));
        end else begin
          passed++;
        end
      end
    end else if ((next_symbol < symbol_count) && (int'(symbols[next_symbol][47:24]) < period)) begin
      fail($sformatf("period %0d: symbol %06h of period %0d never sent", period, symbols[next_symbol][21:0], symbols[next_symbol][47:24]));
      next_symbol++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Vector files
  // --------------------------------------------------------------------------

  // A file that is missing or short leaves X behind, which would otherwise
  // run as an empty case
  task automatic require(input string file);
    int handle;
    handle = $fopen({folder, "/", file}, "r");
    if (handle == 0) begin
      $fatal(1, "stage_tb: %s: missing vector file %s/%s", name, folder, file);
    end
    $fclose(handle);
  endtask

  task automatic read_vectors();
    foreach (counts[index]) counts[index] = 'x;
    require("counts.mem");
    require("stimulus.mem");
    require("results.mem");
    require("symbols.mem");
    $readmemh({folder, "/counts.mem"}, counts);
    if ($isunknown({counts[0], counts[1], counts[2], counts[3], counts[4]})) begin
      $fatal(1, "stage_tb: %s: counts.mem holds fewer than 5 words", name);
    end
    periods      = int'(counts[0]);
    symbol_count = int'(counts[1]);
    checks       = int'(counts[4]);
    if ((periods < 1) || (periods > MAX_PERIODS) || (symbol_count > MAX_SYMBOLS)) begin
      $fatal(1, "stage_tb: %s: %0d periods and %0d symbols exceed the testbench", name, periods, symbol_count);
    end
    if ((checks != CHECK_MODEL) && (checks != CHECK_DECISIONS)) begin
      $fatal(1, "stage_tb: %s: no check mode %0d", name, checks);
    end
    if (int'(counts[3]) != USERS) begin
      $fatal(1, "stage_tb: case has %0d users, testbench %0d", counts[3], USERS);
    end

    $readmemh({folder, "/stimulus.mem"}, stimulus);
    $readmemh({folder, "/results.mem"}, results);
    if (symbol_count > 0) begin
      $readmemh({folder, "/symbols.mem"}, symbols);
    end
    for (int period = 0; period < periods; period++) begin
      if ($isunknown(stimulus[period]) || $isunknown(results[period])) begin
        $fatal(1, "stage_tb: %s: vector files end before period %0d of %0d", name, period, periods);
      end
    end
    for (int index = 0; index < symbol_count; index++) begin
      if ($isunknown(symbols[index])) begin
        $fatal(1, "stage_tb: %s: symbols.mem ends before symbol %0d of %0d", name, index, symbol_count);
      end
    end
    stage_id = counts[2][1:0];
  endtask

  // --------------------------------------------------------------------------
  // Drive, period by period
  // --------------------------------------------------------------------------

  // Ports that are not valid carry junk, which the partition must ignore
  task automatic idle_ports();
    nsp_valid    = 1'($urandom);
    nsp_strobe   = 1'b0;
    nsp_tag      = 9'($urandom);
    nsp_data     = {$urandom, $urandom};
    res_in_valid = 1'b0;
    res_in_sync  = 1'($urandom);
    res_in_data  = {$urandom, $urandom};
  endtask

  task automatic drive_strobe(input int period);
    nsp_strobe = 1'b1;
    nsp_valid  = stimulus[period][212];
    nsp_tag    = stimulus[period][211:203];
    nsp_data   = stimulus[period][202:139];
  endtask

  initial begin
    int length;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "stage_tb: no +case=FOLDER");
    end
    if (!$value$plusargs("name=%s", name)) begin
      name = folder;
    end
    read_vectors();
    next_symbol = 0;
    passed      = 0;
    failed      = 0;

    // Reset
    idle_ports();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    drive_strobe(0);

    for (int period = 0; period < periods; period++) begin
      length = int'(stimulus[period][7:0]);
      for (int cycle = 0; cycle < length; cycle++) begin
        @(negedge clk);
        idle_ports();
        if (((cycle == 80) || (cycle == 82)) && stimulus[period][138]) begin
          res_in_valid = 1'b1;
          res_in_sync  = (cycle == 80) ? stimulus[period][137] : stimulus[period][72];
          res_in_data  = (cycle == 80) ? stimulus[period][136:73] : stimulus[period][71:8];
        end
        if ((cycle == length - 1) && (period + 1 < periods)) begin
          drive_strobe(period + 1);
        end
        check(period, cycle);
      end
    end

    if (next_symbol != symbol_count) begin
      fail($sformatf("%0d of %0d symbols never sent", symbol_count - next_symbol, symbol_count));
    end
    $display("%s: %0d passed, %0d failed", name, passed, failed);
    if (failed != 0) begin
      $fatal(1, "stage_tb: %s failed", name);
    end
    $finish;
  end

endmodule
