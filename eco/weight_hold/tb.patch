diff -ru a/tb/des_tb.sv b/tb/des_tb.sv
--- a/tb/des_tb.sv
+++ b/tb/des_tb.sv
@@ -1243,9 +1243,11 @@
     run_case("frame64x256");
   endtask
 
+  // Release 1.1 reads CTRL.weight_hold back, so the register case is the
+  // one written for it.
   task automatic test_registers();
     response_ready_percent = 60;
-    run_case("registers");
+    run_case("hold_registers");
     response_ready_percent = 100;
     register_directed(0);
     register_directed(1);
@@ -1286,6 +1288,153 @@
     run_case("frame64");
   endtask
 
+  // Weight hold
+
+  // Each region's weight as the case's script last wrote it, against the
+  // table read back, without the model.
+  task automatic held_weights_check(string name);
+    logic [15:0] written [256];
+    bit [1:0] known [256];
+    logic [71:0] entry;
+    logic [31:0] data;
+    logic [1:0] response;
+    int index;
+    int compared = 0;
+    int differ = 0;
+    phase = {name, " weights"};
+    foreach (known[i]) known[i] = 2'b00;
+    for (int i = 0; i < script_count; i++) begin
+      entry = script[i];
+      if (entry[71:68] == 4'd1 && !entry[48] && entry[43:42] == 2'b10) begin
+        index = int'(entry[41:34]);
+        for (int lane = 0; lane < 2; lane++) begin
+          if (entry[44 + lane]) begin
+            written[index][8 * lane +: 8] = entry[8 * lane +: 8];
+            known[index][lane] = 1'b1;
+          end
+        end
+      end
+    end
+
+    for (int i = 0; i < 256; i++) begin
+      if (known[i] == 2'b00) continue;
+      read_value(REGION_TABLE + 12'(4 * i), data, response);
+      compared++;
+      for (int lane = 0; lane < 2; lane++) begin
+        if (known[i][lane] && (response !== OKAY || data[8 * lane +: 8] !== written[i][8 * lane +: 8])) begin
+          differ++;
+          fail($sformatf("%s: region %0d reads %s %08h, its weight was written as %04h", name, i,
+                         response_name(response), data, written[i]));
+          break;
+        end
+      end
+    end
+    $display("WEIGHTS %s: %0d of %0d region entries hold their written weight", name, compared - differ, compared);
+    if (compared == 0) fail($sformatf("%s: the script writes no region entry", name));
+  endtask
+
+  // CTRL.weight_hold while idle, with random AW and W timing.
+  task automatic hold_register_directed();
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_done;
+    bit read_done;
+    int delay;
+    phase = "weight_hold while idle";
+    for (int trial = 0; trial < 3; trial++) begin
+      delay = trial == 0 ? 0 : $urandom_range(3, 1);
+      write_check(CTRL, 32'h8, 4'hf, OKAY, "hold", delay, $urandom_range(3));
+      read_check(CTRL, 32'h8, OKAY, "hold read back", delay);
+      write_check(CTRL, 32'h0, 4'he, OKAY, "clear without byte 0", $urandom_range(3), delay);
+      read_check(CTRL, 32'h8, OKAY, "hold after a write without byte 0", delay);
+      write_check(CTRL, 32'hc, 4'h1, OKAY, "hold and vector_raw", delay, delay);
+      read_check(CTRL, 32'hc, OKAY, "hold and vector_raw read back", delay);
+      write_check(CTRL, 32'h4, 4'h1, OKAY, "vector_raw alone", delay);
+      read_check(CTRL, 32'h4, OKAY, "hold cleared", delay);
+      write_check(CTRL, 32'ha, 4'hf, OKAY, "restart with hold", $urandom_range(3), delay);
+      read_check(CTRL, 32'h8, OKAY, "restart reads 0, hold kept", delay);
+      write_check(CTRL, 32'h2, 4'h1, OKAY, "restart alone", delay);
+      read_check(CTRL, 32'h0, OKAY, "hold written 0 with the restart", delay);
+      write_check(CTRL, 32'hffff_fff8, 4'hf, OKAY, "ones above vector_raw", delay);
+      read_check(CTRL, 32'h8, OKAY, "reserved bits read 0", delay);
+      write_check(CTRL, 32'h0, 4'hf, OKAY, "clear", delay);
+    end
+
+    // The write goes first, so the read beside it sees the hold.
+    for (int trial = 0; trial < 2; trial++) begin
+      axil_acquire();
+      fork
+        axil_write(CTRL, trial == 0 ? 32'h8 : 32'h0, 4'h1, write_response, write_done);
+        axil_read(CTRL, data, read_response, read_done);
+      join
+      axil_release();
+      if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
+        fail($sformatf("CTRL write and read together: write %s, read %s",
+                       write_done ? response_name(write_response) : "lost",
+                       read_done ? response_name(read_response) : "lost"));
+      else if (data !== (trial == 0 ? 32'h8 : 32'h0))
+        fail($sformatf("CTRL read beside a write gave %08h", data));
+    end
+  endtask
+
+  task automatic test_hold_resets();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    int taken = 0;
+
+    // port resets while held frames stream, with CTRL read back after each
+    fork
+      run_case("hold_frame");
+      port_resets_in_traffic();
+    join
+    held_weights_check("hold_frame");
+
+    phase = "resets while idle";
+    read_check(CTRL, 32'h8, OKAY, "hold kept by the finishing disable");
+    axil_reset(8);
+    read_check(CTRL, 32'h8, OKAY, "first access after the port reset alone");
+    core_reset(8);
+    read_check(CTRL, 32'h0, OKAY, "first access after the core reset alone");
+    write_check(CTRL, 32'hc, 4'h1, OKAY, "hold and vector_raw again");
+    both_resets(8, 8);
+    read_check(CTRL, 32'h0, OKAY, "first access after both resets");
+    write_check(CTRL, 32'h8, 4'h1, OKAY, "hold again");
+    axil_reset(8);
+    read_check(CTRL, 32'h8, OKAY, "after a second port reset alone");
+
+    // A CTRL write cut by a port reset is done whole or not at all.
+    for (int offset = 0; offset < 14; offset++) begin
+      phase = $sformatf("port reset at cycle %0d of a CTRL write", offset);
+      write_check(CTRL, 32'h4, 4'h1, OKAY, "vector_raw before the write");
+      axil_acquire();
+      fork
+        axil_write(CTRL, 32'h8, 4'h1, response, completed);
+        begin
+          wait_core(offset);
+          axil_reset(8);
+        end
+      join
+      axil_release();
+      read_value(CTRL, data, response);
+      if (response !== OKAY || (data !== 32'h4 && data !== 32'h8))
+        fail($sformatf("CTRL reads %s %08h after a cut write of 8 over 4", response_name(response), data));
+      if (data === 32'h8) taken++;
+    end
+    $display("SWEEP port reset in a CTRL write: the hold was taken %0d times of 14", taken);
+    if (taken == 0 || taken == 14) fail("the sweep never cut the CTRL write, or always did");
+
+    // resets cutting held traffic
+    disturbed_case("hold_pause", 1'b1, 1'b0);
+    read_check(CTRL, 32'h0, OKAY, "after the core reset in traffic");
+    disturbed_case("hold_pause", 1'b1, 1'b1);
+    read_check(CTRL, 32'h0, OKAY, "after both resets in traffic");
+    run_case("hold_pause");
+    held_weights_check("hold_pause");
+    read_check(CTRL, 32'h8, OKAY, "hold kept at the end of the case");
+  endtask
+
   // main sequence
   initial begin : main
     int seed;
@@ -1328,6 +1477,33 @@
       "reset_core": test_reset_core();
       "reset_axil": test_reset_axil();
       "reset_both": test_reset_both();
+      "hold_frame": begin
+        run_case("hold_frame");
+        held_weights_check("hold_frame");
+      end
+      "hold_stalls": begin
+        source_gap_percent = 30;
+        sink_ready_percent = 60;
+        run_case("hold_frame");
+        held_weights_check("hold_frame");
+      end
+      "hold_writes": begin
+        response_ready_percent = 60;
+        run_case("hold_writes");
+        response_ready_percent = 100;
+        hold_register_directed();
+      end
+      "hold_pause": begin
+        run_case("hold_pause");
+        held_weights_check("hold_pause");
+      end
+      "hold_switch": run_case("hold_switch");
+      "hold_release": run_case("hold_release");
+      "hold_narrow": begin
+        sink_ready_percent = 50;
+        run_case("hold_narrow");
+      end
+      "hold_resets": test_hold_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
