--- a/rtl/bnd.sv
+++ b/rtl/bnd.sv
@@ -484,7 +484,6 @@
 
   bnd_reader u_reader (
     .clk                          (clk_core),
-    .rst_n                        (core_rst_n),
     .queue_rst_n                  (core_queue_rst_n),
     .request_valid                (request_valid),
     .request_what                 (request_what),
--- a/rtl/bnd_reader.sv
+++ b/rtl/bnd_reader.sv
@@ -1,8 +1,9 @@
 // Read queue, answers to read requests and the block's counters.
+// From release 1.1 a counters read clears the counters at its capture edge, and the counters
+// share the reset of the queue and the answer state.
 module bnd_reader (
   input  logic             clk,
-  input  logic             rst_n,                   // core reset, for the counters
-  input  logic             queue_rst_n,             // either reset, for the queue and the answer
+  input  logic             queue_rst_n,             // either reset, for the queue, the answer and the counters
 
   // REQUESTS
   input  logic             request_valid,
@@ -102,6 +103,10 @@
   logic [1:0]  response_frame;
   logic        response_nodata;
   logic [16:0] lost_sum;
+  logic        capture;
+  logic [15:0] lost_base;
+  logic [7:0]  refused_base;
+  logic [7:0]  dropped_base;
 
   // READ QUEUE
   assign full = count_q == 3'd4;
@@ -257,20 +262,30 @@
   assign status_write = (state_q == HEADER && status_free >= 5'd3) || state_q == DATA_HIGH || state_q == DATA_LOW;
 
   // COUNTERS
-  assign lost_sum = {1'b0, lost_q} + {14'd0, lost_words};
+  // The capture edge is the edge at which the answer registers load a counters answer. At that
+  // edge each counter restarts from 0 and takes only the events of that same edge.
+  assign capture = state_q == IDLE && count_q != 3'd0 && head_what == WHAT_COUNTERS;
+  assign lost_base = capture ? 16'd0 : lost_q;
+  assign refused_base = capture ? 8'd0 : refused_q;
+  assign dropped_base = capture ? 8'd0 : dropped_q;
+  assign lost_sum = {1'b0, lost_base} + {14'd0, lost_words};
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge queue_rst_n) begin
+    if (!queue_rst_n) begin
       lost_q <= '0;
       refused_q <= '0;
       dropped_q <= '0;
     end else begin
       lost_q <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
-      if (refused && refused_q != 8'hff) begin
-        refused_q <= refused_q + 8'd1;
+      if (refused && refused_base != 8'hff) begin
+        refused_q <= refused_base + 8'd1;
+      end else begin
+        refused_q <= refused_base;
       end
-      if (request_valid && full && dropped_q != 8'hff) begin
-        dropped_q <= dropped_q + 8'd1;
+      if (request_valid && full && dropped_base != 8'hff) begin
+        dropped_q <= dropped_base + 8'd1;
+      end else begin
+        dropped_q <= dropped_base;
       end
     end
   end
