diff -ru a/rtl/des_top.sv b/rtl/des_top.sv
--- a/rtl/des_top.sv
+++ b/rtl/des_top.sv
@@ -108,6 +108,7 @@
     logic        enable;
     logic        restart;
     logic        vector_raw;
+    logic        weight_hold;
     logic [3:0]  width_regions;
     logic [3:0]  height_regions;
     logic        length_error;
@@ -149,6 +150,7 @@
         .enable          (enable),
         .restart         (restart),
         .vector_raw      (vector_raw),
+        .weight_hold     (weight_hold),
         .width_regions   (width_regions),
         .height_regions  (height_regions),
         .unit_idle       ({stream_in_idle, stream_out_idle, log_idle, match_idle,
@@ -729,6 +731,7 @@
         .rst_n                  (core_rst_n),
         .enable                 (enable),
         .restart                (restart),
+        .weight_hold            (weight_hold),
         .width_regions          (width_regions),
         .height_regions         (height_regions),
         .idle                   (subtract_idle),
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -24,6 +24,7 @@
     output logic             enable,
     output logic             restart,
     output logic             vector_raw,
+    output logic             weight_hold,
     output logic [3:0]       width_regions,
     output logic [3:0]       height_regions,
     input  logic [UNITS-1:0] unit_idle,
@@ -138,6 +139,7 @@
         if (is_ctrl) begin
             register_rdata[0] = enable;
             register_rdata[2] = vector_raw;
+            register_rdata[3] = weight_hold;
         end
         if (is_status) begin
             register_rdata[0] = idle_status;
@@ -268,6 +270,7 @@
         if (!rst_n) begin
             enable <= 1'b0;
             vector_raw <= 1'b0;
+            weight_hold <= 1'b0;
             restart <= 1'b0;
             width_regions <= '0;
             height_regions <= '0;
@@ -277,10 +280,12 @@
                 enable <= command_wdata[0];
             end
 
-            // The vector mode changes only while idle, so that no row is
-            // sent half in one mode and the choice never depends on timing.
+            // The vector mode and the weight hold change only while idle,
+            // so that no row or packet is handled half in one mode and the
+            // choice never depends on timing.
             if (write_ok && is_ctrl && command_wstrb[0] && idle_status) begin
                 vector_raw <= command_wdata[2];
+                weight_hold <= command_wdata[3];
             end
             if (write_ok && is_frame && command_wstrb[0]) begin
                 width_regions <= command_wdata[3:0];
diff -ru a/rtl/subtract.sv b/rtl/subtract.sv
--- a/rtl/subtract.sv
+++ b/rtl/subtract.sv
@@ -3,13 +3,15 @@
 // A step's correction reaches the weight six steps later, and six drain steps
 // follow every packet. A visit of four blocks loads its region's entry from a
 // holding register that is read ahead, and writes it back at the visit's end
-// or when the engine stops in the middle of it.
+// or when the engine stops in the middle of it. While weight_hold is 1 the
+// weight takes no correction, and each packet keeps the weight it loaded.
 module subtract (
     input  logic        clk,
     input  logic        rst_n,
 
     input  logic        enable,
     input  logic        restart,
+    input  logic        weight_hold,
     input  logic [3:0]  width_regions,
     input  logic [3:0]  height_regions,
     output logic        idle,
@@ -531,6 +533,7 @@
         .clk           (clk),
         .rst_n         (rst_n),
         .advance       (advance),
+        .hold          (weight_hold),
         .reload        (reload),
         .reload_weight (holding[15:0]),
         .correction    (correction),
diff -ru a/rtl/subtract_weight_loop.sv b/rtl/subtract_weight_loop.sv
--- a/rtl/subtract_weight_loop.sv
+++ b/rtl/subtract_weight_loop.sv
@@ -3,6 +3,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        advance,
+    input  logic        hold,
     input  logic        reload,
     input  logic [15:0] reload_weight,
     input  logic [15:0] correction,
@@ -25,13 +26,13 @@
         end
     end
 
-    // Reload multiplexer
+    // Reload multiplexer, and the hold that keeps the weight between reloads
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             weight <= 16'd0;
         end else if (reload) begin
             weight <= reload_weight;
-        end else if (advance) begin
+        end else if (advance && !hold) begin
             weight <= updated;
         end
     end
