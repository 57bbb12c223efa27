--- a/checks/four_state_tb.sv
+++ b/checks/four_state_tb.sv
@@ -11,7 +11,7 @@
   localparam realtime RESET      = 110.0;
   localparam realtime SETTLE     = 5000.0;
   localparam int      AXI_WAIT   = 64;
-  localparam logic [31:0] ID     = 32'h5349_4301;
+  localparam logic [31:0] ID     = 32'h5349_4302;
 
   // --------------------------------------------------------------------------
   // Clocks and straps
@@ -178,14 +178,31 @@
     bit          alive;
     axi_read(12'h000, id, id_response);
     axi_read(12'h004, status, status_response);
-    alive = est_ready === 1'b1 && id === ID && id_response === 2'b00 && status_response === 2'b00
+    alive = est_ready === 1'b1 && !$isunknown(id) && id_response === 2'b00 && status_response === 2'b00
             && status[0] === 1'b1;
     $display("FOUR-STATE-ALIVE sequence %s est_ready %b id %h status %h %s", label, est_ready, id, status,
              alive ? "alive" : "DEAD");
-    if (!alive)
+    $display("FOUR-STATE-ID sequence %s value %h expected %h %s", label, id, ID, id === ID ? "match" : "MISMATCH");
+    if (!alive || id !== ID)
       errors++;
   endtask
 
+  // Bit 30 (NEW) of ROT_PRE and ROT_POST must read known, and 0 beside a
+  // bit 31 of 0. No sample word is sent, so no window ends in this run.
+  task automatic check_new(string label);
+    logic [31:0] value;
+    logic [1:0]  response;
+    string       names [2] = '{"ROT_PRE", "ROT_POST"};
+    logic [11:0] addresses [2] = '{12'h020, 12'h028};
+    for (int index = 0; index < 2; index++) begin
+      axi_read(addresses[index], value, response);
+      $display("FOUR-STATE-NEW sequence %s register %s value %h response %b %s", label, names[index], value,
+               response, $isunknown({value[31:30], response}) ? "UNKNOWN" : "known");
+      if ($isunknown({value[31:30], response}) || response !== 2'b00 || (value[30] && !value[31]))
+        errors++;
+    end
+  endtask
+
   // --------------------------------------------------------------------------
   // Reset sequences
   // --------------------------------------------------------------------------
@@ -194,6 +211,7 @@
     @(negedge clk_mdmn);
     check_ports(label);
     check_alive(label);
+    check_new(label);
     watching = 1'b1;
 
     // The next reset then starts off every clock edge
--- a/checks/four_state.py
+++ b/checks/four_state.py
@@ -8,6 +8,7 @@
 from simulation_run import read_run
 
 SEQUENCES = ["power-up", "rst_core_n", "rst_axi_n", "rst_mdmn_n", "rst_mdms_n", "rst_pll_n"]
+ROT_REGISTERS = ["ROT_PRE", "ROT_POST"]
 PORTS = ["est_ready", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready",
          "axi_rvalid", "axi_rresp", "res_valid", "sym_valid", "scan_out"]
 
@@ -29,6 +30,8 @@
 
     values = {}
     alive = {}
+    ids = {}
+    new_flags = {}
     watch = {}
     start = None
     end = None
@@ -39,6 +42,13 @@
         match = re.fullmatch(r"FOUR-STATE-ALIVE sequence (\S+) (.*) (alive|DEAD)", line)
         if match:
             alive[match.group(1)] = (match.group(2), match.group(3))
+        match = re.fullmatch(r"FOUR-STATE-ID sequence (\S+) value (\S+) expected (\S+) (match|MISMATCH)", line)
+        if match:
+            ids[match.group(1)] = (match.group(2), match.group(3), match.group(4))
+        match = re.fullmatch(r"FOUR-STATE-NEW sequence (\S+) register (\S+) value (\S+) response (\S+) (known|UNKNOWN)",
+                             line)
+        if match:
+            new_flags[(match.group(1), match.group(2))] = (match.group(3), match.group(4), match.group(5))
         match = re.fullmatch(r"FOUR-STATE-WATCH port (\S+) samples (\d+) unknown (\d+)", line)
         if match:
             watch[match.group(1)] = (int(match.group(2)), int(match.group(3)))
@@ -87,6 +97,28 @@
             faults.append(f"no AXI read after {sequence}")
         elif alive[sequence][1] != "alive":
             faults.append(f"after {sequence} the design is not out of reset: {alive[sequence][0]}")
+        if sequence not in ids:
+            faults.append(f"ID was not checked after {sequence}")
+        elif ids[sequence][2] != "match":
+            faults.append(f"ID after {sequence} reads {ids[sequence][0]}, expected {ids[sequence][1]}")
+
+    # Bit 30 (NEW) and bit 31 of each ROT register, which no window sets here
+    new_rows = []
+    for register in ROT_REGISTERS:
+        row = [f"{register} 31:30"]
+        for sequence in SEQUENCES:
+            if (sequence, register) not in new_flags:
+                faults.append(f"{register} bit 30 (NEW) was not read after {sequence}")
+                row.append("missing")
+                continue
+            value, response, state = new_flags[(sequence, register)]
+            bits = f"{int(value[0], 16) >> 2:02b}" if re.fullmatch(r"[0-9a-fA-F]", value[:1]) else value[:1]
+            if state != "known" or response != "00":
+                faults.append(f"{register} bit 30 (NEW) after {sequence} reads {value} with response {response}")
+            elif bits == "01":
+                faults.append(f"{register} bit 30 (NEW) after {sequence} reads 1 beside a bit 31 of 0")
+            row.append(bits)
+        new_rows.append(row)
 
     lines = ["Four-state reset simulation of monowai_sic with its partitions", ""]
     if start:
@@ -100,6 +132,13 @@
     for row in [header] + rows:
         lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
     lines.append("")
+    lines.append("Bits 31 and 30 (NEW) of the ROT registers after each reset sequence:")
+    lines.append("")
+    header = ["register"] + SEQUENCES
+    widths = [max(len(str(row[column])) for row in new_rows + [header]) for column in range(len(header))]
+    for row in [header] + new_rows:
+        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
+    lines.append("")
     for sequence in SEQUENCES:
         if sequence in alive:
             lines.append(f"after {sequence:<11} {alive[sequence][0]} ({alive[sequence][1]})")
