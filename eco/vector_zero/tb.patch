diff -ru a/tb/des_tb.sv b/tb/des_tb.sv
--- a/tb/des_tb.sv
+++ b/tb/des_tb.sv
@@ -238,6 +238,13 @@
     end
   end
 
+  // Vector beats other than (0, 0), counted without the model
+  int moving_vector_beats = 0;
+  always @(posedge clk) begin
+    if (checking && m_axis_tvalid && m_axis_tready && m_axis_tdest == 2'd2 && m_axis_tdata != '0)
+      moving_vector_beats++;
+  end
+
   // output hold rule
   logic [67:0] held_beat;
   bit held = 1'b0;
@@ -1243,11 +1250,11 @@
     run_case("frame64x256");
   endtask
 
-  // Release 1.1 reads CTRL.weight_hold back, so the register case is the
+  // Release 2.1 reads CTRL.vector_zero back, so the register case is the
   // one written for it.
   task automatic test_registers();
     response_ready_percent = 60;
-    run_case("hold_registers");
+    run_case("zero_registers");
     response_ready_percent = 100;
     register_directed(0);
     register_directed(1);
@@ -1357,7 +1364,7 @@
       write_check(CTRL, 32'h2, 4'h1, OKAY, "restart alone", delay);
       read_check(CTRL, 32'h0, OKAY, "hold written 0 with the restart", delay);
       write_check(CTRL, 32'hffff_fff8, 4'hf, OKAY, "ones above vector_raw", delay);
-      read_check(CTRL, 32'h8, OKAY, "reserved bits read 0", delay);
+      read_check(CTRL, 32'h18, OKAY, "reserved bits read 0, vector_zero set", delay);
       write_check(CTRL, 32'h0, 4'hf, OKAY, "clear", delay);
     end
 
@@ -1435,6 +1442,142 @@
     read_check(CTRL, 32'h8, OKAY, "hold kept at the end of the case");
   endtask
 
+  // Vector zero
+
+  task automatic zero_rows_check(string name, int moving_before);
+    phase = {name, " vectors"};
+    if (received_count[2] == 0) fail($sformatf("%s: no vector row arrived", name));
+    if (moving_vector_beats != moving_before)
+      fail($sformatf("%s: %0d vector beats carried a vector other than (0, 0)", name,
+                     moving_vector_beats - moving_before));
+    $display("ZERO ROWS %s: %0d vector beats, %0d with a moving vector", name, received_count[2],
+             moving_vector_beats - moving_before);
+  endtask
+
+  // CTRL.vector_zero with random AW and W timing, while idle and while
+  // enabled without traffic.
+  task automatic zero_register_directed();
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_done;
+    bit read_done;
+    int delay;
+    phase = "vector_zero while idle";
+    for (int trial = 0; trial < 3; trial++) begin
+      delay = trial == 0 ? 0 : $urandom_range(3, 1);
+      write_check(CTRL, 32'h10, 4'hf, OKAY, "vector_zero", delay, $urandom_range(3));
+      read_check(CTRL, 32'h10, OKAY, "vector_zero read back", delay);
+      write_check(CTRL, 32'h0, 4'he, OKAY, "clear without byte 0", $urandom_range(3), delay);
+      read_check(CTRL, 32'h10, OKAY, "vector_zero after a write without byte 0", delay);
+      write_check(CTRL, 32'h1c, 4'h1, OKAY, "vector_zero, weight_hold and vector_raw", delay, delay);
+      read_check(CTRL, 32'h1c, OKAY, "three bits read back", delay);
+      write_check(CTRL, 32'hc, 4'h1, OKAY, "the other two alone", delay);
+      read_check(CTRL, 32'hc, OKAY, "vector_zero cleared", delay);
+      write_check(CTRL, 32'h12, 4'hf, OKAY, "restart with vector_zero", $urandom_range(3), delay);
+      read_check(CTRL, 32'h10, OKAY, "restart reads 0, vector_zero kept", delay);
+      write_check(CTRL, 32'h2, 4'h1, OKAY, "restart alone", delay);
+      read_check(CTRL, 32'h0, OKAY, "vector_zero written 0 with the restart", delay);
+      write_check(CTRL, 32'hffff_ffe0, 4'hf, OKAY, "ones above vector_zero", delay);
+      read_check(CTRL, 32'h0, OKAY, "reserved bits read 0", delay);
+      write_check(CTRL, 32'hffff_fff8, 4'hf, OKAY, "ones from weight_hold up", delay);
+      read_check(CTRL, 32'h18, OKAY, "weight_hold and vector_zero", delay);
+      write_check(CTRL, 32'h0, 4'hf, OKAY, "clear", delay);
+    end
+
+    // The write goes first, so the read beside it sees the bit.
+    for (int trial = 0; trial < 2; trial++) begin
+      axil_acquire();
+      fork
+        axil_write(CTRL, trial == 0 ? 32'h10 : 32'h0, 4'h1, write_response, write_done);
+        axil_read(CTRL, data, read_response, read_done);
+      join
+      axil_release();
+      if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
+        fail($sformatf("CTRL write and read together: write %s, read %s",
+                       write_done ? response_name(write_response) : "lost",
+                       read_done ? response_name(read_response) : "lost"));
+      else if (data !== (trial == 0 ? 32'h10 : 32'h0))
+        fail($sformatf("CTRL read beside a write gave %08h", data));
+    end
+
+    // Enabled, the engine is not idle, so the bit keeps its value.
+    phase = "vector_zero while enabled";
+    for (int trial = 0; trial < 2; trial++) begin
+      delay = $urandom_range(3);
+      write_check(CTRL, trial == 0 ? 32'h1 : 32'h11, 4'h1, OKAY, "enable", delay, $urandom_range(3));
+      write_check(CTRL, trial == 0 ? 32'h11 : 32'h1, 4'h1, OKAY, "vector_zero flipped while enabled",
+                  $urandom_range(3), delay);
+      read_check(CTRL, trial == 0 ? 32'h1 : 32'h11, OKAY, "vector_zero kept while enabled", delay);
+      write_check(CTRL, trial == 0 ? 32'h10 : 32'h0, 4'h1, OKAY, "disable with the bit flipped", delay);
+      wait_idle("disable");
+      read_check(CTRL, trial == 0 ? 32'h0 : 32'h10, OKAY, "vector_zero kept by the disable", delay);
+    end
+    write_check(CTRL, 32'h0, 4'hf, OKAY, "clear");
+    read_check(CTRL, 32'h0, OKAY, "cleared while idle");
+  endtask
+
+  task automatic test_zero_resets();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    int taken = 0;
+    int moving_before;
+
+    // Port resets while zero rows stream, with CTRL read back after each.
+    // Both frames of the case run with 0x11, so a reset that falls after
+    // the restart reads the same.
+    moving_before = moving_vector_beats;
+    fork
+      run_case("zero_restart");
+      port_resets_in_traffic();
+    join
+    zero_rows_check("zero_restart", moving_before);
+
+    phase = "resets while idle";
+    read_check(CTRL, 32'h10, OKAY, "vector_zero kept by the finishing disable");
+    axil_reset(8);
+    read_check(CTRL, 32'h10, OKAY, "first access after the port reset alone");
+    core_reset(8);
+    read_check(CTRL, 32'h0, OKAY, "first access after the core reset alone");
+    write_check(CTRL, 32'h14, 4'h1, OKAY, "vector_zero and vector_raw");
+    both_resets(8, 8);
+    read_check(CTRL, 32'h0, OKAY, "first access after both resets");
+    write_check(CTRL, 32'h1c, 4'h1, OKAY, "three bits");
+    axil_reset(8);
+    read_check(CTRL, 32'h1c, OKAY, "after a second port reset alone");
+
+    // A CTRL write cut by a port reset is done whole or not at all.
+    for (int offset = 0; offset < 14; offset++) begin
+      phase = $sformatf("port reset at cycle %0d of a CTRL write", offset);
+      write_check(CTRL, 32'h4, 4'h1, OKAY, "vector_raw before the write");
+      axil_acquire();
+      fork
+        axil_write(CTRL, 32'h10, 4'h1, response, completed);
+        begin
+          wait_core(offset);
+          axil_reset(8);
+        end
+      join
+      axil_release();
+      read_value(CTRL, data, response);
+      if (response !== OKAY || (data !== 32'h4 && data !== 32'h10))
+        fail($sformatf("CTRL reads %s %08h after a cut write of 10 over 4", response_name(response), data));
+      if (data === 32'h10) taken++;
+    end
+    $display("SWEEP port reset in a CTRL write: vector_zero was taken %0d times of 14", taken);
+    if (taken == 0 || taken == 14) fail("the sweep never cut the CTRL write, or always did");
+
+    // resets cutting zero rows
+    disturbed_case("zero_restart", 1'b1, 1'b0);
+    read_check(CTRL, 32'h0, OKAY, "after the core reset in traffic");
+    disturbed_case("zero_restart", 1'b1, 1'b1);
+    read_check(CTRL, 32'h0, OKAY, "after both resets in traffic");
+    moving_before = moving_vector_beats;
+    run_case("zero_restart");
+    zero_rows_check("zero_restart", moving_before);
+  endtask
+
   // main sequence
   initial begin : main
     int seed;
@@ -1504,6 +1647,22 @@
         run_case("hold_narrow");
       end
       "hold_resets": test_hold_resets();
+      "zero_frame": begin
+        source_gap_percent = 30;
+        sink_ready_percent = 60;
+        run_case("zero_frame");
+      end
+      "zero_writes": begin
+        response_ready_percent = 60;
+        run_case("zero_writes");
+        response_ready_percent = 100;
+        zero_register_directed();
+      end
+      "zero_restart": begin
+        run_case("zero_restart");
+        zero_rows_check("zero_restart", 0);
+      end
+      "zero_resets": test_zero_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
