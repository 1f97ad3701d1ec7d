--- a/model/bnd_model_pkg.sv
+++ b/model/bnd_model_pkg.sv
@@ -8,6 +8,20 @@
   localparam int MAP_ANSWER_FIRST = 7;
   localparam int MAP_ANSWER_LAST = 8;
 
+  // Read queue timing in clk_core edges, with nominal synchronizers
+  localparam int PACKET_TAKE = 3;       // from the clk_mac edge that accepts a packet to the edge that takes it
+  localparam int INTERVAL_SPACING = 5;  // between two interval-settings packets taken from the queue
+  localparam int STATUS_SEEN = 3;       // from the clk_mac edge that takes a status word to the edge that sees it gone
+  localparam int STATUS_DEPTH = 16;
+
+  // Reader states of the answer sequence
+  localparam int READER_IDLE = 0;
+  localparam int READER_ISSUE = 1;
+  localparam int READER_WAIT = 2;
+  localparam int READER_HEADER = 3;
+  localparam int READER_HIGH = 4;
+  localparam int READER_LOW = 5;
+
   // MODULATIONS
   function automatic int mod_bits(int m);
     case (m)
@@ -98,6 +112,13 @@
     bit may_drop = 0;
     int accepted_edge = -1;  // clk_mac edge that took the request
     int header_latest = -1;  // latest clk_mac edge for the header, -1 for no bound
+    int take_edge = -1;      // clk_core edge at which the core takes the request
+    int capture = -1;        // capture edge of a counters read on the early timeline, -1 before it
+    int capture_late = -1;   // the same on the late timeline
+    int header_edge = -1;    // clk_mac edge at which the header was taken
+    bit waited = 0;          // map read that found its bank busy
+    bit dropped = 0;         // found the read queue full
+    bit drop_unknown = 0;    // found it full on one timeline only
 
     function void add(logic [47:0] value, logic [47:0] mask);
       foreach (values[i])
@@ -115,6 +136,30 @@
     endfunction
   endclass
 
+  // One timeline of the read queue and the answer sequence. The early timeline issues a map read that
+  // meets a frame start of its channel at once, and the late one waits until every write of the old
+  // frame has left the lane, so the two bound every edge that follows.
+  class reader_timeline;
+    bit late;
+    int state = READER_IDLE;
+    int wait_until;
+    int words_written;
+    int queued;                         // reads in the queue before this edge
+    bit last_waited;
+    read_expect queue[$];
+
+    function new(bit late_timeline);
+      late = late_timeline;
+    endfunction
+
+    function void clear();
+      state = READER_IDLE;
+      words_written = 0;
+      last_waited = 0;
+      queue.delete();
+    endfunction
+  endclass
+
   class bnd_model;
 
     int edge_count;
@@ -177,10 +222,33 @@
     longint map_word[CHANNELS][2][64];
     bit map_known[CHANNELS][2][64];
 
-    // COUNTERS
+    // COUNTER EVENTS
+    // Totals count the events of every edge since the start that the counters take, so an answer is
+    // the difference of two totals. The baselines are the possible first edges of the next answer.
+    bit queue_live;                     // the read queue and the counters are out of reset (set by the bench)
     int lost_words;
-    int refused_low, refused_high;
+    int refused_packets;
     int dropped_reads;
+    int event_lost, event_refused, event_dropped;
+    int total_lost[$], total_refused[$], total_dropped[$];
+    int baseline[$];
+    int counters_checked, counters_exact, counters_behind_wait;
+    int capture_events[3];              // exact captures with an event of the counter at the capture edge
+    int capture_saturated[3];           // the same while the counter was saturated
+    int saturated_reads[3], near_reads[3];
+
+    // PACKET QUEUE
+    int packet_last_take, interval_last_take;
+    int refused_due[$];                 // take edges of refused packets
+    read_expect arriving[$];            // requests not yet taken from the packet queue
+
+    // READER
+    reader_timeline early, late;
+    int taken_edges[$];                 // clk_core edge before each clk_mac edge that took a status word
+    int taken_seen;
+    int lane_bank[2], lane_bank_before[2];
+    int frame_first_edge[CHANNELS];
+    int mac_core[$];                    // clk_core edge before each clk_mac edge
 
     // RACE GUARD
     int guard_until[CHANNELS];
@@ -208,6 +276,14 @@
         map_word[c][p][m] = 0;
       end
       edge_count = 0;
+      total_lost.push_back(0);
+      total_refused.push_back(0);
+      total_dropped.push_back(0);
+      mac_core.push_back(0);
+      lane_bank = '{-1, -1};
+      foreach (frame_first_edge[c]) frame_first_edge[c] = -100;
+      early = new(0);
+      late = new(1);
       core_reset();
     endfunction
 
@@ -250,19 +326,34 @@
       queue_take_edge = 0;
       interval_take_edge = -100;
       lost_words = 0;
-      refused_low = 0;
-      refused_high = 0;
+      refused_packets = 0;
       dropped_reads = 0;
       foreach (candidate_valid[i, j]) candidate_valid[i][j] = 0;
       queue.delete();
       out_valid = 0;
       reads.delete();
+      queue_reset();
     endfunction
 
     function void mac_reset();
       reads.delete();
       queue_take_edge = 0;
       interval_take_edge = -100;
+      queue_reset();
+    endfunction
+
+    // Either reset clears both queues between the clocks, the read queue, the answer in progress and
+    // the counters, at its assertion.
+    function void queue_reset();
+      baseline = '{edge_count + 1};
+      packet_last_take = -100;
+      interval_last_take = -100;
+      refused_due.delete();
+      arriving.delete();
+      early.clear();
+      late.clear();
+      taken_edges.delete();
+      taken_seen = 0;
     endfunction
 
     // PACKETS
@@ -286,6 +377,22 @@
       return t;
     endfunction
 
+    // Packets leave the packet queue in order, one per edge, and interval settings at most one in
+    // INTERVAL_SPACING edges.
+    function int packet_taken(bit interval_kind);
+      int t = edge_count + PACKET_TAKE;
+      if (t < packet_last_take + 1) t = packet_last_take + 1;
+      if (interval_kind && t < interval_last_take + INTERVAL_SPACING) t = interval_last_take + INTERVAL_SPACING;
+      packet_last_take = t;
+      if (interval_kind) interval_last_take = t;
+      return t;
+    endfunction
+
+    function void count_refused(int taken);
+      refused_packets++;
+      refused_due.push_back(taken);
+    endfunction
+
     function void open_guard(int c);
       if (guard_until[c] < edge_count) begin
         guard_chip_tags[c] = 0;
@@ -296,16 +403,13 @@
     endfunction
 
     // Applies a packet at its acceptance; the bench keeps activation events out of the guard window.
-    function void apply_packet(logic [63:0] p, bit uncertain = 0);
+    function void apply_packet(logic [63:0] p);
       int kind = p[63:62];
       int c = p[59:55];
+      int taken = packet_taken(kind == 2 && c <= 23);
       last_take_edge = take_edge(kind == 2 && c <= 23);
       if (c > 23) begin
-        if (uncertain) refused_high = (refused_high < 255) ? refused_high + 1 : 255;
-        else begin
-          refused_low = (refused_low < 255) ? refused_low + 1 : 255;
-          refused_high = (refused_high < 255) ? refused_high + 1 : 255;
-        end
+        count_refused(taken);
         return;
       end
       case (kind)
@@ -320,10 +424,7 @@
             slot_first[c][tag % 2][slot] = p[42:37];
             slot_last[c][tag % 2][slot] = p[36:31];
             slot_mod[c][tag % 2][slot] = p[30:28];
-          end else begin
-            refused_low = (refused_low < 255) ? refused_low + 1 : 255;
-            refused_high = (refused_high < 255) ? refused_high + 1 : 255;
-          end
+          end else count_refused(taken);
         end
         2: begin
           longint env_floor = p[51:40];
@@ -396,7 +497,7 @@
             default: data = {frame_tag[c][1:0], in_step[c], frame_completed[c], 28'b0};
           endcase
         end
-        2: data = {lost_words[15:0], refused_low[7:0], dropped_reads[7:0]};
+        2: ;
         default: begin
           header[13:12] = 2'd2;
           mask = {16'hffff, 32'h0};
@@ -405,15 +506,12 @@
       value = {header, data};
     endfunction
 
+    // Counters answers are checked against their capture edge instead.
     function void note_read_values(read_expect r);
       logic [47:0] value, mask;
+      if (r.what == 2) return;
       answer(r.what, r.channel, r.minislot, r.selector, r.tag, value, mask);
-      if (r.what == 2 && refused_high != refused_low) begin
-        for (int n = refused_low; n <= refused_high; n++) begin
-          value[15:8] = n[7:0];
-          r.add(value, mask);
-        end
-      end else r.add(value, mask);
+      r.add(value, mask);
     endfunction
 
     // Registers a read request at its acceptance; returns null for one the block drops.
@@ -422,6 +520,7 @@
       if (p[59:55] > 23) return null;
       last_take_edge = take_edge(0);
       r = new();
+      r.take_edge = packet_taken(0);
       r.packet = p;
       r.what = p[61:60];
       r.channel = p[59:55];
@@ -431,9 +530,154 @@
       r.accepted_edge = mac_edge;
       note_read_values(r);
       reads.push_back(r);
+      arriving.push_back(r);
       return r;
     endfunction
 
+    // READER
+    // Steps both timelines by one edge, from their states before the edge, then takes the request that
+    // leaves the packet queue at this edge. A request dropped on one timeline only is left to the bench.
+    function void reader_step();
+      while (taken_seen < taken_edges.size() && taken_edges[taken_seen] <= edge_count - STATUS_SEEN) taken_seen++;
+      timeline_step(early);
+      timeline_step(late);
+      while (arriving.size() > 0 && arriving[0].take_edge <= edge_count) begin
+        read_expect r = arriving.pop_front();
+        bit early_full = early.queued == 4;
+        bit late_full = late.queued == 4;
+        if (early_full && late_full) begin
+          r.dropped = 1;
+          dropped_reads++;
+          if (queue_live) event_dropped++;
+        end else r.drop_unknown = early_full || late_full;
+        if (!early_full) early.queue.push_back(r);
+        if (!late_full) late.queue.push_back(r);
+      end
+    endfunction
+
+    function void timeline_step(reader_timeline t);
+      t.queued = t.queue.size();
+      case (t.state)
+        READER_IDLE: begin
+          if (t.queued > 0) begin
+            read_expect head = t.queue[0];
+            if (head.what == 0) t.state = READER_ISSUE;
+            else begin
+              if (head.what == 2 && t.late) head.capture_late = edge_count;
+              else if (head.what == 2) head.capture = edge_count;
+              if (head.what == 2 && t.last_waited && !t.late) counters_behind_wait++;
+              t.last_waited = 0;
+              t.state = READER_HEADER;
+            end
+          end
+        end
+        READER_ISSUE: begin
+          read_expect head = t.queue[0];
+          int c = head.channel;
+          int bank = 2 * ((frame_tag[c] + 3) % 2) + (c % 12 >= 8);
+          bit frame_start = frame_first_edge[c] >= edge_count - 12;
+          bit issue = !frame_completed[c] || lane_bank_before[c / 12] != bank;
+          if (frame_start ? !t.late : issue) begin
+            t.last_waited = head.waited;
+            t.state = READER_WAIT;
+            t.wait_until = edge_count + 4;
+          end else if (!t.late) head.waited = 1;
+        end
+        READER_WAIT: if (edge_count >= t.wait_until) t.state = READER_HEADER;
+        READER_HEADER: begin
+          if (STATUS_DEPTH - (t.words_written - taken_seen) >= 3) begin
+            t.words_written++;
+            t.state = READER_HIGH;
+          end
+        end
+        READER_HIGH: begin
+          t.words_written++;
+          t.state = READER_LOW;
+        end
+        default: begin
+          t.words_written++;
+          void'(t.queue.pop_front());
+          t.state = READER_IDLE;
+        end
+      endcase
+    endfunction
+
+    // The bench found no answer for a request that one timeline took and the other dropped.
+    function void read_dropped(read_expect r);
+      dropped_reads++;
+      for (int e = r.take_edge; e < total_dropped.size(); e++) total_dropped[e]++;
+    endfunction
+
+    function void status_taken();
+      taken_edges.push_back(edge_count);
+    endfunction
+
+    function void note_mac_edge();
+      mac_core.push_back(edge_count);
+    endfunction
+
+    // COUNTERS ANSWER
+    function int total(ref int totals[$], input int e);
+      if (e < 0) return 0;
+      if (e >= totals.size()) return totals[totals.size() - 1];
+      return totals[e];
+    endfunction
+
+    function void counts(int first, int capture, output longint lost, output longint refused,
+                         output longint dropped);
+      lost = total(total_lost, capture - 1) - total(total_lost, first - 1);
+      refused = total(total_refused, capture - 1) - total(total_refused, first - 1);
+      dropped = total(total_dropped, capture - 1) - total(total_dropped, first - 1);
+    endfunction
+
+    function logic [31:0] counters_value(int first, int capture);
+      longint lost, refused, dropped;
+      counts(first, capture, lost, refused, dropped);
+      return {16'(sat_unsigned(lost, 16)), 8'(sat_unsigned(refused, 8)), 8'(sat_unsigned(dropped, 8))};
+    endfunction
+
+    // Checks a counters answer against the events from a baseline up to the edge before its capture
+    // edge, which lies between its capture edges on the two timelines. A timeline that has not captured
+    // the read yet is replaced by the last edge before its header could have been written.
+    function string check_counters(read_expect r, logic [31:0] seen);
+      int low = r.capture >= 0 ? r.capture : r.take_edge + 1;
+      int high = mac_core[r.header_edge - 2] - 1;
+      int next[$];
+      if (r.capture_late >= 0 && r.capture_late < high) high = r.capture_late;
+      if (low == high) counters_exact++;
+      counters_checked++;
+      foreach (baseline[i])
+        for (int k = low; k <= high; k++)
+          if (k >= baseline[i] && counters_value(baseline[i], k) == seen) begin
+            bit known = 0;
+            foreach (next[j]) if (next[j] == k) known = 1;
+            if (!known) next.push_back(k);
+          end
+      if (next.size() == 0)
+        return $sformatf("counters answer %h, expected %h for the capture at edge %0d%s and events from edge %0d",
+                         seen, counters_value(baseline[0], low), low, high > low ? $sformatf(" to %0d", high) : "",
+                         baseline[0]);
+      if (low == high && baseline.size() == 1) begin
+        longint raw[3];
+        int top[3] = '{65535, 255, 255};
+        counts(baseline[0], r.capture, raw[0], raw[1], raw[2]);
+        for (int i = 0; i < 3; i++) begin
+          int at_edge;
+          case (i)
+            0: at_edge = total(total_lost, r.capture) - total(total_lost, r.capture - 1);
+            1: at_edge = total(total_refused, r.capture) - total(total_refused, r.capture - 1);
+            default: at_edge = total(total_dropped, r.capture) - total(total_dropped, r.capture - 1);
+          endcase
+          if (at_edge > 0) capture_events[i]++;
+          if (at_edge > 0 && raw[i] >= top[i]) capture_saturated[i]++;
+          if (raw[i] > top[i]) saturated_reads[i]++;
+          if (raw[i] < top[i] && raw[i] >= top[i] - 8) near_reads[i]++;
+        end
+      end
+      baseline = next;
+      return "";
+    endfunction
+
     // CHIPS
     function void take_chip(int lane, logic [63:0] w);
       int c, index, power, width, tag;
@@ -630,6 +874,7 @@
     // OUTPUT QUEUE
     function void count_lost();
       lost_words = (lost_words < 65535) ? lost_words + 1 : 65535;
+      if (queue_live) event_lost++;
     endfunction
 
     function void append(erase_t e);
@@ -683,22 +928,51 @@
     // One rising edge of clk_core. In reset the words are discarded and the output is idle.
     function void clock(bit in_reset, bit valid, logic [127:0] data);
       edge_count++;
-      if (in_reset) begin
-        out_valid = 0;
-        return;
-      end
-      output_step();
-      if (valid) begin
-        take_chip(0, data[63:0]);
-        take_chip(1, data[127:64]);
-        take_code(0, data[63:0]);
-        take_code(1, data[127:64]);
+      event_lost = 0;
+      event_refused = 0;
+      event_dropped = 0;
+      lane_bank_before = lane_bank;
+      lane_bank = '{-1, -1};
+      if (in_reset) out_valid = 0;
+      else begin
+        output_step();
+        if (valid) begin
+          take_chip(0, data[63:0]);
+          take_chip(1, data[127:64]);
+          take_code(0, data[63:0]);
+          take_code(1, data[127:64]);
+          note_banks(data);
+        end
       end
+
+      // counter events and the reader
+      while (refused_due.size() > 0 && refused_due[0] <= edge_count) begin
+        void'(refused_due.pop_front());
+        if (queue_live) event_refused++;
+      end
+      reader_step();
+      total_lost.push_back(total_lost[total_lost.size() - 1] + event_lost);
+      total_refused.push_back(total_refused[total_refused.size() - 1] + event_refused);
+      total_dropped.push_back(total_dropped[total_dropped.size() - 1] + event_dropped);
+
+      if (in_reset) return;
       while (reads.size() > 0 && !reads[0].open) void'(reads.pop_front());
       foreach (reads[i])
         if (reads[i].open) note_read_values(reads[i]);
     endfunction
 
+    // Every code of a channel 0 to 11 reads the bank of its frame parity and channel group, whether
+    // or not the channel takes it.
+    function void note_banks(logic [127:0] data);
+      for (int lane = 0; lane < 2; lane++) begin
+        logic [63:0] w = data[64 * lane +: 64];
+        int c = lane * 12 + w[62:59];
+        if (!w[63] || w[62:59] > 11) continue;
+        lane_bank[lane] = 2 * (frame_tag[c] % 2) + (w[62:59] >= 8);
+        if (w[58] && w[56]) frame_first_edge[c] = edge_count;
+      end
+    endfunction
+
 
   endclass
 
