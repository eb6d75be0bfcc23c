--- a/design.json
+++ b/design.json
@@ -95,7 +95,9 @@
       "+test=backpressure",
       "+test=reset_core",
       "+test=reset_rc",
-      "+test=shift"
+      "+test=shift",
+      "+test=revolutions +case=rev_one_revolution,rev_one_and_half,rev_two_and_half,rev_gap,rev_step_back",
+      "+test=revolutions +case=rev_header_change,rev_skipped_end,rev_run_overflow,rev_end_of_scan,rev_core_reset:rst_n"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/mds_tb.sv
+++ b/tb/mds_tb.sv
@@ -578,18 +578,34 @@
 
   // runs
   task automatic test_cases(input string names, input bit workload);
-    int first;
-    int cases;
+    int    first;
+    int    cases;
+    string entry;
+    string reset_input;
     forbid_skip = workload;
     cases = 0;
     first = 0;
     for (int k = 0; k <= names.len(); k++) begin
       if (k == names.len() || names[k] == ",") begin
         if (k > first) begin
+          // NAME:rst_n or NAME:rc_rst_n plays the case with that reset over its reset window
+          entry = names.substr(first, k - 1);
+          reset_input = "";
+          for (int i = 0; i < entry.len(); i++) begin
+            if (entry[i] == ":") begin
+              reset_input = entry.substr(i + 1, entry.len() - 1);
+              entry = entry.substr(0, i - 1);
+              break;
+            end
+          end
+          if (!(reset_input inside {"", "rst_n", "rc_rst_n"})) begin
+            fail($sformatf("case %s names an unknown reset '%s'", entry, reset_input));
+            return;
+          end
           if (cases != 0) begin
             restart();
           end
-          play_case(names.substr(first, k - 1));
+          play_case(entry, reset_input);
           cases++;
         end
         first = k + 1;
--- a/tb/mds_tb_pkg.sv
+++ b/tb/mds_tb_pkg.sv
@@ -151,8 +151,28 @@
     int        records_pushed;
     string     messages[$];
 
+    // start of the last REGION record since a TRACK record
+    bit          region_taken;
+    logic [23:0] region_start;
+
     function new();
       records_pushed = 0;
+      region_taken = 1'b0;
+      region_start = '0;
+    endfunction
+
+    // the REGION records of a track leave in ascending start position
+    function void check_region_order(input logic [63:0] actual);
+      if (actual[63:60] == RECORD_TRACK) begin
+        region_taken = 1'b0;
+      end else if (actual[63:60] == RECORD_REGION) begin
+        if (region_taken && actual[47:24] <= region_start) begin
+          messages.push_back($sformatf("REGION start %0d does not ascend after start %0d in its track: %s", actual[47:24],
+                                       region_start, describe(actual)));
+        end
+        region_taken = 1'b1;
+        region_start = actual[47:24];
+      end
     endfunction
 
     function int add(input logic [63:0] value, input string label, input bit optional, input logic [63:0] mask);
@@ -243,6 +263,9 @@
       int depth;
       int skip;
       int item;
+      if (side == RECORDS) begin
+        check_region_order(actual);
+      end
       depth = -1;
       for (int k = 0; k < waiting[side].size(); k++) begin
         if (agrees(waiting[side][k], actual)) begin
