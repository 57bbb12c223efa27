// ============================================================================
// four_state_tb.sv  Top control outputs known after every reset
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime REF_HALF   = 25.431;
  localparam realtime MODEM_HALF = 12.7155;
  localparam realtime PLL_RESET  = 210.0;
  localparam realtime RESET      = 110.0;
  localparam realtime SETTLE     = 5000.0;
  localparam int      AXI_WAIT   = 64;
  localparam logic [31:0] ID     = 32'h5349_4302;

  // --------------------------------------------------------------------------
  // Clocks and straps
  // --------------------------------------------------------------------------
  logic clk_ref  = 1'b0;
  logic clk_mdmn = 1'b0;
  logic clk_mdms = 1'b0;

  initial forever #(REF_HALF) clk_ref = ~clk_ref;

  // The modem clocks are offset from the reference so that their falling
  // edges, where the outputs are sampled, stay clear of the core clock edges.
  initial begin
    #3.1;
    forever #(MODEM_HALF) clk_mdmn = ~clk_mdmn;
  end

  initial begin
    #7.3;
    forever #(MODEM_HALF) clk_mdms = ~clk_mdms;
  end

  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [7:0] scan_in   = 8'd0;

  // Resets start unknown, as at power-up
  logic rst_pll_n  = 1'bx;
  logic rst_core_n = 1'bx;
  logic rst_axi_n  = 1'bx;
  logic rst_mdmn_n = 1'bx;
  logic rst_mdms_n = 1'bx;

  // --------------------------------------------------------------------------
  // Idle interfaces
  // --------------------------------------------------------------------------
  // BREADY and RREADY rest low, so that no handshake clears a response
  // register that its reset left unknown.
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr  = 12'd0;
  logic        axi_rready  = 1'b0;

  wire        clk_axi_out;
  wire        est_ready;
  wire        axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0]  axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  wire        res_valid, res_sync, sym_valid;
  wire [63:0] res_data;
  wire [21:0] sym_data;
  wire [7:0]  scan_out;

  monowai_sic dut (
    .clk_ref(clk_ref), .clk_scan(1'b0), .clk_mdmn(clk_mdmn), .clk_mdms(clk_mdms),
    .clk_axi_out(clk_axi_out),
    .rst_pll_n(rst_pll_n), .rst_core_n(rst_core_n), .rst_axi_n(rst_axi_n),
    .rst_mdmn_n(rst_mdmn_n), .rst_mdms_n(rst_mdms_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .smp_valid(1'b0), .smp_sync(1'b0), .smp_data(64'd0),
    .est_valid(1'b0), .est_ready(est_ready), .est_tag(9'd0), .est_data(64'd0),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(12'd0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata(32'd0), .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b0), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .res_valid(res_valid), .res_sync(res_sync), .res_data(res_data),
    .sym_valid(sym_valid), .sym_data(sym_data)
  );

  // --------------------------------------------------------------------------
  // Control outputs under check
  // --------------------------------------------------------------------------
  // Valid, ready and response ports of the interface specification, and the
  // scan outputs in functional mode. res_sync and the data buses qualify with
  // a valid and are left out.
  localparam int PORTS = 11;
  string port_name [PORTS] = '{"est_ready", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
                               "axi_arready", "axi_rvalid", "axi_rresp", "res_valid", "sym_valid",
                               "scan_out"};

  function automatic logic [7:0] port_value(int index);
    case (index)
      0:       return {7'd0, est_ready};
      1:       return {7'd0, axi_awready};
      2:       return {7'd0, axi_wready};
      3:       return {7'd0, axi_bvalid};
      4:       return {6'd0, axi_bresp};
      5:       return {7'd0, axi_arready};
      6:       return {7'd0, axi_rvalid};
      7:       return {6'd0, axi_rresp};
      8:       return {7'd0, res_valid};
      9:       return {7'd0, sym_valid};
      10:      return scan_out;
      default: return 8'hxx;
    endcase
  endfunction

  int errors = 0;

  task automatic check_ports(string label);
    logic [7:0] value;
    for (int index = 0; index < PORTS; index++) begin
      value = port_value(index);
      $display("FOUR-STATE sequence %s port %s value %b %s", label, port_name[index], value,
               $isunknown(value) ? "UNKNOWN" : "known");
      if ($isunknown(value))
        errors++;
    end
  endtask

  // Once the first reset is over, the outputs stay known at every falling
  // edge of the modem clocks, through the later resets too.
  bit watching = 1'b0;
  int watched [PORTS];
  int unknown [PORTS];

  always @(negedge clk_mdmn or negedge clk_mdms) begin
    if (watching) begin
      for (int index = 0; index < PORTS; index++) begin
        watched[index]++;
        if ($isunknown(port_value(index))) begin
          if (unknown[index] == 0)
            $display("FOUR-STATE-WATCH port %s unknown at %0t", port_name[index], $time);
          unknown[index]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI read, to show that the domains left reset
  // --------------------------------------------------------------------------
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    data     = 32'hxxxx_xxxx;
    response = 2'bxx;
    @(negedge clk_axi_out);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_axi_out);
      cycles++;
    end while (axi_arready !== 1'b1 && cycles < AXI_WAIT);
    @(negedge clk_axi_out);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    cycles = 0;
    while (axi_rvalid !== 1'b1 && cycles < AXI_WAIT) begin
      @(posedge clk_axi_out);
      cycles++;
    end
    if (axi_rvalid === 1'b1) begin
      data     = axi_rdata;
      response = axi_rresp;
    end
    @(negedge clk_axi_out);
    axi_rready = 1'b0;
  endtask

  task automatic check_alive(string label);
    logic [31:0] id, status;
    logic [1:0]  id_response, status_response;
    bit          alive;
    axi_read(12'h000, id, id_response);
    axi_read(12'h004, status, status_response);
    alive = est_ready === 1'b1 && !$isunknown(id) && id_response === 2'b00 && status_response === 2'b00
            && status[0] === 1'b1;
    $display("FOUR-STATE-ALIVE sequence %s est_ready %b id %h status %h %s", label, est_ready, id, status,
             alive ? "alive" : "DEAD");
    $display("FOUR-STATE-ID sequence %s value %h expected %h %s", label, id, ID, id === ID ? "match" : "MISMATCH");
    if (!alive || id !== ID)
      errors++;
  endtask

  // Bit 30 (NEW) of ROT_PRE and ROT_POST must read known, and 0 beside a
  // bit 31 of 0. No sample word is sent, so no window ends in this run.
  task automatic check_new(string label);
    logic [31:0] value;
    logic [1:0]  response;
    string       names [2] = '{"ROT_PRE", "ROT_POST"};
    logic [11:0] addresses [2] = '{12'h020, 12'h028};
    for (int index = 0; index < 2; index++) begin
      axi_read(addresses[index], value, response);
      $display("FOUR-STATE-NEW sequence %s register %s value %h response %b %s", label, names[index], value,
               response, $isunknown({value[31:30], response}) ? "UNKNOWN" : "known");
      if ($isunknown({value[31:30], response}) || response !== 2'b00 || (value[30] && !value[31]))
        errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------
  task automatic settle_and_check(string label);
    #(SETTLE);
    @(negedge clk_mdmn);
    check_ports(label);
    check_alive(label);
    check_new(label);
    watching = 1'b1;

    // The next reset then starts off every clock edge
    #37.7;
  endtask

  // One reset alone, at its minimum length, then the check
  task automatic pulse_reset(ref logic reset_n, input realtime length, input string label);
    reset_n = 1'b0;
    #(length);
    reset_n = 1'b1;
    settle_and_check(label);
  endtask

  initial begin
    int start_unknown;
    #10.0;
    start_unknown = 0;
    for (int index = 0; index < PORTS; index++)
      start_unknown += $isunknown(port_value(index));
    $display("FOUR-STATE-START unknown %0d of %0d", start_unknown, PORTS);

    #10.0;
    {rst_pll_n, rst_core_n, rst_axi_n, rst_mdmn_n, rst_mdms_n} = '0;
    #(RESET);
    {rst_core_n, rst_axi_n, rst_mdmn_n, rst_mdms_n} = '1;
    #(PLL_RESET - RESET);
    rst_pll_n = 1'b1;
    settle_and_check("power-up");

    pulse_reset(rst_core_n, RESET, "rst_core_n");
    pulse_reset(rst_axi_n, RESET, "rst_axi_n");
    pulse_reset(rst_mdmn_n, RESET, "rst_mdmn_n");
    pulse_reset(rst_mdms_n, RESET, "rst_mdms_n");
    pulse_reset(rst_pll_n, PLL_RESET, "rst_pll_n");

    for (int index = 0; index < PORTS; index++) begin
      $display("FOUR-STATE-WATCH port %s samples %0d unknown %0d", port_name[index], watched[index], unknown[index]);
      errors += unknown[index];
    end
    $display("FOUR-STATE-END sequences 6 errors %0d", errors);
    if (errors != 0)
      $error("control outputs unknown or domains dead");
    $finish;
  end

endmodule
