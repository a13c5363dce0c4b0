--- a/model/esu_ref_pkg.sv
+++ b/model/esu_ref_pkg.sv
@@ -6,6 +6,7 @@
   localparam int MAX_SOURCES = 256;
   localparam int WEIGHT_ENTRIES = 200;
   localparam int FIXED_LIMIT = 524287;
+  localparam logic [31:0] IDENTITY = 32'h45535502;
 
   typedef logic [191:0] node_word_t;
   typedef logic [95:0] edge_beat_t;
@@ -81,6 +82,12 @@
     return (magnitude >= 127) ? 8'h7f : 8'(magnitude);
   endfunction
 
+  // written counts the beats written before this one since the last core
+  // reset or WINDOW_BASE write, so the 2,049th and every later beat overfill
+  function automatic bit overfill(int written);
+    return written >= WINDOW_NODES;
+  endfunction
+
   function automatic logic [15:0] local_index(logic [15:0] id, logic [15:0] window_base);
     return id - window_base;
   endfunction
