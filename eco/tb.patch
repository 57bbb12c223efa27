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
@@ -382,6 +392,98 @@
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
+  // Write time of each word of the epoch, and the P and ROT of each window
+  // (index 0 for window 1) once its last word is written
+  realtime     free_times [$];
+  int          window_powers [$];
+  logic [15:0] window_rots [2][$];
+  logic [12:0] noise_now [2] = '{13'd0, 13'd0};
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
+  function automatic void free_windows_cleared();
+    free_times.delete();
+    window_powers.delete();
+    window_rots[0].delete();
+    window_rots[1].delete();
+  endfunction
+
+  // The post meter sees each word PIPE_WORDS later, and both latch with the
+  // NOISE that the bench has written by then.
+  function automatic void free_word_sent();
+    int position;
+    position = free_sent;
+    free_times.push_back($realtime);
+    if (position % WINDOW_WORDS == WINDOW_WORDS - 1) begin
+      window_powers.push_back(window_power(free_epoch, position / WINDOW_WORDS));
+      window_rots[0].push_back(log_power(window_powers[$]) - 16'(noise_now[0]));
+    end
+    position = position - PIPE_WORDS;
+    if (position >= 0 && position % WINDOW_WORDS == WINDOW_WORDS - 1)
+      window_rots[1].push_back(log_power(window_powers[position / WINDOW_WORDS]) - 16'(noise_now[1]));
+  endfunction
+
+  task automatic free_start();
+    free_run   = 1'b0;
+    free_epoch = free_epoch + 1;
+    free_sent  = 0;
+    smp_phase  = 0;
+    free_windows_cleared();
+    free_run   = 1'b1;
+  endtask
+
   initial begin
     smp_valid = 1'b0;
     smp_sync  = 1'b0;
@@ -404,6 +506,15 @@
         smp_sent = smp_sent + 1;
       end
       smp_phase = (smp_phase + 1) % 16;
+    end else if (free_run) begin
+      if (smp_phase == 0) begin
+        smp_valid <= 1'b1;
+        smp_sync  <= free_sent == 0;
+        smp_data  <= free_word(free_epoch, free_sent);
+        free_word_sent();
+        free_sent++;
+      end
+      smp_phase = (smp_phase + 1) % 16;
     end
   end
 
@@ -681,6 +792,56 @@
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
@@ -694,8 +855,9 @@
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
@@ -732,8 +894,9 @@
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
@@ -867,6 +1030,53 @@
   endtask
 
   // ==========================================================================
+  // ROT reference state
+  // ==========================================================================
+  // What the judge of the ROT runs holds for each meter (0 for ROT_PRE, 1 for
+  // ROT_POST): the last window that a read showed, the window whose ROT a
+  // read returned since the read state was last cleared, and the ROT, POWER,
+  // ROT order in progress.
+  localparam int METERS = 2;
+
+  // A meter latches about three chips after the bench writes the last word
+  // of a window, the time that the word spends in the sample FIFO and on its
+  // way into the meter. A read may show the window from LATCH_FROM chips
+  // after that write, and must show it after LATCH_TO chips.
+  localparam real LATCH_FROM = 1.5;
+  localparam real LATCH_TO   = 4.5;
+
+  int          rot_shown     [METERS] = '{0, 0};
+  int          rot_returned  [METERS] = '{-1, -1};
+  int          rot_edge      [METERS] = '{-1, -1};
+  int          power_shown   [METERS] = '{0, 0};
+  int          pair_stage    [METERS] = '{0, 0};
+  int          pair_window   [METERS] = '{0, 0};
+  logic [31:0] pair_power    [METERS] = '{32'd0, 32'd0};
+  int          bracketed     [METERS] = '{0, 0};
+  int          bracket_edges [2] = '{0, 0};
+  int          reads_judged = 0;
+  int          pairs_judged = 0;
+
+  function automatic string meter_name(int meter);
+    return (meter == 0) ? "ROT_PRE" : "ROT_POST";
+  endfunction
+
+  // A core reset clears both meters, and the stream starts again
+  function automatic void meters_cleared();
+    free_windows_cleared();
+    rot_shown   = '{0, 0};
+    power_shown = '{0, 0};
+    pair_stage  = '{0, 0};
+  endfunction
+
+  // An AXI reset makes a latched ROT unread and clears NOISE
+  function automatic void read_state_cleared();
+    rot_returned = '{-1, -1};
+    pair_stage   = '{0, 0};
+    noise_now    = '{13'd0, 13'd0};
+  endfunction
+
+  // ==========================================================================
   // Reset windows and known values
   // ==========================================================================
   // Ports behind a reset must stay closed. A reset on the far side of a
@@ -1037,6 +1247,8 @@
     if (which[RESET_MDMN]) rst_mdmn_n = 1'b0;
     if (which[RESET_MDMS]) rst_mdms_n = 1'b0;
     if (which[RESET_AXI])  axi_abort  = 1'b1;
+    if (which[RESET_PLL] || which[RESET_CORE] || which[RESET_MDMN]) meters_cleared();
+    if (which[RESET_PLL] || which[RESET_AXI]) read_state_cleared();
     if (which[RESET_CORE])
       fork
         begin
@@ -1139,7 +1351,7 @@
     wait_pll_clock("power-up");
     check_axi_period(2.0 * core_period, "power-up");
     armed = 1'b1;
-    expect_read(REG_ID, ID_VALUE, '1, OKAY, "power-up ID");
+    expect_read(REG_ID, ID_VALUE, '1, OKAY, "power-up");
     expect_read(REG_STATUS, 32'h1, 32'h1, OKAY, "power-up PLL_LOCK");
   endtask
 
@@ -1781,36 +1993,579 @@
   endtask
 
   // ==========================================================================
+  // Reads at chosen clk_axi edges
+  // ==========================================================================
+  // Each read of a train is accepted at the edge given, numbered as
+  // axi_edges counts them. An edge of -1 takes the first edge at which the
+  // slave accepts the read, raised at once. RREADY is high before RVALID
+  // rises, so the reads of a train can follow each other every second edge.
+  // Each read is judged as soon as its data is in.
+  int          train_edge [$];
+  logic [11:0] train_address [$];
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
+    int          taken_edge, waited;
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
+        taken_edge = axi_edges;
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
+        broken = 1'b1;
+        break;
+      end
+      judge_read(train_address[i], data, resp, taken_at, taken_edge, what);
+    end
+    if (broken) axi_idle();
+    train_edge.delete();
+    train_address.delete();
+  endtask
+
+  // ==========================================================================
+  // Judge of the ROT and POWER reads
+  // ==========================================================================
+  // Each read is judged on its own data, in the order of the reads, by the
+  // register rules of revision 02 (interface specification, sections 9.2 to
+  // 9.4). The ROT field of a meter shows each window at most once, in order,
+  // and only between the bounds that the bench's own words give. The first
+  // read of a new ROT returns NEW = 1 and every later read of it NEW = 0,
+  // and a read on the latch edge itself may return either ROT.
+  function automatic logic [11:0] rot_address(int meter);
+    return (meter != 0) ? REG_ROT_POST : REG_ROT_PRE;
+  endfunction
+
+  function automatic logic [11:0] power_address(int meter);
+    return (meter != 0) ? REG_POWER_POST : REG_POWER_PRE;
+  endfunction
+
+  function automatic int window_last_word(int meter, int window);
+    return WINDOW_WORDS * window - 1 + ((meter != 0) ? PIPE_WORDS : 0);
+  endfunction
+
+  // Windows of a meter that a read accepted at `at` may show and must show
+  function automatic void windows_by(int meter, realtime at, output int may, output int must);
+    realtime written;
+    may  = 0;
+    must = 0;
+    for (int window = 1; window <= window_rots[meter].size(); window++) begin
+      written = free_times[window_last_word(meter, window)];
+      if (at > written + LATCH_FROM * chip_period) may = window;
+      if (at > written + LATCH_TO * chip_period) must = window;
+    end
+  endfunction
+
+  // ROT register as a read returns it with window `window` (0 for none)
+  function automatic logic [31:0] rot_register(int meter, int window);
+    if (window <= 0) return '0;
+    return {1'b1, window != rot_returned[meter], 14'd0, window_rots[meter][window - 1]};
+  endfunction
+
+  function automatic logic [31:0] power_register(int window);
+    return (window <= 0) ? '0 : 32'(window_powers[window - 1]);
+  endfunction
+
+  function automatic void judge_read(logic [11:0] address, logic [31:0] seen, logic [1:0] resp,
+                                     realtime at, int edge_number, string what);
+    int          meter, may, must, lowest, shown;
+    logic [31:0] expected;
+    logic [1:0]  expected_resp;
+    string       bounds;
+    meter = (address == REG_ROT_POST || address == REG_POWER_POST) ? 1 : 0;
+    windows_by(meter, at, may, must);
+    expected      = '0;
+    expected_resp = OKAY;
+    shown  = -1;
+    bounds = "";
+    case (address)
+      REG_ROT_PRE, REG_ROT_POST: begin
+        lowest = (must > rot_shown[meter]) ? must : rot_shown[meter];
+        if (seen[31] === 1'b0 && lowest == 0) shown = 0;
+        if (seen[31] === 1'b1)
+          for (int window = (lowest > 1) ? lowest : 1; window <= may && shown < 0; window++)
+            if (seen[15:0] === window_rots[meter][window - 1]) shown = window;
+        expected = rot_register(meter, (shown < 0) ? lowest : shown);
+        if (shown < 0) begin
+          bounds = $sformatf(" (window %0d to %0d, %0d shown before)", lowest, may, rot_shown[meter]);
+          for (int window = 1; window <= window_rots[meter].size(); window++)
+            if (seen[31] === 1'b1 && seen[15:0] === window_rots[meter][window - 1])
+              bounds = {bounds, $sformatf(", the ROT of window %0d", window)};
+        end
+
+        // ROT, POWER, ROT: a second ROT of the same window with NEW = 0
+        // vouches for the P
+        if (pair_stage[meter] == 2 && seen[30] === 1'b0 && shown >= 0 && shown == pair_window[meter]) begin
+          pairs_judged++;
+          if (pair_power[meter] !== power_register(pair_window[meter]))
+            fail($sformatf("%s: ROT, POWER, ROT of %s read NEW 0 at %0.3f ns, but %s %0d is not the P of the window of the first ROT (%0d)",
+                           what, meter_name(meter), at, register_name(power_address(meter)), pair_power[meter],
+                           power_register(pair_window[meter])));
+        end
+        pair_stage[meter]  = (shown >= 0) ? 1 : 0;
+        pair_window[meter] = shown;
+
+        if (shown >= 0) begin
+          if (shown == rot_shown[meter] + 1 && edge_number - rot_edge[meter] == 2) begin
+            bracketed[meter]++;
+            bracket_edges[edge_number % 2]++;
+          end
+          rot_shown[meter] = shown;
+          if (shown > 0) rot_returned[meter] = shown;
+        end
+        rot_edge[meter] = edge_number;
+      end
+
+      // P is latched three core cycles before ROT, well inside the bounds
+      REG_POWER_PRE, REG_POWER_POST: begin
+        lowest = (must > power_shown[meter]) ? must : power_shown[meter];
+        if (seen === 32'd0 && lowest == 0) shown = 0;
+        for (int window = (lowest > 1) ? lowest : 1; window <= may && shown < 0; window++)
+          if (seen === power_register(window)) shown = window;
+        expected = power_register((shown < 0) ? lowest : shown);
+        if (shown < 0) bounds = $sformatf(" (window %0d to %0d, %0d shown before)", lowest, may, power_shown[meter]);
+        else power_shown[meter] = shown;
+        if (pair_stage[meter] == 1) begin
+          pair_stage[meter] = 2;
+          pair_power[meter] = seen;
+        end else begin
+          pair_stage[meter] = 0;
+        end
+      end
+
+      REG_ID: expected = ID_VALUE;
+      default: begin
+        if (address[1:0] != 2'b00) expected_resp = SLVERR;
+        else fail($sformatf("%s: no rule to judge a read of %s", what, register_name(address)));
+      end
+    endcase
+    reads_judged++;
+    if (seen !== expected || resp !== expected_resp)
+      fail($sformatf("%s: read of %s accepted at %0.3f ns (clk_axi edge %0d) gave %08h/%b, expected %08h/%b%s%s",
+                     what, register_name(address), at, edge_number, seen, resp, expected, expected_resp, bounds,
+                     read_mismatch(address, seen, expected, '1)));
+  endfunction
+
+  // ==========================================================================
+  // ROT runs: common steps
+  // ==========================================================================
+  task automatic write_noise(int meter, logic [12:0] value, string what);
+    expect_write((meter != 0) ? REG_NOISE_POST : REG_NOISE_PRE, 32'(value), OKAY, what);
+    noise_now[meter] = value;
+  endtask
+
+  task automatic rot_setup(logic [12:0] noise_pre, logic [12:0] noise_post);
+    meters_cleared();
+    read_state_cleared();
+    rot_edge      = '{-1, -1};
+    bracketed     = '{0, 0};
+    bracket_edges = '{0, 0};
+    reads_judged  = 0;
+    pairs_judged  = 0;
+    write_noise(0, noise_pre, "ROT setup");
+    write_noise(1, noise_post, "ROT setup");
+    free_epoch = -1;
+    free_start();
+  endtask
+
+  task automatic wait_window_words(int meter, int window, string what);
+    realtime start;
+    start = $realtime;
+    while (window_rots[meter].size() < window) begin
+      @(posedge clk_mdmn);
+      if ($realtime - start > 2200.0 * chip_period) begin
+        fail($sformatf("%s: the last word of window %0d of %s not sent within 2,200 chips", what, window,
+                       meter_name(meter)));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Waits until window `window` of a meter must have latched
+  task automatic wait_window(int meter, int window, string what);
+    realtime latched;
+    wait_window_words(meter, window, what);
+    latched = free_times[window_last_word(meter, window)] + LATCH_TO * chip_period;
+    if ($realtime < latched) #(latched - $realtime);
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
+  task automatic report_reads(string what);
+    $display("%s: %0d reads judged, %0d ROT, POWER, ROT orders closed by NEW = 0", what, reads_judged, pairs_judged);
+    if (bracketed[0] + bracketed[1] > 0)
+      $display("%s: windows bracketed by ROT reads 2 clk_axi cycles apart: ROT_PRE %0d, ROT_POST %0d; first reads of the new ROT at even clk_axi_out edges %0d, odd %0d",
+               what, bracketed[0], bracketed[1], bracket_edges[0], bracket_edges[1]);
+  endtask
+
+  // ==========================================================================
+  // rot_latch and rot_pair: reads around each window end
+  // ==========================================================================
+  // clk_mdmn runs 0.5% fast, so that periods of 95 core cycles move each
+  // latch against clk_axi from window to window. The reads of a train run
+  // back to back from before the first bound to after the second, and each
+  // train starts one clk_axi_out edge later than the one before it.
+  //
+  // rot_latch (finding 1): ROT alone, every second edge, so that each window
+  // is bracketed by two reads 2 clk_axi cycles apart, on even edges in one
+  // train and on odd edges in the next.
+  //
+  // rot_pair: ROT and POWER in turn, with ROT on each of the four edges
+  // modulo 4 in turn, so that the reads fall on every edge around both
+  // latches.
+  task automatic run_rot_trains();
+    bit      pair;
+    int      trains, meter, spacing, reads, first;
+    int      next_window [METERS];
+    realtime written, from, to;
+    string   what;
+    pair   = test_name == "rot_pair";
+    trains = pair ? 6 : 8;
+    mdmn_period = mdmn_period / 1.005;
+    set_watchdog(6000.0 * chip_period + 200000.0);
+    power_up();
+    rot_setup(pair ? 13'h0D00 : 13'h0E00, pair ? 13'h0B40 : 13'h0C80);
+    next_window = '{1, 1};
+
+    spacing = pair ? 4 : 2;
+    for (int train = 0; train < trains; train++) begin
+      // next window end of either meter
+      meter = (window_last_word(0, next_window[0]) < window_last_word(1, next_window[1])) ? 0 : 1;
+      what  = $sformatf("%s, window %0d of %s", pair ? "rot_pair (ROT, POWER, ROT order)" : "rot_latch (finding 1)",
+                        next_window[meter], meter_name(meter));
+      wait_window_words(meter, next_window[meter], what);
+      written = free_times[window_last_word(meter, next_window[meter])];
+      from    = written + LATCH_FROM * chip_period;
+      to      = written + LATCH_TO * chip_period;
+
+      // Reads from just before the first bound, in an odd count so that a
+      // ROT read comes last
+      if ($realtime < from - 16.0 * core_period) #(from - 16.0 * core_period - $realtime);
+      @(posedge clk_axi_out);
+      #(AXI_HOLD);
+      first = axi_edges + 1;
+      first = first + (train - first % spacing + spacing) % spacing;
+      reads = ($rtoi((to - $realtime) / (4.0 * core_period)) + 4) | 1;
+      for (int read = 0; read < reads; read++)
+        train_add(first + 2 * read, (pair && read % 2 != 0) ? power_address(meter) : rot_address(meter));
+      train_run(what);
+      if (rot_shown[meter] != next_window[meter])
+        fail($sformatf("%s: the reads ended on window %0d", what, rot_shown[meter]));
+      next_window[meter]++;
+    end
+
+    if (!pair && bracketed[0] + bracketed[1] != trains)
+      fail($sformatf("rot_latch (finding 1): %0d of %0d windows bracketed by reads 2 clk_axi cycles apart",
+                     bracketed[0] + bracketed[1], trains));
+    if (!pair && (bracket_edges[0] == 0 || bracket_edges[1] == 0))
+      fail("rot_latch (finding 1): the first reads of a new ROT fell on one parity of clk_axi_out edges only");
+    if (pair && pairs_judged < trains)
+      fail($sformatf("rot_pair (ROT, POWER, ROT order): %0d orders closed by NEW = 0 in %0d windows", pairs_judged, trains));
+    check_rot_status(test_name);
+    report_reads(test_name);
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
+  // A step waits until window `windows` of `meter` must have latched (none
+  // for a meter of -1), then reads, or asserts resets and reads in the first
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
+    step_kind.delete();
+    step_meter.delete();
+    step_windows.delete();
+    step_resets.delete();
+    step_reads.delete();
+    step_what.delete();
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
+      if (step_meter[index] >= 0) wait_window(step_meter[index], step_windows[index], what);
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
+
+      if (step_kind[index] == STEP_RESET && core_side) begin
+        #(16.0 * mdmn_period);
+        free_start();
+      end
+    end
+    check_rot_status(test_name);
+    report_reads(test_name);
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
+  // The tests of revision 02 go in a process of their own, which keeps each
+  // process of a compiled build a moderate size.
+  bit revision_busy = 1'b0;
+
+  initial forever begin
+    wait (revision_busy);
+    case (test_name)
+      "rot_latch", "rot_pair":              run_rot_trains();
+      "rot_resets", "rot_resets_together":  run_rot_steps();
+      default:                              run_revision_id();
+    endcase
+    revision_busy = 1'b0;
+  end
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
+  // A run carries one test or several joined by '+', which follow each
+  // other, each from a power-up of its own.
+  string run_tests [$];
+  string case_given = "";
+
+  // Stops the traffic of a test and puts back what a test may change, so
+  // that the next one starts as it would in a run of its own.
+  task automatic end_test();
+    take_axi();
+    est_run = 1'b0;
+    wait_est_idle(64.0 * chip_period, $sformatf("end of test %s", test_name));
+    smp_run            = 1'b0;
+    free_run           = 1'b0;
+    res_enable         = 1'b0;
+    sym_enable         = 1'b0;
+    axi_read_lag       = 0;
+    sync_latency_check = 1'b1;
+    mdmn_period        = ref_period / 2.0;
+    mdms_period        = ref_period / 2.0;
+    #(8.0 * ref_period);
+  endtask
+
   initial begin
+    int start;
     #0.5;
-    if (case_name == "") begin
+    case_given = case_name;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == "+") begin
+        run_tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+
+    foreach (run_tests[index]) begin
+      if (index > 0) end_test();
+      test_name = run_tests[index];
+      case_name = case_given;
+      if (case_name == "") begin
+        case (test_name)
+          "resets_alone", "reset_edges", "reset_sweep", "rate", "shift", "rot_latch", "rot_pair",
+          "rot_resets", "rot_resets_together", "revision_id": case_name = "workload";
+          default: case_name = test_name;
+        endcase
+      end
+      $display("run %s (test %0d of %0d), case %s, clk_ref %0.3f ns", test_name, index + 1, run_tests.size(),
+               case_name, ref_period);
       case (test_name)
-        "resets_alone", "reset_edges", "reset_sweep", "rate", "shift": case_name = "workload";
-        default: case_name = test_name;
+        "workload", "delay_extremes", "delay_jump", "partial_update", "late_commit", "axi", "rot_flag":
+          run_model_case();
+        "commit": begin
+          run_model_case();
+          stop_traffic();
+
+          // clk_mdmn 0.5% fast, so that periods of 95 cycles mix with those of 96
+          case_name = "early_commit";
+          mdmn_period = mdmn_period / 1.005;
+          run_model_case();
+        end
+        "resets_alone": run_resets_alone();
+        "reset_edges":  run_reset_edges();
+        "reset_sweep":  run_reset_sweep();
+        "shift":        run_shift();
+        "rate":         run_rate();
+        "rot_latch", "rot_pair", "rot_resets", "rot_resets_together", "revision_id": begin
+          revision_busy = 1'b1;
+          wait (!revision_busy);
+        end
+        default:        fail($sformatf("unknown test %s", test_name));
       endcase
     end
-    $display("run %s, case %s, clk_ref %0.3f ns", test_name, case_name, ref_period);
-    case (test_name)
-      "workload", "delay_extremes", "delay_jump", "partial_update", "late_commit", "axi":
-        run_model_case();
-      "commit": begin
-        run_model_case();
-        stop_traffic();
-
-        // clk_mdmn 0.5% fast, so that periods of 95 cycles mix with those of 96
-        case_name = "early_commit";
-        mdmn_period = mdmn_period / 1.005;
-        run_model_case();
-      end
-      "resets_alone": run_resets_alone();
-      "reset_edges":  run_reset_edges();
-      "reset_sweep":  run_reset_sweep();
-      "shift":        run_shift();
-      "rate":         run_rate();
-      default:        fail($sformatf("unknown run %s", test_name));
-    endcase
     report_phase();
     finish_run();
   end
