--- a/model/bnd_model_pkg.sv
+++ b/model/bnd_model_pkg.sv
@@ -164,6 +164,8 @@
     int guard_cycles;       // packet acceptance to pending, with margin
     int map_answer_first;   // map-read header at stat_valid, in clk_mac edges after the edge that takes the
     int map_answer_last;    // request, with no contention and nominal synchronizers
+    int bad_answer_first;   // the same for a bad-request answer, whose header is written at the fifth clk_core
+    int bad_answer_last;    // edge after the edge that takes the request
 
     // A packet is pending at most 12 clk_core cycles plus 4 clk_mac cycles after its acceptance, and the guard
     // adds 4 clk_core cycles. The map-read header is written at the tenth clk_core edge after the request's
@@ -175,6 +177,8 @@
       guard_cycles = 12 + (4 * mac_ps + core_ps - 1) / core_ps + 4;
       map_answer_first = 3 + 9 * core_ps / mac_ps;
       map_answer_last = 3 + 10 * core_ps / mac_ps;
+      bad_answer_first = 3 + 4 * core_ps / mac_ps;
+      bad_answer_last = 3 + 5 * core_ps / mac_ps;
     endfunction
 
     // Latest clk_mac edge of a map-read header after a wait of the given clk_core cycles for the bank.
@@ -254,6 +258,8 @@
     int total_lost[$], total_refused[$], total_dropped[$];
     int baseline[$];
     int counters_checked, counters_exact, counters_behind_wait;
+    int unknown_behind_wait;            // reads for a channel above 23 behind a map read that waited
+    int unknown_dropped;                // reads for a channel above 23 that found the read queue full
     int capture_events[3];              // exact captures with an event of the counter at the capture edge
     int capture_saturated[3];           // the same while the counter was saturated
     int saturated_reads[3], near_reads[3];
@@ -527,7 +533,7 @@
         2: ;
         default: begin
           header[13:12] = 2'd2;
-          mask = {16'hffff, 32'h0};
+          mask = c > 23 ? '1 : {16'hffff, 32'h0};
         end
       endcase
       value = {header, data};
@@ -541,16 +547,20 @@
       r.add(value, mask);
     endfunction
 
-    // Registers a read request at its acceptance; returns null for one the block drops.
+    // Registers a read request at its acceptance. From release 1.6 a request for a channel above 23 is
+    // refused at its take edge and still enters the read queue, as a request of what 3 (bad request).
     function read_expect read_accepted(logic [63:0] p, int mac_edge = -1);
       read_expect r;
-      if (p[59:55] > 23) return null;
       last_take_edge = take_edge(0);
       r = new();
       r.take_edge = packet_taken(0);
       r.packet = p;
       r.what = p[61:60];
       r.channel = p[59:55];
+      if (r.channel > 23) begin
+        r.what = 3;
+        count_refused(r.take_edge);
+      end
       r.minislot = p[54:49];
       r.selector = p[48:47];
       r.tag = p[46:39];
@@ -577,6 +587,7 @@
         if (early_full && late_full) begin
           r.dropped = 1;
           dropped_reads++;
+          if (r.channel > 23) unknown_dropped++;
           if (queue_live) event_dropped++;
         end else r.drop_unknown = early_full || late_full;
         if (!early_full) early.queue.push_back(r);
@@ -595,6 +606,7 @@
               if (head.what == 2 && t.late) head.capture_late = edge_count;
               else if (head.what == 2) head.capture = edge_count;
               if (head.what == 2 && t.last_waited && !t.late) counters_behind_wait++;
+              if (head.channel > 23 && t.last_waited && !t.late) unknown_behind_wait++;
               t.last_waited = 0;
               t.state = READER_HEADER;
             end
@@ -634,6 +646,7 @@
     // The bench found no answer for a request that one timeline took and the other dropped.
     function void read_dropped(read_expect r);
       dropped_reads++;
+      if (r.channel > 23) unknown_dropped++;
       for (int e = r.take_edge; e < total_dropped.size(); e++) total_dropped[e]++;
     endfunction
 
