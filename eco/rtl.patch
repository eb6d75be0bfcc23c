--- a/rtl/mds_runs.sv
+++ b/rtl/mds_runs.sv
@@ -134,6 +134,12 @@
   logic [23:0] track_last_start;
   logic [7:0]  track_pad;
   logic [23:0] track_next_position;
+  logic [16:0] track_first_codeword;
+  logic [16:0] track_last_codeword;
+  logic        track_passed_zero;
+  logic        codeword_ahead;
+  logic        codeword_before_first;
+  logic        codeword_in_order;
   logic        track_change;
   logic        memory_free;
   logic        free_memory;
@@ -141,6 +147,20 @@
 
   assign track_change = ~track_open | (current_cylinder != track_cylinder) | (current_head != track_head);
   assign memory_free = ~(merge_held[0] & merge_held[1]);
+
+  // A track stores the runs of one revolution at most, so that they ascend from its wrap point:
+  // a codeword is stored only ahead of the last stored one, or once below the first, where the
+  // track passes position 0. The counts of any other codeword are discarded. The comparisons
+  // are registered, because the index is settled from the header cycle on and the figures
+  // change only when a codeword is stored, several cycles before the next one is judged.
+  always_ff @(posedge clk) begin
+    codeword_ahead <= codeword_index[16:0] > track_last_codeword;
+    codeword_before_first <= codeword_index[16:0] < track_first_codeword;
+  end
+
+  assign codeword_in_order = ~track_has_memory
+                             | ~track_passed_zero & (codeword_ahead | codeword_before_first)
+                             | codeword_ahead & codeword_before_first;
   assign free_memory = merge_held[0];
 
   // open run and skip count
@@ -341,6 +361,7 @@
                 track_has_memory <= 1'b1;
                 track_memory <= free_memory;
               end
+              skip_then_discard <= ~codeword_in_order;
               state <= RUNS_PUSH_SKIP;
             end
           end
@@ -359,10 +380,10 @@
         end
         RUNS_PUSH_SKIP: begin
           if (pending_count == 12'd0) begin
-            state <= RUNS_SEGMENTS;
+            state <= skip_then_discard ? RUNS_DISCARD : RUNS_SEGMENTS;
           end else if (event_ready) begin
             pending_count <= '0;
-            state <= RUNS_SEGMENTS;
+            state <= skip_then_discard ? RUNS_DISCARD : RUNS_SEGMENTS;
           end
         end
         RUNS_SEGMENTS: begin
@@ -440,8 +461,22 @@
     .gclk(next_clk)
   );
 
+  logic store_codeword;
+
+  assign store_codeword = (state == RUNS_WAIT_BODY) & cw_valid & ~cw_header & ~cw_skip
+                          & (track_has_memory | memory_free) & codeword_in_order;
+
   always_ff @(posedge next_clk) begin
     track_next_position <= next_base_position;
+    if (store_codeword) begin
+      track_last_codeword <= codeword_index[16:0];
+      if (~track_has_memory) begin
+        track_first_codeword <= codeword_index[16:0];
+        track_passed_zero <= 1'b0;
+      end else if (~codeword_ahead) begin
+        track_passed_zero <= 1'b1;
+      end
+    end
   end
 
   // skip start position
