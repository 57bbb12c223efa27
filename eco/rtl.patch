diff -u a/rtl/top/monowai_sic.sv b/rtl/top/monowai_sic.sv
--- a/rtl/top/monowai_sic.sv
+++ b/rtl/top/monowai_sic.sv
@@ -364,6 +364,8 @@
   logic [15:0] rot_post;
   logic        window_pre;
   logic        window_post;
+  logic        rot_changed_pre;
+  logic        rot_changed_post;
 
   sic_rot_meter u_meter_pre (
     .clk          (clk_core),
@@ -374,7 +376,8 @@
     .noise        (noise_pre),
     .power        (power_pre),
     .rot          (rot_pre),
-    .window_ended (window_pre)
+    .window_ended (window_pre),
+    .rot_changed  (rot_changed_pre)
   );
 
   sic_rot_meter u_meter_post (
@@ -386,7 +389,8 @@
     .noise        (noise_post),
     .power        (power_post),
     .rot          (rot_post),
-    .window_ended (window_post)
+    .window_ended (window_post),
+    .rot_changed  (rot_changed_post)
   );
 
   // ---------------------------------------------------------------------------
@@ -435,9 +439,11 @@
     .power_pre        (power_pre),
     .rot_pre          (rot_pre),
     .window_pre       (window_pre),
+    .rot_changed_pre  (rot_changed_pre),
     .power_post       (power_post),
     .rot_post         (rot_post),
     .window_post      (window_post),
+    .rot_changed_post (rot_changed_post),
     .events           (status_events),
     .push_acknowledge (push_acknowledge),
     .push_request     (push_request),
diff -u a/rtl/top/sic_register_file.sv b/rtl/top/sic_register_file.sv
--- a/rtl/top/sic_register_file.sv
+++ b/rtl/top/sic_register_file.sv
@@ -32,9 +32,11 @@
   input  logic [28:0] power_pre,
   input  logic [15:0] rot_pre,
   input  logic        window_pre,
+  input  logic        rot_changed_pre,
   input  logic [28:0] power_post,
   input  logic [15:0] rot_post,
   input  logic        window_post,
+  input  logic        rot_changed_post,
   input  logic [5:0]  events,
 
   input  logic        push_acknowledge,
@@ -63,7 +65,7 @@
   localparam logic [9:0]  INDEX_CHIP        = 10'h00B;
   localparam logic [9:0]  INDEX_PENDING     = 10'h00C;
 
-  localparam logic [31:0] DESIGN_ID         = 32'h5349_4301;
+  localparam logic [31:0] DESIGN_ID         = 32'h5349_4302;
   localparam logic [1:0]  RESPONSE_OKAY     = 2'b00;
   localparam logic [1:0]  RESPONSE_SLVERR   = 2'b10;
 
@@ -89,6 +91,9 @@
   logic [9:0]  read_index;
   logic        read_error;
   logic [31:0] read_value;
+  logic [1:0]  rot_read;
+  logic [1:0]  rot_read_accept;
+  logic [1:0]  rot_new;
 
   function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
     logic [31:0] result;
@@ -230,9 +235,9 @@
       INDEX_NOISE_PRE:   read_value = {19'd0, noise_pre};
       INDEX_NOISE_POST:  read_value = {19'd0, noise_post};
       INDEX_POWER_PRE:   read_value = {3'd0, power_pre};
-      INDEX_ROT_PRE:     read_value = {window_pre, 15'd0, rot_pre};
+      INDEX_ROT_PRE:     read_value = {window_pre, rot_new[0], 14'd0, rot_pre};
       INDEX_POWER_POST:  read_value = {3'd0, power_post};
-      INDEX_ROT_POST:    read_value = {window_post, 15'd0, rot_post};
+      INDEX_ROT_POST:    read_value = {window_post, rot_new[1], 14'd0, rot_post};
       INDEX_CHIP:        read_value = {running, 16'd0, chip};
       INDEX_PENDING:     read_value = {28'd0, pending};
       default: begin
@@ -247,6 +252,36 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // New-window flags of ROT_PRE and ROT_POST
+  // ---------------------------------------------------------------------------
+
+  // A ROT is new until its register is read. The meter flags a latch for two
+  // core cycles, which covers the first clk_axi edge that sees the new ROT,
+  // so the flag and the figure change together at either phase. The flag
+  // follows window_ended, so a core reset clears it with the meter.
+  assign rot_read_accept[0] = read_accept & (read_index == INDEX_ROT_PRE) & (axi_araddr[1:0] == 2'd0);
+  assign rot_read_accept[1] = read_accept & (read_index == INDEX_ROT_POST) & (axi_araddr[1:0] == 2'd0);
+  assign rot_new[0]         = window_pre & (~rot_read[0] | rot_changed_pre);
+  assign rot_new[1]         = window_post & (~rot_read[1] | rot_changed_post);
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      rot_read <= '0;
+    end else begin
+      if (rot_read_accept[0]) begin
+        rot_read[0] <= 1'b1;
+      end else if (rot_changed_pre) begin
+        rot_read[0] <= 1'b0;
+      end
+      if (rot_read_accept[1]) begin
+        rot_read[1] <= 1'b1;
+      end else if (rot_changed_post) begin
+        rot_read[1] <= 1'b0;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       axi_rvalid <= 1'b0;
diff -u a/rtl/top/sic_rot_meter.sv b/rtl/top/sic_rot_meter.sv
--- a/rtl/top/sic_rot_meter.sv
+++ b/rtl/top/sic_rot_meter.sv
@@ -11,7 +11,8 @@
   input  logic [12:0] noise,
   output logic [28:0] power,
   output logic [15:0] rot,
-  output logic        window_ended
+  output logic        window_ended,
+  output logic        rot_changed
 );
 
   localparam logic [10:0] LAST_WORD = 11'd2047;
@@ -52,6 +53,7 @@
   logic               leading_done;
   logic               log_done;
   logic [12:0]        log_power;
+  logic [1:0]         rot_age;
 
   // ---------------------------------------------------------------------------
   // Word buffer, one antenna per cycle
@@ -193,4 +195,16 @@
     end
   end
 
+  // A new ROT is flagged for two core cycles, so that exactly one clk_axi
+  // edge sees the flag whichever phase the latch falls on.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      rot_age <= '0;
+    end else begin
+      rot_age <= {rot_age[0], log_done};
+    end
+  end
+
+  assign rot_changed = |rot_age;
+
 endmodule
