--- a/rtl/esu_load_stage.sv
+++ b/rtl/esu_load_stage.sv
@@ -11,7 +11,9 @@
 
   output logic         wr_valid,
   output logic [10:0]  wr_node,
-  output logic [191:0] wr_data
+  output logic [191:0] wr_data,
+
+  output logic         overfill
 );
 
   logic accept;
@@ -65,4 +67,17 @@
 
   assign wr_node = load_pointer;
 
+  // overfill
+  logic window_full;
+
+  // the clear wins over the set, since a beat written in the clear's cycle belongs to the old window
+  always_ff @(posedge clk) begin
+    if (!rst_n || pointer_clear)
+      window_full <= 1'b0;
+    else if (wr_valid && load_pointer == 11'd2047)
+      window_full <= 1'b1;
+  end
+
+  assign overfill = wr_valid & window_full;
+
 endmodule
--- a/rtl/esu_regs.sv
+++ b/rtl/esu_regs.sv
@@ -14,6 +14,7 @@
   input  logic        error_degree,
   input  logic        error_window,
   input  logic        error_frame,
+  input  logic        error_overfill,
   input  logic        idle,
 
   output logic [15:0] output_scale,
@@ -21,7 +22,7 @@
   output logic        window_write
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4553_5501;
+  localparam logic [31:0] IDENTITY = 32'h4553_5502;
 
   localparam logic [3:0] ADDRESS_ID = 4'h0;
   localparam logic [3:0] ADDRESS_SCALE = 4'h1;
@@ -36,6 +37,7 @@
   logic status_degree;
   logic status_window;
   logic status_frame;
+  logic status_overfill;
 
   // request crossing
   esu_sync u_request_sync (
@@ -60,12 +62,14 @@
       status_degree <= 1'b0;
       status_window <= 1'b0;
       status_frame <= 1'b0;
+      status_overfill <= 1'b0;
     end else begin
       core_ack <= perform | (core_ack & request_seen);
       window_write <= write_base;
       status_degree <= error_degree | (status_degree & ~(clear_status & held_write_data[0]));
       status_window <= error_window | (status_window & ~(clear_status & held_write_data[1]));
       status_frame <= error_frame | (status_frame & ~(clear_status & held_write_data[2]));
+      status_overfill <= error_overfill | (status_overfill & ~(clear_status & held_write_data[3]));
     end
   end
 
@@ -112,7 +116,7 @@
       ADDRESS_ID:     read_value = IDENTITY;
       ADDRESS_SCALE:  read_value = {16'd0, output_scale};
       ADDRESS_BASE:   read_value = {16'd0, window_base};
-      ADDRESS_STATUS: read_value = {27'd0, idle, 1'b0, status_frame, status_window, status_degree};
+      ADDRESS_STATUS: read_value = {27'd0, idle, status_overfill, status_frame, status_window, status_degree};
       default:        read_value = 32'd0;
     endcase
   end
--- a/rtl/esu_top.sv
+++ b/rtl/esu_top.sv
@@ -68,6 +68,7 @@
   logic        error_degree;
   logic        error_window;
   logic        error_frame;
+  logic        error_overfill;
   logic        idle;
 
   esu_reg_front u_reg_front (
@@ -103,6 +104,7 @@
     .error_degree    (error_degree),
     .error_window    (error_window),
     .error_frame     (error_frame),
+    .error_overfill  (error_overfill),
     .idle            (idle),
     .output_scale    (output_scale),
     .window_base     (window_base),
@@ -155,7 +157,8 @@
     .window_write (window_write),
     .wr_valid     (wr_valid),
     .wr_node      (wr_node),
-    .wr_data      (wr_data)
+    .wr_data      (wr_data),
+    .overfill     (error_overfill)
   );
 
   // lanes
