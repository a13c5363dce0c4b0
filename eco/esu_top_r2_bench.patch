--- a/tb/esu_top_tb.sv
+++ b/tb/esu_top_tb.sv
@@ -16,16 +16,18 @@
   localparam real REG_PERIOD_NS = 5.0;
   localparam real REG_PHASE_NS = 1.37;
   localparam real DRIVE_SKEW_NS = 0.2;
-  localparam logic [31:0] ID_VALUE = 32'h45535501;
+  localparam logic [31:0] ID_VALUE = IDENTITY;
   localparam int DEGREE_FLAG = 0;
   localparam int WINDOW_FLAG = 1;
   localparam int FRAME_FLAG = 2;
+  localparam int OVERFILL_FLAG = 3;
   localparam int IDLE_FLAG = 4;
   localparam int ADDRESS_ID = 0;
   localparam int ADDRESS_SCALE = 1;
   localparam int ADDRESS_BASE = 2;
   localparam int ADDRESS_STATUS = 3;
   localparam int RACE_OFFSETS = 24;
+  localparam int OVERFILL_START = 2;
 
   // clocks and resets
   real period_ns = 0.9375;
@@ -151,12 +153,16 @@
   longint load_cycle [WINDOW_NODES];
   bit node_known [WINDOW_NODES];
   int load_pointer = 0;
+  int window_beats = 0;
+  int loads_accepted = 0;
+  int marked_load = -1;
+  longint marked_cycle = 0;
   logic [15:0] model_base = 16'h0000;
   logic [15:0] model_scale = 16'h0100;
   bit scale_pending = 1'b0;
   logic [15:0] scale_next = 16'h0000;
-  logic [2:0] status_must = 3'b000;
-  logic [2:0] status_may = 3'b000;
+  logic [3:0] status_must = 4'b0000;
+  logic [3:0] status_may = 4'b0000;
 
   // destinations between header acceptance and result transfer
   edge_beat_t record_header [RING];
@@ -293,6 +299,12 @@
     load_cycle[load_pointer] = cycle;
     node_known[load_pointer] = 1'b1;
     load_pointer = (load_pointer + 1) % WINDOW_NODES;
+    if (overfill(window_beats))
+      status_must[OVERFILL_FLAG] = 1'b1;
+    window_beats++;
+    if (loads_accepted == marked_load)
+      marked_cycle = cycle;
+    loads_accepted++;
   endfunction
 
   // a node reloaded after the beat that named it leaves the outputs unspecified
@@ -343,11 +355,12 @@
     result_count = header_count;
     destination_open = 1'b0;
     load_pointer = 0;
+    window_beats = 0;
     model_base = 16'h0000;
     model_scale = 16'h0100;
     scale_pending = 1'b0;
-    status_must = 3'b000;
-    status_may = 3'b000;
+    status_must = 4'b0000;
+    status_may = 4'b0000;
     for (int n = 0; n < WINDOW_NODES; n++)
       node_known[n] = 1'b0;
     edge_queue.delete();
@@ -843,11 +856,12 @@
       begin
         model_base = data[15:0];
         load_pointer = 0;
+        window_beats = 0;
       end
     if (address == ADDRESS_STATUS)
       begin
-        status_must &= ~data[2:0];
-        status_may &= ~data[2:0];
+        status_must &= ~data[3:0];
+        status_may &= ~data[3:0];
       end
   endtask
 
@@ -864,18 +878,18 @@
     logic [31:0] data;
 
     reg_read(ADDRESS_STATUS, data);
-    if (data[31:5] !== '0 || data[3] !== 1'b0)
+    if (data[31:5] !== '0)
       fail($sformatf("STATUS reads %h, reserved bits set", data));
-    if ((data[2:0] & status_must) !== status_must)
+    if ((data[3:0] & status_must) !== status_must)
       fail($sformatf("STATUS reads %h, flags %b must be set", data, status_must));
-    if ((data[2:0] & ~(status_must | status_may)) !== 3'b000)
+    if ((data[3:0] & ~(status_must | status_may)) !== 4'b0000)
       fail($sformatf("STATUS reads %h, only flags %b may be set", data, status_must | status_may));
     if ((idle == 0 || idle == 1) && data[IDLE_FLAG] !== 1'(idle))
       fail($sformatf("STATUS reads %h, IDLE should be %0d", data, idle));
   endtask
 
   task automatic clear_status();
-    reg_write_register(ADDRESS_STATUS, 32'h7);
+    reg_write_register(ADDRESS_STATUS, 32'hf);
     check_status(-1);
   endtask
 
@@ -1322,7 +1336,7 @@
     push_destination(260, 0, WINDOW_NODES, 0, 0);
     push_beat(source_beat(16'd1, 16'd2, 16'd3, 16'd4));
     wait_drain(3000);
-    if (status_must != 3'b111)
+    if (status_must[2:0] != 3'b111)
       fail("error cases did not raise every flag in the model");
     check_status(1);
     reg_write_register(ADDRESS_STATUS, 32'h2);
@@ -1368,7 +1382,7 @@
               reg_read(ADDRESS_STATUS, data);
               kept[offset] = data[FRAME_FLAG];
             end
-          reg_write_register(ADDRESS_STATUS, 32'h7);
+          reg_write_register(ADDRESS_STATUS, 32'hf);
         end
 
     seen_text = "";
@@ -2048,6 +2062,163 @@
     result_ready_percent = 100;
   endtask
 
+  // the bench's prediction and the register must agree on the expected value
+  task automatic expect_overfill(bit expected, string when);
+    if (status_must[OVERFILL_FLAG] !== expected)
+      fail($sformatf("%s: the model gives OVERFILL %b, expected %b", when, status_must[OVERFILL_FLAG], expected));
+    check_status(1);
+  endtask
+
+  // each step fills the old window to 2,048 - lead beats and then streams beats
+  // back to back across an aligned WINDOW_BASE write, so that the 2,049th beat of
+  // the old window is taken in a later cycle of the write at every step. a source
+  // beat taken in that same cycle names a node that only the new base places in
+  // the window. source beats and load beats take the new base from the same
+  // cycle, so OVERFILL and WINDOW must agree at every step, and the sweep must
+  // switch in one cycle no later than reg_ack. at a lead of 12 the last beat of
+  // the old window is written to node 2,047 in the cycle of the pointer's clear,
+  // where the clear must win.
+  task automatic overfill_sweep();
+    int leads [4] = '{10, 11, 12, 13};
+    int offsets [4];
+    bit overfilled [4];
+    int ack_cycle [4];
+    int first;
+    int r;
+    int last_old;
+    int first_new;
+    longint start_cycle;
+    realtime start_time;
+    logic [15:0] old_base;
+    logic [15:0] new_base;
+    logic [31:0] data;
+
+    // with a scale of 0 every result is 0 whichever base a source beat takes
+    reg_write_register(ADDRESS_SCALE, 32'h0);
+    sweep_phase = -1.0;
+    foreach (leads[s])
+      begin
+        old_base = 16'(16'h0100 + 16'h1000 * s);
+        new_base = old_base ^ 16'h4000;
+        reg_write_register(ADDRESS_BASE, {16'h0, old_base});
+        push_loads(WINDOW_NODES - leads[s], 0);
+        wait_loads();
+        first = header_count;
+        push_beat(header_beat(4, 16'(16'h7700 + s)));
+        wait_headers(first + 1, 100);
+        marked_load = loads_accepted + leads[s];
+        align_clocks();
+        start_cycle = cycle;
+        start_time = clk_rise_time;
+        fork
+          reg_write_register(ADDRESS_BASE, {16'h0, new_base});
+          begin
+            wait_clk(OVERFILL_START);
+            #(period_ns * 0.25);
+            push_loads(leads[s] + 4, 0);
+          end
+          begin
+            wait_clk(OVERFILL_START + leads[s]);
+            #(period_ns * 0.25);
+            push_beat(source_beat(new_base + 16'd5, new_base + 16'd6, new_base + 16'd7, new_base + 16'd8));
+          end
+        join
+        ack_cycle[s] = int'((reg_ack_rise_time - start_time) / period_ns);
+        wait_loads();
+        wait_drain(2000);
+        r = first % RING;
+        offsets[s] = int'(marked_cycle - start_cycle);
+        if (marked_cycle != record_slot_cycle[r][0])
+          fail($sformatf("the 2,049th beat and its source beat were taken in cycles %0d and %0d of the write",
+                         offsets[s], record_slot_cycle[r][0] - start_cycle));
+
+        // the bench cannot tell on which side of the switch this step falls, so the register is read as it is
+        reg_read(ADDRESS_STATUS, data);
+        overfilled[s] = data[OVERFILL_FLAG];
+        $display("overfill sweep: 2,049th beat in cycle %0d of the aligned write, OVERFILL %b, WINDOW %b",
+                 offsets[s], data[OVERFILL_FLAG], data[WINDOW_FLAG]);
+        if (data[WINDOW_FLAG] !== data[OVERFILL_FLAG])
+          fail($sformatf("the 2,049th beat in cycle %0d gives OVERFILL %b, but a source beat in the same cycle gives WINDOW %b",
+                         offsets[s], data[OVERFILL_FLAG], data[WINDOW_FLAG]));
+        if (data[DEGREE_FLAG] !== 1'b0 || data[FRAME_FLAG] !== 1'b0)
+          fail($sformatf("STATUS reads %h after an overfill step", data));
+        reg_write_register(ADDRESS_STATUS, 32'hf);
+      end
+    marked_load = -1;
+
+    last_old = -1000;
+    first_new = 1000;
+    foreach (leads[s])
+      if (overfilled[s])
+        begin
+          if (offsets[s] > last_old)
+            last_old = offsets[s];
+        end
+      else if (offsets[s] < first_new)
+        first_new = offsets[s];
+    $display("load beats count in the new window from cycle %0d of the aligned write, reg_ack in cycle %0d",
+             first_new, ack_cycle[0]);
+    if (last_old < 0 || first_new > 999)
+      fail("the overfill sweep does not cross the write");
+    else if (first_new - last_old != 1)
+      fail($sformatf("the overfill sweep switches in no single cycle: last old beat in cycle %0d, first new in %0d",
+                     last_old, first_new));
+    foreach (leads[s])
+      if (first_new > ack_cycle[s] + 1)
+        fail($sformatf("a load beat taken after reg_ack rose in cycle %0d still counted in the old window", ack_cycle[s]));
+    reg_write_register(ADDRESS_SCALE, 32'h100);
+  endtask
+
+  task automatic test_overfill();
+    watchdog_cycles = 40000;
+    expect_register(ADDRESS_ID, ID_VALUE);
+
+    // a full window, then one beat after a pause
+    push_loads(WINDOW_NODES, 0);
+    wait_loads();
+    expect_overfill(1'b0, "2,048 beats");
+    wait_clk(12);
+    push_loads(1, 0);
+    wait_loads();
+    expect_overfill(1'b1, "2,049th beat");
+
+    // write 1 to clear, bit 3 alone
+    reg_write_register(ADDRESS_STATUS, 32'hfffffff7);
+    expect_overfill(1'b1, "write of 1 to the other bits");
+    reg_write_register(ADDRESS_STATUS, 32'h8);
+    expect_overfill(1'b0, "write of 1 to bit 3");
+    push_loads(1, 0);
+    wait_loads();
+    expect_overfill(1'b1, "beat into a full window");
+
+    // core reset with no traffic
+    wait_clk(1);
+    #(period_ns * 0.4);
+    apply_reset(1'b1, 1'b0, RESET_MIN_CLK_CYCLES, 0);
+    wait_clk(10);
+    expect_reset_values();
+    push_loads(1, 0);
+    wait_loads();
+    expect_overfill(1'b0, "one beat after a core reset");
+    push_loads(WINDOW_NODES - 1, 0);
+    wait_loads();
+    expect_overfill(1'b0, "2,048 beats after a core reset");
+    push_loads(1, 0);
+    wait_loads();
+    expect_overfill(1'b1, "2,049th beat after a core reset");
+
+    // idle base write after a full window
+    reg_write_register(ADDRESS_STATUS, 32'h8);
+    reg_write_register(ADDRESS_BASE, 32'h0123);
+    push_loads(1, 0);
+    wait_loads();
+    expect_overfill(1'b0, "one beat after an idle WINDOW_BASE write");
+
+    overfill_sweep();
+    expect_register(ADDRESS_ID, ID_VALUE);
+    check_status(1);
+  endtask
+
   initial begin
     int seed;
 
@@ -2079,6 +2250,7 @@
       "backpressure": test_backpressure();
       "mixed": test_mixed();
       "arithmetic": test_arithmetic();
+      "overfill": test_overfill();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
