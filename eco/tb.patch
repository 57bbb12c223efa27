--- a/tb/monowai_sic_tb.sv
+++ b/tb/monowai_sic_tb.sv
@@ -22,11 +22,15 @@
   localparam logic [11:0] REG_CFG_PUSH    = 12'h010;
   localparam logic [11:0] REG_NOISE_PRE   = 12'h014;
   localparam logic [11:0] REG_NOISE_POST  = 12'h018;
+  localparam logic [11:0] REG_POWER_PRE   = 12'h01C;
+  localparam logic [11:0] REG_ROT_PRE     = 12'h020;
+  localparam logic [11:0] REG_POWER_POST  = 12'h024;
+  localparam logic [11:0] REG_ROT_POST    = 12'h028;
   localparam logic [11:0] REG_CHIP        = 12'h02C;
   localparam logic [11:0] REG_PENDING     = 12'h030;
   localparam logic [11:0] REG_UNMAPPED    = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h5349_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5349_4302;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -42,6 +46,11 @@
 
   localparam real AXI_HOLD = 1.0;
 
+  // Cases whose expected reads changed with revision 02 have a folder of
+  // their own, and the others are read from the release 1.3 set.
+  localparam string CASE_ROOT    = "tests/cases/";
+  localparam string REVISION_DIR = "tests/cases/revision02/";
+
   // ==========================================================================
   // Design ports
   // ==========================================================================
@@ -299,7 +308,8 @@
 
   task automatic load_case(string name);
     string dir;
-    dir = {"tests/cases/", name, "/"};
+    dir = {REVISION_DIR, name, "/"};
+    if (!file_exists({dir, "counts.mem"})) dir = {CASE_ROOT, name, "/"};
     if (!file_exists({dir, "counts.mem"})) begin
       fail($sformatf("case %s has no counts.mem", name));
       finish_run();
@@ -368,8 +378,8 @@
       fail($sformatf("case %s has no sync word", name));
       finish_run();
     end
-    $display("case %s: %0d samples (sync at %0d), %0d estimates, %0d AXI operations, %0d residuals, %0d symbols",
-             name, smp_count, sync_index, est_count, axi_count, res_count, sym_count);
+    $display("case %s from %s: %0d samples (sync at %0d), %0d estimates, %0d AXI operations, %0d residuals, %0d symbols",
+             name, dir, smp_count, sync_index, est_count, axi_count, res_count, sym_count);
   endtask
 
   // ==========================================================================
@@ -382,6 +392,68 @@
   bit      smp_decoy = 1'b0;
   int      smp_sync_sent = -1;
 
+  // Free stream of the ROT runs: words made up by the bench, a sync word
+  // first and an amplitude that changes with each window, so that every
+  // window has a ROT of its own. With no user enabled the stages pass the
+  // words through unchanged, and both meters see the same windows. A
+  // restart after a core reset begins a new epoch, whose first window
+  // differs from the last one before the reset.
+  localparam int WINDOW_WORDS = 2048;
+  localparam int AMPLITUDES [8] = '{12, 70, 25, 110, 40, 90, 18, 55};
+
+  bit free_run   = 1'b0;
+  int free_sent  = 0;
+  int free_epoch = -1;
+
+  function automatic logic [63:0] free_word(int epoch, int position);
+    /* verilator no_inline_task */
+    int          amplitude;
+    int unsigned mix;
+    logic [63:0] word;
+    amplitude = AMPLITUDES[(3 * epoch + position / WINDOW_WORDS) % 8];
+    for (int lane = 0; lane < 8; lane++) begin
+      mix = 32'(position) * 32'h9E37_79B1 ^ 32'(lane) * 32'h85EB_CA77 ^ 32'(epoch) * 32'hC2B2_AE3D;
+      mix = (mix ^ (mix >> 15)) * 32'h2C1B_3C6D;
+      mix = mix ^ (mix >> 12);
+      word[8 * lane +: 8] = 8'(int'(mix % 32'(2 * amplitude + 1)) - amplitude);
+    end
+    return word;
+  endfunction
+
+  function automatic int window_power(int epoch, int window);
+    /* verilator no_inline_task */
+    int          total;
+    int          value;
+    logic [63:0] word;
+    total = 0;
+    for (int position = window * WINDOW_WORDS; position < (window + 1) * WINDOW_WORDS; position++) begin
+      word = free_word(epoch, position);
+      for (int lane = 0; lane < 8; lane++) begin
+        value = int'($signed(word[8 * lane +: 8]));
+        total += value * value;
+      end
+    end
+    return total;
+  endfunction
+
+  // Lg(P) = 256 e + f, with e the position of the leading one
+  function automatic logic [15:0] log_power(int power);
+    int exponent, fraction;
+    if (power <= 0) return '0;
+    exponent = $clog2(power + 1) - 1;
+    if (exponent >= 8) fraction = (power >> (exponent - 8)) & 255;
+    else fraction = (power << (8 - exponent)) & 255;
+    return 16'(256 * exponent + fraction);
+  endfunction
+
+  task automatic free_start();
+    free_run   = 1'b0;
+    free_epoch = free_epoch + 1;
+    free_sent  = 0;
+    smp_phase  = 0;
+    free_run   = 1'b1;
+  endtask
+
   initial begin
     smp_valid = 1'b0;
     smp_sync  = 1'b0;
@@ -404,6 +476,14 @@
         smp_sent = smp_sent + 1;
       end
       smp_phase = (smp_phase + 1) % 16;
+    end else if (free_run) begin
+      if (smp_phase == 0) begin
+        smp_valid <= 1'b1;
+        smp_sync  <= free_sent == 0;
+        smp_data  <= free_word(free_epoch, free_sent);
+        free_sent++;
+      end
+      smp_phase = (smp_phase + 1) % 16;
     end
   end
 
@@ -681,6 +761,56 @@
     axi_access(1'b0, '0, '0, '0, 1'b1, addr, unused_resp, data, resp, done);
   endtask
 
+  function automatic string register_name(logic [11:0] address);
+    /* verilator no_inline_task */
+    case (address)
+      REG_ID:          return "ID";
+      REG_STATUS:      return "STATUS";
+      REG_CFG_DATA_LO: return "CFG_DATA_LO";
+      REG_CFG_DATA_HI: return "CFG_DATA_HI";
+      REG_CFG_PUSH:    return "CFG_PUSH";
+      REG_NOISE_PRE:   return "NOISE_PRE";
+      REG_NOISE_POST:  return "NOISE_POST";
+      REG_POWER_PRE:   return "POWER_PRE";
+      REG_ROT_PRE:     return "ROT_PRE";
+      REG_POWER_POST:  return "POWER_POST";
+      REG_ROT_POST:    return "ROT_POST";
+      REG_CHIP:        return "CHIP";
+      REG_PENDING:     return "PENDING";
+      default:         return $sformatf("address %03h", address);
+    endcase
+  endfunction
+
+  // Names each field of a read that differs from the value expected
+  function automatic string read_mismatch(logic [11:0] address, logic [31:0] seen, logic [31:0] expected,
+                                          logic [31:0] mask);
+    /* verilator no_inline_task */
+    string       text;
+    string       name;
+    logic [31:0] got, want;
+    text = "";
+    name = register_name(address);
+    got  = seen & mask;
+    want = expected & mask;
+    if (address == REG_ROT_PRE || address == REG_ROT_POST) begin
+      if (got[31] !== want[31])
+        text = {text, $sformatf("; %s bit 31 (window ended) expected %b, seen %b", name, want[31], got[31])};
+      if (got[30] !== want[30])
+        text = {text, $sformatf("; %s bit 30 (NEW) expected %b, seen %b", name, want[30], got[30])};
+      if (got[29:16] !== want[29:16])
+        text = {text, $sformatf("; %s bits 29:16 expected %04h, seen %04h", name, want[29:16], got[29:16])};
+      if (got[15:0] !== want[15:0])
+        text = {text, $sformatf("; %s bits 15:0 (ROT) expected %04h, seen %04h", name, want[15:0], got[15:0])};
+    end else if (address == REG_ID) begin
+      if (got !== want)
+        text = $sformatf("; ID bits 31:0 expected %08h, seen %08h (metal revision, bits 7:0, expected %02h, seen %02h)",
+                         want, got, want[7:0], got[7:0]);
+    end else if (got !== want) begin
+      text = $sformatf("; %s bits under mask %08h expected %08h, seen %08h", name, mask, want, got);
+    end
+    return text;
+  endfunction
+
   task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic [1:0] resp, string what);
     logic [1:0] got;
     axi_write(addr, data, 4'hF, got);
@@ -694,8 +824,9 @@
     logic [1:0]  got_resp;
     axi_read(addr, got, got_resp);
     if (got_resp !== resp || (got & mask) !== (value & mask))
-      fail($sformatf("%s: read of %03h gave %08h/%b, expected %08h under mask %08h/%b",
-                     what, addr, got, got_resp, value, mask, resp));
+      fail($sformatf("%s: read of %s (%03h) gave %08h/%b, expected %08h under mask %08h/%b%s",
+                     what, register_name(addr), addr, got, got_resp, value, mask, resp,
+                     read_mismatch(addr, got, value, mask)));
   endtask
 
   task automatic read_register(logic [11:0] addr, output logic [31:0] value);
@@ -732,8 +863,9 @@
           8'd2: begin
             axi_read(line[91:80], data, resp);
             if (resp !== line[97:96] || (data & line[47:16]) !== (line[79:48] & line[47:16]))
-              fail($sformatf("AXI line %0d: read of %03h gave %08h/%b, expected %08h under mask %08h/%b",
-                             axi_next, line[91:80], data, resp, line[79:48], line[47:16], line[97:96]));
+              fail($sformatf("AXI line %0d: read of %s (%03h) gave %08h/%b, expected %08h under mask %08h/%b%s",
+                             axi_next, register_name(line[91:80]), line[91:80], data, resp, line[79:48],
+                             line[47:16], line[97:96], read_mismatch(line[91:80], data, line[79:48], line[47:16])));
           end
           default: fail($sformatf("AXI line %0d has unknown operation %0d", axi_next, line[111:104]));
         endcase
@@ -867,6 +999,38 @@
   endtask
 
   // ==========================================================================
+  // ROT reference state
+  // ==========================================================================
+  // What the bench knows of each meter (0 for ROT_PRE, 1 for ROT_POST): the
+  // NOISE that it wrote, the times of the resets, and each latch that the
+  // probes found, with the ROT and P that the bench's own words give.
+  localparam int METERS = 2;
+
+  logic [12:0] noise_now [METERS] = '{13'd0, 13'd0};
+  realtime     core_reset_times [$];
+  realtime     axi_reset_times [$];
+
+  realtime     latch_times  [METERS][$];
+  realtime     power_times  [METERS][$];
+  logic [15:0] latch_rots   [METERS][$];
+  int          latch_powers [METERS][$];
+
+  int meter_words   [METERS] = '{-1, -1};
+  int meter_epoch   [METERS] = '{0, 0};
+  int meter_windows [METERS] = '{0, 0};
+  int end_strobe    [METERS] = '{-1, -1};
+  int next_latch    [METERS] = '{-1, -1};
+
+  function automatic void meters_cleared();
+    for (int m = 0; m < METERS; m++) begin
+      meter_words[m]   = -1;
+      meter_windows[m] = 0;
+      end_strobe[m]    = -1;
+      next_latch[m]    = -1;
+    end
+  endfunction
+
+  // ==========================================================================
   // Reset windows and known values
   // ==========================================================================
   // Ports behind a reset must stay closed. A reset on the far side of a
@@ -1037,6 +1201,14 @@
     if (which[RESET_MDMN]) rst_mdmn_n = 1'b0;
     if (which[RESET_MDMS]) rst_mdms_n = 1'b0;
     if (which[RESET_AXI])  axi_abort  = 1'b1;
+    if (which[RESET_PLL] || which[RESET_CORE] || which[RESET_MDMN]) begin
+      core_reset_times.push_back($realtime);
+      meters_cleared();
+    end
+    if (which[RESET_PLL] || which[RESET_AXI]) begin
+      axi_reset_times.push_back($realtime);
+      noise_now = '{13'd0, 13'd0};
+    end
     if (which[RESET_CORE])
       fork
         begin
@@ -1139,7 +1311,7 @@
     wait_pll_clock("power-up");
     check_axi_period(2.0 * core_period, "power-up");
     armed = 1'b1;
-    expect_read(REG_ID, ID_VALUE, '1, OKAY, "power-up ID");
+    expect_read(REG_ID, ID_VALUE, '1, OKAY, "power-up");
     expect_read(REG_STATUS, 32'h1, 32'h1, OKAY, "power-up PLL_LOCK");
   endtask
 
@@ -1781,19 +1953,693 @@
   endtask
 
   // ==========================================================================
+  // Latch probes
+  // ==========================================================================
+  // The ROT runs look inside the design only to place their reads against a
+  // meter's latch. The partition ports give the core clock, the chip strobe
+  // and the words that each meter sees, and the meters' outputs show the
+  // latch. Every verdict comes from what the AXI port returns. A build with
+  // BENCH_PORTS_ONLY (netlists) leaves the probes out, and the runs that
+  // need them fail.
+  int          core_cycle = 0;
+  realtime     core_rise = 0.0;
+  realtime     core_times [64];
+  int          map_edge = -1;
+  int          map_cycle = -1;
+  int          latch_offset [METERS] = '{-1, -1};
+  logic        last_ended [METERS];
+  logic [15:0] last_rot [METERS];
+  bit          probes_on = 1'b0;
+  event        probe_step;
+
+  function automatic string meter_name(int meter);
+    return (meter == 0) ? "ROT_PRE" : "ROT_POST";
+  endfunction
+
+  function automatic void meter_word(int meter, logic sync);
+    if (sync === 1'b1) begin
+      meter_words[meter]   = 1;
+      meter_windows[meter] = 0;
+      meter_epoch[meter]   = free_epoch;
+    end else if (meter_words[meter] >= 0) begin
+      meter_words[meter]++;
+    end
+  endfunction
+
+  // The period whose strobe finds 2,046 words of a window counted carries the
+  // window's last two words, and the latch comes a fixed number of core
+  // cycles after that strobe. The first latch of each meter measures it.
+  function automatic void strobe_seen();
+    for (int meter = 0; meter < METERS; meter++)
+      if (meter_words[meter] >= 0 && meter_words[meter] % WINDOW_WORDS == WINDOW_WORDS - 2) begin
+        end_strobe[meter] = core_cycle;
+        if (latch_offset[meter] >= 0) next_latch[meter] = core_cycle + latch_offset[meter];
+      end
+  endfunction
+
+  function automatic void latch_seen(int meter);
+    int offset, power;
+    if (end_strobe[meter] < 0) begin
+      fail($sformatf("latch probe: %s latched in core cycle %0d with no window end due (%0d words counted)",
+                     meter_name(meter), core_cycle, meter_words[meter]));
+    end else begin
+      offset = core_cycle - end_strobe[meter];
+      if (latch_offset[meter] < 0) latch_offset[meter] = offset;
+      else if (offset != latch_offset[meter])
+        fail($sformatf("latch probe: %s latched %0d core cycles after the strobe of its last words, %0d before",
+                       meter_name(meter), offset, latch_offset[meter]));
+    end
+    if (next_latch[meter] >= 0 && next_latch[meter] != core_cycle)
+      fail($sformatf("latch probe: %s latched in core cycle %0d, its reads were placed for cycle %0d",
+                     meter_name(meter), core_cycle, next_latch[meter]));
+    power = window_power(meter_epoch[meter], meter_windows[meter]);
+    latch_times[meter].push_back(core_times[core_cycle % 64]);
+    power_times[meter].push_back(core_times[(core_cycle - 3) % 64]);
+    latch_powers[meter].push_back(power);
+    latch_rots[meter].push_back(log_power(power) - 16'(noise_now[meter]));
+    meter_windows[meter]++;
+    end_strobe[meter] = -1;
+    next_latch[meter] = -1;
+  endfunction
+
+`ifndef BENCH_PORTS_ONLY
+  always @(posedge dut.u_stage0.clk) core_rise = $realtime;
+
+  always @(negedge dut.u_stage0.clk) begin
+    logic        ended [METERS];
+    logic [15:0] rot [METERS];
+    core_cycle++;
+    core_times[core_cycle % 64] = core_rise;
+
+    // clk_axi_out is high in the half cycles that follow its rising edge
+    if (clk_axi_out === 1'b1) begin
+      map_edge  = axi_edges;
+      map_cycle = core_cycle;
+    end
+
+    if (probes_on) begin
+      if (dut.u_stage0.nsp_strobe === 1'b1) strobe_seen();
+      if (dut.u_stage0.res_in_valid === 1'b1) meter_word(0, dut.u_stage0.res_in_sync);
+      if (dut.u_stage3.res_out_valid === 1'b1) meter_word(1, dut.u_stage3.res_out_sync);
+      ended[0] = dut.u_meter_pre.window_ended;
+      ended[1] = dut.u_meter_post.window_ended;
+      rot[0]   = dut.u_meter_pre.rot;
+      rot[1]   = dut.u_meter_post.rot;
+      for (int meter = 0; meter < METERS; meter++) begin
+        if (ended[meter] === 1'b1 && (last_ended[meter] !== 1'b1 || rot[meter] !== last_rot[meter]))
+          latch_seen(meter);
+        last_ended[meter] = ended[meter];
+        last_rot[meter]   = rot[meter];
+      end
+    end
+    -> probe_step;
+  end
+`endif
+
+  // ==========================================================================
+  // Reads at chosen clk_axi edges
+  // ==========================================================================
+  // Each read of a train is accepted at the edge given, numbered as
+  // axi_edges counts them. An edge of -1 takes the first edge at which the
+  // slave accepts the read, raised at once. RREADY is high before RVALID
+  // rises, so the reads of a train can follow each other every second edge.
+  int          train_edge [$];
+  logic [11:0] train_address [$];
+
+  realtime     log_time [$];
+  logic [11:0] log_address [$];
+  logic [31:0] log_data [$];
+  logic [1:0]  log_resp [$];
+  int          log_edge [$];
+
+  task automatic train_add(int edge_number, logic [11:0] address);
+    train_edge.push_back(edge_number);
+    train_address.push_back(address);
+  endtask
+
+  task automatic train_run(string what);
+    realtime     taken_at;
+    logic        ready, valid;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    int          waited;
+    bit          broken;
+    broken = 1'b0;
+    for (int i = 0; i < train_edge.size(); i++) begin
+      if (train_edge[i] >= 0) begin
+        while (axi_edges < train_edge[i] - 1) begin
+          @(posedge clk_axi_out);
+          #(AXI_HOLD);
+        end
+        if (axi_edges != train_edge[i] - 1) begin
+          fail($sformatf("%s: read of %s placed at clk_axi edge %0d, but the bench was already at edge %0d",
+                         what, register_name(train_address[i]), train_edge[i], axi_edges));
+          broken = 1'b1;
+          break;
+        end
+      end
+      axi_arvalid = 1'b1;
+      axi_araddr  = train_address[i];
+      axi_rready  = 1'b1;
+
+      // address phase
+      waited = 0;
+      forever begin
+        @(posedge clk_axi_out);
+        taken_at = $realtime;
+        ready    = axi_arready;
+        #(AXI_HOLD);
+        if (ready === 1'b1) break;
+        waited++;
+        if (train_edge[i] >= 0 || waited > 200) begin
+          fail($sformatf("%s: read of %s not accepted at clk_axi edge %0d (ARREADY %b)",
+                         what, register_name(train_address[i]), axi_edges, ready));
+          broken = 1'b1;
+          break;
+        end
+      end
+      if (broken) break;
+      axi_arvalid = 1'b0;
+      r_owed      = 1'b1;
+      log_edge.push_back(axi_edges);
+
+      // data phase
+      @(posedge clk_axi_out);
+      valid = axi_rvalid;
+      data  = axi_rdata;
+      resp  = axi_rresp;
+      #(AXI_HOLD);
+      axi_rready = 1'b0;
+      r_owed     = 1'b0;
+      if (valid !== 1'b1) begin
+        fail($sformatf("%s: RVALID %b in the cycle after the read of %s was accepted", what, valid,
+                       register_name(train_address[i])));
+        void'(log_edge.pop_back());
+        broken = 1'b1;
+        break;
+      end
+      log_time.push_back(taken_at);
+      log_address.push_back(train_address[i]);
+      log_data.push_back(data);
+      log_resp.push_back(resp);
+    end
+    if (broken) axi_idle();
+    train_edge.delete();
+    train_address.delete();
+  endtask
+
+  // ==========================================================================
+  // Judge of the logged reads
+  // ==========================================================================
+  // Replays the register rules of revision 02 (interface specification,
+  // sections 9.2 to 9.4) over the logged reads in their order. A read sees
+  // every latch before its edge. A read on the latch edge itself may return
+  // either the old ROT with the old NEW or the new ROT with NEW = 1, and the
+  // reads after it are judged on the value that it returned. P is latched
+  // three core cycles before ROT. A core reset clears the meter, and an AXI
+  // reset makes a latched ROT unread again.
+  localparam realtime SAME_EDGE = 0.01;
+
+  int          returned_latch [METERS] = '{-1, -1};
+  realtime     returned_at [METERS] = '{-1.0e9, -1.0e9};
+  int          edge_reads = 0;
+  int          edge_old [METERS] = '{0, 0};
+  int          edge_new [METERS] = '{0, 0};
+  int          judged = 0;
+  int          pair_stage [METERS] = '{0, 0};
+  int          pair_window [METERS];
+  int          pair_power [METERS];
+
+  function automatic realtime last_reset(bit axi_side, realtime at);
+    realtime found;
+    found = -1.0e9;
+    if (axi_side) begin
+      foreach (axi_reset_times[i]) if (axi_reset_times[i] < at && axi_reset_times[i] > found) found = axi_reset_times[i];
+    end else begin
+      foreach (core_reset_times[i]) if (core_reset_times[i] < at && core_reset_times[i] > found) found = core_reset_times[i];
+    end
+    return found;
+  endfunction
+
+  // Index of the last latch (or P latch) of a meter that a read at `at`
+  // sees, or with `same_edge` also one on the read's own edge
+  function automatic int seen_latch(int meter, bit power, realtime at, bit same_edge = 1'b0);
+    realtime cleared;
+    realtime latched;
+    int      found;
+    cleared = last_reset(1'b0, at);
+    found = -1;
+    for (int i = 0; i < latch_times[meter].size(); i++) begin
+      latched = power ? power_times[meter][i] : latch_times[meter][i];
+      if (latched < at + (same_edge ? SAME_EDGE : -SAME_EDGE) && latched > cleared) found = i;
+    end
+    return found;
+  endfunction
+
+  // ROT register as a read returns it with latch `index` (-1 for none)
+  function automatic logic [31:0] rot_value(int meter, int index, realtime at);
+    bit unread;
+    if (index < 0) return '0;
+    unread = !(returned_latch[meter] == index && returned_at[meter] > last_reset(1'b1, at));
+    return {1'b1, unread, 14'd0, latch_rots[meter][index]};
+  endfunction
+
+  task automatic judge_reads(string what);
+    realtime     at;
+    logic [11:0] address;
+    logic [31:0] seen, expected, on_edge;
+    logic [1:0]  resp, expected_resp;
+    int          meter, index, latest;
+    string       choices;
+    for (int i = 0; i < log_time.size(); i++) begin
+      at       = log_time[i];
+      address  = log_address[i];
+      seen     = log_data[i];
+      resp     = log_resp[i];
+      expected_resp = OKAY;
+      meter = (address == REG_ROT_POST || address == REG_POWER_POST) ? 1 : 0;
+      index = -1;
+      choices = "";
+      case (address)
+        REG_ROT_PRE, REG_ROT_POST: begin
+          index    = seen_latch(meter, 1'b0, at);
+          expected = rot_value(meter, index, at);
+          latest   = seen_latch(meter, 1'b0, at, 1'b1);
+          if (latest != index) begin
+            edge_reads++;
+            on_edge = rot_value(meter, latest, at);
+            if (seen === on_edge && seen[30] === 1'b1) begin
+              index    = latest;
+              expected = on_edge;
+              edge_new[meter]++;
+            end else if (seen === expected) begin
+              edge_old[meter]++;
+            end else begin
+              choices = $sformatf(" or, on this latch edge, %08h", on_edge);
+            end
+          end
+          returned_latch[meter] = index;
+          returned_at[meter]    = at;
+        end
+        // Revision 02 leaves POWER as it was and does not say which P a read
+        // on the edge of the P latch returns, so either is taken.
+        REG_POWER_PRE, REG_POWER_POST: begin
+          index = seen_latch(meter, 1'b1, at);
+          expected = index < 0 ? '0 : 32'(latch_powers[meter][index]);
+          if (seen !== expected && seen_latch(meter, 1'b1, at, 1'b1) != index) begin
+            index = seen_latch(meter, 1'b1, at, 1'b1);
+            expected = 32'(latch_powers[meter][index]);
+          end
+        end
+        REG_ID: expected = ID_VALUE;
+        default: begin
+          expected      = '0;
+          expected_resp = address[1:0] != 2'b00 ? SLVERR : OKAY;
+        end
+      endcase
+      judged++;
+      if (address[1:0] == 2'b00 && !(address inside {REG_ROT_PRE, REG_ROT_POST, REG_POWER_PRE,
+                                                     REG_POWER_POST, REG_ID})) begin
+        fail($sformatf("%s: no rule to judge a read of %s", what, register_name(address)));
+      end else if (seen !== expected || resp !== expected_resp) begin
+        fail($sformatf("%s: read of %s accepted at %0.3f ns (clk_axi edge %0d) gave %08h/%b, expected %08h/%b%s%s",
+                       what, register_name(address), at, log_edge[i], seen, resp, expected, expected_resp, choices,
+                       read_mismatch(address, seen, expected, '1)));
+      end
+
+      // A read order of ROT, POWER, ROT whose second ROT reads NEW = 0 must
+      // give one window's ROT and P.
+      if (address == REG_ROT_PRE || address == REG_ROT_POST) begin
+        if (pair_stage[meter] == 2 && seen[31] === 1'b1 && seen[30] === 1'b0 &&
+            pair_power[meter] !== (pair_window[meter] < 0 ? 0 : latch_powers[meter][pair_window[meter]]))
+          fail($sformatf("%s: ROT, POWER, ROT of %s read NEW 0 at %0.3f ns, but %s %0d is not the P of the window of the first ROT (%0d)",
+                         what, meter_name(meter), at, (meter != 0) ? "POWER_POST" : "POWER_PRE", pair_power[meter],
+                         pair_window[meter] < 0 ? 0 : latch_powers[meter][pair_window[meter]]));
+        pair_stage[meter]  = 1;
+        pair_window[meter] = seen === expected ? index : -2;
+      end else if ((address == REG_POWER_PRE || address == REG_POWER_POST) && pair_stage[meter] == 1 &&
+                   pair_window[meter] != -2) begin
+        pair_stage[meter] = 2;
+        pair_power[meter] = int'(seen);
+      end else if (address == REG_POWER_PRE || address == REG_POWER_POST) begin
+        pair_stage[meter] = 0;
+      end
+    end
+    log_time.delete();
+    log_address.delete();
+    log_data.delete();
+    log_resp.delete();
+    log_edge.delete();
+  endtask
+
+  // ==========================================================================
+  // ROT runs: common steps
+  // ==========================================================================
+  task automatic needs_probes();
+`ifdef BENCH_PORTS_ONLY
+    fail($sformatf("run %s places reads with the latch probes, which this build leaves out", test_name));
+    finish_run();
+`endif
+  endtask
+
+  task automatic write_noise(int meter, logic [12:0] value, string what);
+    expect_write((meter != 0) ? REG_NOISE_POST : REG_NOISE_PRE, 32'(value), OKAY, what);
+    noise_now[meter] = value;
+  endtask
+
+  task automatic rot_setup(logic [12:0] noise_pre, logic [12:0] noise_post);
+    core_reset_times.delete();
+    axi_reset_times.delete();
+    for (int meter = 0; meter < METERS; meter++) begin
+      latch_times[meter].delete();
+      power_times[meter].delete();
+      latch_rots[meter].delete();
+      latch_powers[meter].delete();
+      latch_offset[meter]    = -1;
+      returned_latch[meter]  = -1;
+      returned_at[meter]     = -1.0e9;
+      edge_old[meter]        = 0;
+      edge_new[meter]        = 0;
+      pair_stage[meter]      = 0;
+    end
+    edge_reads = 0;
+    meters_cleared();
+    write_noise(0, noise_pre, "ROT setup");
+    write_noise(1, noise_post, "ROT setup");
+    probes_on  = 1'b1;
+    free_epoch = -1;
+    free_start();
+  endtask
+
+  task automatic wait_latch(int meter, int windows, string what);
+    realtime start;
+    start = $realtime;
+    while (meter_windows[meter] < windows) begin
+      @(probe_step);
+      if ($realtime - start > 1200.0 * chip_period) begin
+        fail($sformatf("%s: %s latched fewer than %0d windows within 1,200 chips", what, meter_name(meter), windows));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic check_rot_status(string what);
+    logic [31:0] status;
+    read_register(REG_STATUS, status);
+    if (status[STATUS_SMP_OVERFLOW] || status[STATUS_SMP_UNDERFLOW])
+      fail($sformatf("%s: STATUS %08h shows a sample FIFO overflow or underflow, so the bench's windows are off",
+                     what, status));
+  endtask
+
+  task automatic report_latches(string what);
+    $display("%s: %0d reads judged; latches seen: ROT_PRE %0d, ROT_POST %0d; latch %0d and %0d core cycles after the strobe",
+             what, judged, latch_times[0].size(), latch_times[1].size(), latch_offset[0], latch_offset[1]);
+    $display("%s: %0d ROT reads on a latch edge; old pair: ROT_PRE %0d, ROT_POST %0d; new ROT with NEW = 1: ROT_PRE %0d, ROT_POST %0d",
+             what, edge_reads, edge_old[0], edge_old[1], edge_new[0], edge_new[1]);
+  endtask
+
+  // Waits for the next latch whose cycle the probes foresee, and gives its
+  // meter, the edge B at or before it (the last edge whose read may return
+  // the old ROT) and its phase: 0 when the latch falls on an edge of clk_axi,
+  // which is then B.
+  int taken_latch [METERS] = '{-1, -1};
+
+  task automatic wait_plan(string what, output int meter, output int edge_before, output int phase);
+    realtime start;
+    start = $realtime;
+    forever begin
+      @(probe_step);
+      for (int candidate = 0; candidate < METERS; candidate++)
+        if (next_latch[candidate] >= 0 && next_latch[candidate] != taken_latch[candidate]) begin
+          meter = candidate;
+          taken_latch[meter] = next_latch[meter];
+          phase = (next_latch[meter] - map_cycle) % 2;
+          edge_before = map_edge + (next_latch[meter] - phase - map_cycle) / 2;
+          return;
+        end
+      if ($realtime - start > 2200.0 * chip_period) begin
+        fail($sformatf("%s: no meter latch foreseen within 2,200 chips", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // rot_latch and rot_pair: reads placed against the latch
+  // ==========================================================================
+  // clk_mdmn runs 0.5% fast, so that periods of 95 core cycles move the latch
+  // between the two phases of clk_axi.
+  //
+  // rot_latch (finding 1): three reads of the meter's ROT at the edges
+  // B - 1, B + 1 and B + 3 (variant 0) or B, B + 2 and B + 4 (variant 1),
+  // until both variants have met both phases. A read before B returns the
+  // old ROT and NEW. At phase 1 the read at B does too, the next one returns
+  // the new ROT with NEW = 1 and the last one NEW = 0. At phase 0 the read at
+  // B may return the new ROT with NEW = 1 instead, and the reads after it
+  // follow from the value it gave.
+  //
+  // rot_pair: nine reads that alternate between the meter's ROT
+  // and POWER every second edge from B - 6 + shift, with shifts 0 to 3, so
+  // that the reads fall on every edge around both latches (P is latched
+  // three core cycles before ROT).
+  //
+  // Both runs fail when no ROT read fell on a latch edge.
+  task automatic run_rot_placed();
+    bit       pair;
+    bit [3:0] done;
+    bit [1:0] phases;
+    int       meter, edge_before, phase, variant, first, reads, turns;
+    string    what;
+    needs_probes();
+    pair = test_name == "rot_pair";
+    mdmn_period = mdmn_period / 1.005;
+    set_watchdog(9000.0 * chip_period + 200000.0);
+    power_up();
+    rot_setup(pair ? 13'h0D00 : 13'h0E00, pair ? 13'h0B40 : 13'h0C80);
+    done   = '0;
+    phases = '0;
+    turns  = 0;
+    while (turns < (pair ? 10 : 14) && !(pair ? turns >= 4 && phases == 2'b11 : done == 4'hF)) begin
+      wait_plan(test_name, meter, edge_before, phase);
+      phases[phase] = 1'b1;
+      if (pair) begin
+        first = edge_before - 6 + turns % 4;
+        reads = 9;
+        what  = $sformatf("rot_pair (ROT, POWER, ROT order), %s latch at clk_axi phase %0d, first ROT at edge B - %0d",
+                          meter_name(meter), phase, 6 - turns % 4);
+      end else begin
+        variant = done[2 * phase] ? 1 : 0;
+        if (done[2 * phase] && done[2 * phase + 1]) variant = turns % 2;
+        first = edge_before - 1 + variant;
+        reads = 3;
+        what  = $sformatf("rot_latch (finding 1), %s latch at clk_axi phase %0d, reads at edges ", meter_name(meter), phase);
+        if (variant != 0) what = {what, "B, B + 2, B + 4"};
+        else what = {what, "B - 1, B + 1, B + 3"};
+        done[2 * phase + variant] = 1'b1;
+      end
+      for (int read = 0; read < reads; read++)
+        train_add(first + 2 * read, (read % 2 != 0 && pair) ? ((meter != 0) ? REG_POWER_POST : REG_POWER_PRE)
+                                                            : ((meter != 0) ? REG_ROT_POST : REG_ROT_PRE));
+      train_run(what);
+      judge_reads(what);
+      $display("%s: placed", what);
+      turns++;
+    end
+    if (pair && phases != 2'b11)
+      fail($sformatf("rot_pair (ROT, POWER, ROT order): latches at clk_axi phase %0d only in %0d latches", phases[1], turns));
+    if (!pair && done != 4'hF)
+      fail($sformatf("rot_latch (finding 1): phases and variants met %b of 1111 in %0d latches", done, turns));
+    if (edge_reads == 0) fail($sformatf("%s: no ROT read fell on a latch edge in %0d latches", test_name, turns));
+    check_rot_status(test_name);
+    report_latches(test_name);
+  endtask
+
+  // ==========================================================================
+  // rot_resets and rot_resets_together: steps around the latches
+  // ==========================================================================
+  // The pre meter latches at n0 = 1023 + 1024k after each sync word, and the
+  // post meter at 1791 + 1024k. A reset just after one meter's latch finds
+  // that meter's ROT unread and the other meter in mid-window with its ROT
+  // read (or with no window yet), and the first read after the reset covers
+  // both. After a core reset the stream starts again, and its first pre
+  // window must read NEW = 1.
+  localparam bit [4:0] ONLY_PLL  = 5'b10000;
+  localparam bit [4:0] ONLY_CORE = 5'b01000;
+  localparam bit [4:0] ONLY_AXI  = 5'b00100;
+  localparam bit [4:0] ONLY_MDMN = 5'b00010;
+  localparam bit [4:0] ONLY_MDMS = 5'b00001;
+  localparam logic [11:0] NO_READ = 12'hFFF;
+
+  localparam int STEP_READS    = 0;
+  localparam int STEP_RESET    = 1;
+  localparam int STEP_ACCESSES = 2;
+  localparam int STEP_NOISE    = 3;
+
+  int          step_kind [$];
+  int          step_meter [$];
+  int          step_windows [$];
+  bit [4:0]    step_resets [$];
+  logic [47:0] step_reads [$];
+  string       step_what [$];
+
+  // A step waits for window `windows` of `meter` to latch (none for a
+  // meter of -1), then reads, or asserts resets and reads in the first
+  // cycle after them.
+  function automatic void step(int kind, int meter, int windows, bit [4:0] resets, string what,
+                               logic [11:0] first = NO_READ, logic [11:0] second = NO_READ,
+                               logic [11:0] third = NO_READ, logic [11:0] fourth = NO_READ);
+    step_kind.push_back(kind);
+    step_meter.push_back(meter);
+    step_windows.push_back(windows);
+    step_resets.push_back(resets);
+    step_reads.push_back({fourth, third, second, first});
+    step_what.push_back(what);
+  endfunction
+
+  function automatic void plan_rot_resets();
+    step(STEP_READS, -1, 0, 0, "rot_resets (finding 5), no window ended", REG_ROT_PRE, REG_ROT_POST, REG_POWER_PRE);
+    step(STEP_READS, 0, 1, 0, "rot_resets (finding 5), other reads before ROT_PRE",
+         REG_POWER_PRE, REG_ID, REG_ROT_POST, REG_POWER_POST);
+    step(STEP_READS, -1, 0, 0, "rot_resets (finding 5), refused read before ROT_PRE", REG_ROT_PRE + 12'd2);
+    step(STEP_ACCESSES, -1, 0, 0, "rot_resets (finding 5), writes before ROT_PRE");
+    step(STEP_READS, -1, 0, 0, "rot_resets (finding 5), ROT_PRE after other accesses", REG_ROT_PRE, REG_ROT_PRE);
+    step(STEP_RESET, 1, 1, ONLY_MDMS, "rot_resets (finding 3), rst_mdms_n alone", REG_ROT_POST, REG_ROT_PRE,
+         REG_ROT_POST);
+    step(STEP_RESET, 0, 2, ONLY_AXI, "rot_resets (finding 3), rst_axi_n alone", REG_ROT_PRE, REG_ROT_POST,
+         REG_ROT_PRE, REG_ROT_POST);
+    step(STEP_NOISE, -1, 0, 0, "rot_resets, NOISE_PRE after rst_axi_n");
+    step(STEP_RESET, 1, 2, ONLY_CORE, "rot_resets (finding 3), rst_core_n alone", REG_ROT_POST, REG_ROT_PRE,
+         REG_POWER_POST, REG_POWER_PRE);
+    step(STEP_READS, 0, 1, 0, "rot_resets (finding 3), first window after rst_core_n", REG_ROT_PRE, REG_ROT_PRE);
+    step(STEP_RESET, 1, 1, ONLY_MDMN, "rot_resets (finding 3), rst_mdmn_n alone", REG_ROT_POST, REG_ROT_PRE);
+    step(STEP_RESET, 0, 1, ONLY_PLL, "rot_resets (finding 3), rst_pll_n alone", REG_ROT_PRE, REG_ROT_POST);
+    step(STEP_READS, 0, 1, 0, "rot_resets (finding 3), first window after rst_pll_n", REG_ROT_PRE, REG_ROT_PRE);
+  endfunction
+
+  function automatic void plan_rot_resets_together();
+    step(STEP_READS, 0, 1, 0, "rot_resets_together, first window", REG_ROT_PRE, REG_ROT_PRE);
+    step(STEP_RESET, 1, 1, ONLY_CORE | ONLY_AXI, "rot_resets_together (finding 3), rst_core_n with rst_axi_n",
+         REG_ROT_POST, REG_ROT_PRE);
+    step(STEP_RESET, 0, 1, 5'b11111, "rot_resets_together (finding 3), every reset", REG_ROT_PRE, REG_ROT_POST);
+    step(STEP_READS, 0, 1, 0, "rot_resets_together (finding 3), first window after every reset",
+         REG_ROT_PRE, REG_ROT_PRE);
+  endfunction
+
+  // A reset that leaves the AXI side running ends 0.5 ns after ARVALID
+  // rises, so that the first read is taken at the next edge. One that
+  // resets it holds ARVALID until the slave takes the read.
+  task automatic run_rot_steps();
+    bit [4:0]    resets;
+    bit          core_side;
+    logic [47:0] reads;
+    string       what;
+    needs_probes();
+    step_kind.delete();
+    if (test_name == "rot_resets") plan_rot_resets();
+    else plan_rot_resets_together();
+    set_watchdog(9000.0 * chip_period + 400000.0);
+    power_up();
+    rot_setup(13'h0E00, 13'h0C80);
+    wait_chips(16);
+
+    for (int index = 0; index < step_kind.size(); index++) begin
+      resets = step_resets[index];
+      reads  = step_reads[index];
+      what   = step_what[index];
+      if (step_meter[index] >= 0) begin
+        wait_latch(step_meter[index], step_windows[index], what);
+        repeat (6) @(probe_step);
+      end
+      for (int read = 0; read < 4; read++)
+        if (reads[12 * read +: 12] != NO_READ) train_add(-1, reads[12 * read +: 12]);
+
+      case (step_kind[index])
+        STEP_READS: begin
+          @(posedge clk_axi_out);
+          #(AXI_HOLD);
+          train_run(what);
+        end
+        STEP_RESET: begin
+          core_side = resets[RESET_PLL] || resets[RESET_CORE] || resets[RESET_MDMN];
+          if (core_side) free_run = 1'b0;
+          assert_resets(resets);
+          #(resets[RESET_PLL] ? 210.0 : 110.0);
+          if (!resets[RESET_PLL]) begin
+            @(posedge clk_axi_out);
+            #(AXI_HOLD);
+          end
+          axi_abort = 1'b0;
+          fork
+            train_run(what);
+            begin
+              #(0.5);
+              release_resets(resets);
+            end
+          join
+        end
+        STEP_ACCESSES: begin
+          expect_write(REG_ROT_PRE, 32'hFFFF_FFFF, SLVERR, what);
+          write_noise(0, noise_now[0], what);
+        end
+        STEP_NOISE: expect_read(REG_NOISE_PRE, 32'h0, 32'h1FFF, OKAY, what);
+        default: fail($sformatf("%s: no step of kind %0d", what, step_kind[index]));
+      endcase
+      judge_reads(what);
+
+      if (step_kind[index] == STEP_RESET && core_side) begin
+        #(16.0 * mdmn_period);
+        free_start();
+      end
+    end
+    check_rot_status(test_name);
+    report_latches(test_name);
+  endtask
+
+  // ==========================================================================
+  // revision_id: ID of metal revision 02
+  // ==========================================================================
+  task automatic run_revision_id();
+    set_watchdog(400000.0);
+    power_up();
+    expect_read(REG_ID, ID_VALUE, '1, OKAY, "revision_id (finding 4)");
+    expect_write(REG_ID, 32'h5349_4301, SLVERR, "revision_id (finding 4), write to ID");
+    expect_read(REG_ID, ID_VALUE, '1, OKAY, "revision_id (finding 4), after a refused write");
+    pulse_reset(ONLY_AXI, 110.0);
+    expect_read(REG_ID, ID_VALUE, '1, OKAY, "revision_id (finding 4), after rst_axi_n");
+    pulse_reset(ONLY_CORE, 110.0);
+    expect_read(REG_ID, ID_VALUE, '1, OKAY, "revision_id (finding 4), after rst_core_n");
+  endtask
+
+  // The runs of revision 02 go in a process of their own, which keeps each
+  // process of a compiled build a moderate size.
+  event revision_run_start;
+  event revision_run_done;
+
+  initial forever begin
+    @(revision_run_start);
+    case (test_name)
+      "rot_latch", "rot_pair":              run_rot_placed();
+      "rot_resets", "rot_resets_together":  run_rot_steps();
+      default:                              run_revision_id();
+    endcase
+    -> revision_run_done;
+  end
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
   initial begin
     #0.5;
     if (case_name == "") begin
       case (test_name)
-        "resets_alone", "reset_edges", "reset_sweep", "rate", "shift": case_name = "workload";
+        "resets_alone", "reset_edges", "reset_sweep", "rate", "shift", "rot_latch", "rot_pair",
+        "rot_resets", "rot_resets_together", "revision_id": case_name = "workload";
         default: case_name = test_name;
       endcase
     end
     $display("run %s, case %s, clk_ref %0.3f ns", test_name, case_name, ref_period);
     case (test_name)
-      "workload", "delay_extremes", "delay_jump", "partial_update", "late_commit", "axi":
+      "workload", "delay_extremes", "delay_jump", "partial_update", "late_commit", "axi", "rot_flag":
         run_model_case();
       "commit": begin
         run_model_case();
@@ -1809,6 +2655,10 @@
       "reset_sweep":  run_reset_sweep();
       "shift":        run_shift();
       "rate":         run_rate();
+      "rot_latch", "rot_pair", "rot_resets", "rot_resets_together", "revision_id": begin
+        -> revision_run_start;
+        @(revision_run_done);
+      end
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
     report_phase();
