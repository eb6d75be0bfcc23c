--- a/rtl/mds_cfg.sv
+++ b/rtl/mds_cfg.sv
@@ -68,9 +68,16 @@
   import mds_pkg::REG_RESPONSE_OVERFLOW;
   import mds_pkg::REG_RUN_OVERFLOW;
   import mds_pkg::REG_UNSATISFIED;
+  import mds_pkg::REG_SKIPPED_CLEAR;
+  import mds_pkg::REG_RESPONSE_OVERFLOW_CLEAR;
+  import mds_pkg::REG_RUN_OVERFLOW_CLEAR;
+  import mds_pkg::REG_REVISION;
 
   localparam int unsigned DEPTH = 8;
 
+  // metal revision, one tie cell a bit in the layout
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
   typedef enum logic [1:0] {
     ACTION_NONE,
     ACTION_READ,
@@ -137,6 +144,8 @@
       mapped = 1'b1;
     end else if ((cmd_addr >= REG_UNSATISFIED) & (cmd_addr <= REG_UNSATISFIED + 14'd4)) begin
       mapped = 1'b1;
+    end else if ((cmd_addr >= REG_SKIPPED_CLEAR) & (cmd_addr <= REG_REVISION)) begin
+      mapped = 1'b1;
     end
   end
 
@@ -500,6 +509,20 @@
   logic [26:0] bist_failures;
   logic        bist_clk;
 
+  // clearing reads: the counter restarts from the events of the read's own cycle
+  logic [13:0] read_address;
+  logic select_cycle;
+  logic clear_skipped;
+  logic clear_response_overflow;
+  logic clear_run_overflow;
+
+  // Only register reads reach the select cycle, and their addresses differ in bits 6:0, so
+  // the clear decodes those alone; the upper bits lie at the far end of the band.
+  assign select_cycle = exec_state == EXEC_SELECT;
+  assign clear_skipped = select_cycle & (read_address[6:0] == REG_SKIPPED_CLEAR[6:0]);
+  assign clear_response_overflow = select_cycle & (read_address[6:0] == REG_RESPONSE_OVERFLOW_CLEAR[6:0]);
+  assign clear_run_overflow = select_cycle & (read_address[6:0] == REG_RUN_OVERFLOW_CLEAR[6:0]);
+
   always_ff @(posedge clk) begin
     if (reset_q) begin
       decoded <= '0;
@@ -508,9 +531,10 @@
       run_overflow <= '0;
     end else begin
       decoded <= decoded + 32'(stats_decoded);
-      skipped <= saturating_add(skipped, 2'(runs_skipped) + 2'(stats_skipped) + 2'(stats_lost));
-      response_overflow <= saturating_add(response_overflow, 2'(dropped));
-      run_overflow <= saturating_add(run_overflow, 2'(runs_overflow));
+      skipped <= saturating_add(clear_skipped ? 16'd0 : skipped,
+                                2'(runs_skipped) + 2'(stats_skipped) + 2'(stats_lost));
+      response_overflow <= saturating_add(clear_response_overflow ? 16'd0 : response_overflow, 2'(dropped));
+      run_overflow <= saturating_add(clear_run_overflow ? 16'd0 : run_overflow, 2'(runs_overflow));
     end
   end
 
@@ -536,7 +560,7 @@
   // register read
 
   logic [15:0] register_mux;
-  logic [13:0] read_address;
+  logic [13:0] plain_address;
 
   logic [15:0] read_setting;
 
@@ -545,9 +569,13 @@
     read_setting <= exec_request.setting;
   end
 
+  // the mux ignores address bit 6, so a clearing read returns what the plain read returns;
+  // only mapped addresses reach it
+  assign plain_address = {read_address[13:7], 1'b0, read_address[5:0]};
+
   always_comb begin
     register_mux = '0;
-    case (read_address)
+    case (plain_address)
       REG_ID: begin
         register_mux = mds_pkg::BLOCK_ID;
       end
@@ -612,6 +640,9 @@
         register_mux = '0;
       end
     endcase
+    if (read_address[6:0] == REG_REVISION[6:0]) begin
+      register_mux[3:0] = register_mux[3:0] | METAL_REVISION;
+    end
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/mds_pkg.sv
+++ b/rtl/mds_pkg.sv
@@ -52,6 +52,10 @@
   localparam logic [13:0] REG_SKIPPED = 14'h0022;
   localparam logic [13:0] REG_RESPONSE_OVERFLOW = 14'h0023;
   localparam logic [13:0] REG_RUN_OVERFLOW = 14'h0024;
+  localparam logic [13:0] REG_SKIPPED_CLEAR = 14'h0062;
+  localparam logic [13:0] REG_RESPONSE_OVERFLOW_CLEAR = 14'h0063;
+  localparam logic [13:0] REG_RUN_OVERFLOW_CLEAR = 14'h0064;
+  localparam logic [13:0] REG_REVISION = 14'h0065;
   localparam logic [13:0] REG_UNSATISFIED = 14'h0030;
   localparam logic [13:0] REG_HISTOGRAM = 14'h1000;
   localparam logic [13:0] REG_HISTOGRAM_CLEAR = 14'h2000;
