diff -ru a/rtl/des_top.sv b/rtl/des_top.sv
--- a/rtl/des_top.sv
+++ b/rtl/des_top.sv
@@ -109,6 +109,7 @@
     logic        restart;
     logic        vector_raw;
     logic        weight_hold;
+    logic        vector_zero;
     logic [3:0]  width_regions;
     logic [3:0]  height_regions;
     logic        length_error;
@@ -151,6 +152,7 @@
         .restart         (restart),
         .vector_raw      (vector_raw),
         .weight_hold     (weight_hold),
+        .vector_zero     (vector_zero),
         .width_regions   (width_regions),
         .height_regions  (height_regions),
         .unit_idle       ({stream_in_idle, stream_out_idle, log_idle, match_idle,
@@ -703,6 +705,7 @@
         .rst_n              (core_rst_n),
         .restart            (restart),
         .vector_raw         (vector_raw),
+        .vector_zero        (vector_zero),
         .width_regions      (width_regions),
         .idle               (smooth_idle),
         .row_complete       (row_complete),
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -25,6 +25,7 @@
     output logic             restart,
     output logic             vector_raw,
     output logic             weight_hold,
+    output logic             vector_zero,
     output logic [3:0]       width_regions,
     output logic [3:0]       height_regions,
     input  logic [UNITS-1:0] unit_idle,
@@ -140,6 +141,7 @@
             register_rdata[0] = enable;
             register_rdata[2] = vector_raw;
             register_rdata[3] = weight_hold;
+            register_rdata[4] = vector_zero;
         end
         if (is_status) begin
             register_rdata[0] = idle_status;
@@ -271,6 +273,7 @@
             enable <= 1'b0;
             vector_raw <= 1'b0;
             weight_hold <= 1'b0;
+            vector_zero <= 1'b0;
             restart <= 1'b0;
             width_regions <= '0;
             height_regions <= '0;
@@ -280,12 +283,13 @@
                 enable <= command_wdata[0];
             end
 
-            // The vector mode and the weight hold change only while idle,
+            // The vector modes and the weight hold change only while idle,
             // so that no row or packet is handled half in one mode and the
             // choice never depends on timing.
             if (write_ok && is_ctrl && command_wstrb[0] && idle_status) begin
                 vector_raw <= command_wdata[2];
                 weight_hold <= command_wdata[3];
+                vector_zero <= command_wdata[4];
             end
             if (write_ok && is_frame && command_wstrb[0]) begin
                 width_regions <= command_wdata[3:0];
diff -ru a/rtl/vector_smooth.sv b/rtl/vector_smooth.sv
--- a/rtl/vector_smooth.sv
+++ b/rtl/vector_smooth.sv
@@ -4,13 +4,15 @@
 // three is sorted once. A beat's medians then come from the sorted columns beside
 // it, as the median of the largest low, the middle median and the smallest high.
 // Components travel in 4 bits, which holds every vector the matcher gives (-7 to
-// 7), and a raw row puts the centre vector in all nine places.
+// 7), and a raw row puts the centre vector in all nine places. With vector_zero
+// set every row leaves with (0, 0) in each lane.
 module vector_smooth (
     input  logic         clk,
     input  logic         rst_n,
 
     input  logic         restart,
     input  logic         vector_raw,
+    input  logic         vector_zero,
     input  logic [3:0]   width_regions,
     output logic         idle,
 
@@ -377,7 +379,11 @@
     end
 
     assign row_valid = fifo_count != 3'd0;
-    assign fifo_head = fifo_data[read_pointer];
+
+    // vector_zero changes only while the engine is idle and the FIFO is
+    // empty, so a row is never sent half zeroed. Synthesis folds this gate
+    // into the FIFO's four read selects.
+    assign fifo_head = vector_zero ? 32'd0 : fifo_data[read_pointer];
 
     always_comb begin
         for (int i = 0; i < 8; i++) begin
