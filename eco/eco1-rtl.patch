diff -ru a/rtl/loop_search.sv b/rtl/loop_search.sv
--- a/rtl/loop_search.sv
+++ b/rtl/loop_search.sv
@@ -9,6 +9,7 @@
     input  logic        rst_n,
 
     input  logic        arm,
+    input  logic        wake_seen,
     input  logic        stop,
     input  logic        cell0_filled,
 
@@ -237,8 +238,9 @@
     logic        push_active;
     logic [1:0]  push_index;
     logic [31:0] report_word [4];
+    logic [3:0]  searches_counted;
 
-    assign report_word[0] = {4'h2, 4'h0, best_offset, 8'd64, 3'd0, search_slot};
+    assign report_word[0] = {4'h2, searches_counted, best_offset, 8'd64, 3'd0, search_slot};
     assign report_word[1] = best_metric[35:4];
     assign report_word[2] = {16'd0, search_cycles};
     assign report_word[3] = {16'd0, longest_transform};
@@ -262,4 +264,22 @@
         end
     end
 
+    // Searches since the last wake. A search counts when its word 0 enters the queue, and a wake
+    // in that same cycle clears the count after it, so the report still includes this search.
+    logic [3:0]  searches_since_wake;
+    logic        report_head;
+
+    assign report_head = srch_push && push_index == 2'd0;
+    assign searches_counted = (searches_since_wake == 4'd15) ? 4'd15 : searches_since_wake + 4'd1;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            searches_since_wake <= 4'd0;
+        end else if (wake_seen) begin
+            searches_since_wake <= 4'd0;
+        end else if (report_head) begin
+            searches_since_wake <= searches_counted;
+        end
+    end
+
 endmodule
diff -ru a/rtl/loop_wake.sv b/rtl/loop_wake.sv
--- a/rtl/loop_wake.sv
+++ b/rtl/loop_wake.sv
@@ -14,6 +14,7 @@
     input  logic        allow,
     input  logic        cancel,
 
+    output logic        wake_seen,
     output logic        apply,
     output logic [23:0] phase_step,
     output logic [4:0]  jump_slot,
@@ -38,6 +39,8 @@
         end
     end
 
+    assign wake_seen = wake_port;
+
     // wake latch
     logic        latched;
     logic [23:0] sleep_total;
diff -ru a/rtl/sched_unit.sv b/rtl/sched_unit.sv
--- a/rtl/sched_unit.sv
+++ b/rtl/sched_unit.sv
@@ -84,6 +84,7 @@
     logic        track_stop;
     logic        wake_allow;
     logic        wake_apply;
+    logic        wake_seen;
     logic [23:0] wake_phase_step;
     logic [4:0]  wake_slot;
     logic [9:0]  wake_spos;
@@ -150,6 +151,7 @@
         .freq_word       (freq_word),
         .allow           (wake_allow),
         .cancel          (track_start),
+        .wake_seen       (wake_seen),
         .apply           (wake_apply),
         .phase_step      (wake_phase_step),
         .jump_slot       (wake_slot),
@@ -210,6 +212,7 @@
         .clk               (clk),
         .rst_n             (rst_n),
         .arm               (search_arm),
+        .wake_seen         (wake_seen),
         .stop              (track_stop),
         .cell0_filled      (filled[0]),
         .tb_valid          (tb_valid),
