--- a/tb/bnd_tb.sv
+++ b/tb/bnd_tb.sv
@@ -625,6 +625,13 @@
     return p;
   endfunction
 
+  // A packet for a channel above 23, which the block refuses and counts
+  function automatic logic [63:0] refused_packet();
+    logic [63:0] p = {rnd32(), rnd32()};
+    p[59:55] = 24 + rnd(0, 7);
+    return p;
+  endfunction
+
   bit junk_fields = 0;
 
   // Fills the bits that no field uses, which the block must ignore.
@@ -677,6 +684,8 @@
   int map_delay_low = 1 << 30, map_delay_high = -1;
   int map_delays_seen = 0;
   int map_delay_last = -1;
+  int counters_answers = 0;
+  logic [31:0] last_counters;                // data of the last counters answer
 
   function automatic int reads_unanswered();
     return outstanding.size() + mac_reads_queued;
@@ -685,8 +694,7 @@
   function automatic void accept_packet(logic [63:0] p);
     packets_accepted++;
     if (trace_packets)
-      $display("%0t accepted %h at edge %0d, refused %0d..%0d", $realtime, p, model.edge_count, model.refused_low,
-               model.refused_high);
+      $display("%0t accepted %h at edge %0d, refused %0d", $realtime, p, model.edge_count, model.refused_packets);
 
     if (history_packet.size() > 64) begin
       void'(history_packet.pop_front());
@@ -708,17 +716,25 @@
     history_edge.push_back(model.last_take_edge);
   endfunction
 
+  // Reads that found the read queue full get no answer.
+  function automatic void prune_dropped();
+    for (int i = outstanding.size() - 1; i >= 0; i--)
+      if (outstanding[i].dropped) outstanding.delete(i);
+  endfunction
+
   function automatic void take_status(logic [15:0] w);
+    model.status_taken();
     if (answer_word == 0) begin
+      prune_dropped();
       if (outstanding.size() == 0) begin
         fail($sformatf("status word %h with no read outstanding", w));
         return;
       end
-      while (outstanding.size() > 1 && outstanding[0].may_drop && outstanding[0].tag != w[11:4]) begin
-        void'(outstanding.pop_front());
-        model.dropped_reads = (model.dropped_reads < 255) ? model.dropped_reads + 1 : 255;
-      end
+      while (outstanding.size() > 1 && outstanding[0].may_drop && outstanding[0].drop_unknown &&
+             outstanding[0].tag != w[11:4])
+        model.read_dropped(outstanding.pop_front());
       outstanding[0].open = 0;
+      outstanding[0].header_edge = mac_edges;
       answer_seen[47:32] = w;
       if (outstanding[0].what == 0) check_map_answer_time(outstanding[0]);
     end else if (answer_word == 1) answer_seen[31:16] = w;
@@ -734,12 +750,14 @@
         2'd1: status_no_data++;
         default: status_bad++;
       endcase
-      if (r.what == 2 && model.refused_low != model.refused_high && answer_seen[15:8] >= model.refused_low &&
-          answer_seen[15:8] <= model.refused_high) begin
-        model.refused_low = answer_seen[15:8];
-        model.refused_high = answer_seen[15:8];
-      end
-      if (!r.accepts(answer_seen)) begin
+      if (r.what == 2) begin
+        string problem = model.check_counters(r, answer_seen[31:0]);
+        counters_answers++;
+        last_counters = answer_seen[31:0];
+        if (answer_seen[47:32] !== {2'd2, 2'd0, 8'(r.tag), 4'd0})
+          problem = $sformatf("header %h, expected %h", answer_seen[47:32], {2'd2, 2'd0, 8'(r.tag), 4'd0});
+        if (problem != "") fail($sformatf("counters read tag=%0d: %s", r.tag, problem));
+      end else if (!r.accepts(answer_seen)) begin
         string options = "";
         for (int i = 0; i < r.values.size() && i < 4; i++)
           options = {options, $sformatf(" %h/%h", r.values[i], r.masks[i])};
@@ -769,10 +787,9 @@
 
   // Declares the reads still open at quiescence as dropped.
   function automatic void settle_drops();
-    while (outstanding.size() > 0 && outstanding[0].may_drop && answer_word == 0) begin
-      void'(outstanding.pop_front());
-      model.dropped_reads = (model.dropped_reads < 255) ? model.dropped_reads + 1 : 255;
-    end
+    prune_dropped();
+    while (outstanding.size() > 0 && outstanding[0].may_drop && outstanding[0].drop_unknown && answer_word == 0)
+      model.read_dropped(outstanding.pop_front());
   endfunction
 
   // MAC SIDE MONITOR
@@ -784,6 +801,8 @@
 
   always @(posedge clk_mac) begin
     mac_edges++;
+    model.note_mac_edge();
+    prune_dropped();
     if (!judge) ;
     else if (!rst_core_n || !rst_mac_n) begin
       if (mac_ready !== 1'b0) fail("mac_ready high while a reset is active");
@@ -867,6 +886,9 @@
     // The core reset leaves the design two edges after rst_core_n rises (its synchronizer).
     if (!rst_core_n) core_edges_released = 0;
     else if (core_edges_released < 3) core_edges_released++;
+    if (!rst_mac_n) mac_edges_released = 0;
+    else if (mac_edges_released < 3) mac_edges_released++;
+    model.queue_live = core_edges_released >= 3 && mac_edges_released >= 3;
     model.clock(core_edges_released < 3, demod_valid, demod_data);
     if (model.race_seen) begin
       fail($sformatf("bench stimulus race: %s", model.race_text));
@@ -935,6 +957,7 @@
   // RESETS
   logic [127:0] forced_words[$];       // lane words driven ahead of the stream plans
   int core_edges_released = 0;         // clk_core edges since rst_core_n rose, up to 3
+  int mac_edges_released = 0;          // clk_core edges since rst_mac_n rose, up to 3
   bit force_release_words = 0;         // the next exact core reset ends with frame_starts_at_release
 
   // A first code that starts a frame, on lane 0 channel 10, at each of the first three edges after
@@ -967,10 +990,7 @@
     for (int i = 0; i < history_packet.size(); i++)
       if (history_edge[i] >= model.edge_count && rst_core_n) begin
         logic [63:0] p = history_packet[i];
-        if (p[59:55] > 23) begin
-          if (model.refused_low > 0 && model.refused_low < 255) model.refused_low--;
-        end else if (p[63:62] != 0)
-          fail($sformatf("bench: packet %h in flight at a MAC reset", p));
+        if (p[59:55] <= 23 && p[63:62] != 0) fail($sformatf("bench: packet %h in flight at a MAC reset", p));
       end
   endtask
 
@@ -1207,6 +1227,12 @@
     $display("codes taken %0d, chips taken %0d, packets accepted %0d, %0d cycles held by mac_ready",
              model.codes_taken, model.chips_taken, packets_accepted, ready_waits);
     $display("answers good/no data/bad %0d/%0d/%0d", status_good, status_no_data, status_bad);
+    $display("counters answers %0d, %0d at a known capture edge, %0d behind a map read that waited",
+             model.counters_checked, model.counters_exact, model.counters_behind_wait);
+    $display("capture edges with an event: %0d lost, %0d refused, %0d dropped; saturated reads %0d/%0d/%0d",
+             model.capture_events[0], model.capture_events[1], model.capture_events[2], model.saturated_reads[0],
+             model.saturated_reads[1], model.saturated_reads[2]);
+    if (counters_answers != model.counters_checked) fail("a counters answer went unchecked");
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish;
@@ -1455,6 +1481,7 @@
 
   bit answer_open_at_reset = 0;   // the answer in flight when the last sweep reset fell
   int answer_words_at_reset = 0;
+  int reset_edge = 0;             // last clk_core edge before the last sweep reset
 
   // Holds the chosen resets low for exactly the minimum length, starting a fraction of a nanosecond from now
   // and moved later only as far as needed to release each in step with its own clock.
@@ -1465,6 +1492,7 @@
     #(delay);
     answer_open_at_reset = outstanding.size() > 0;
     answer_words_at_reset = answer_word;
+    reset_edge = model.edge_count;
     if (core) core_reset_assert();
     if (mac) mac_reset_assert();
     #(256.0);
@@ -1503,7 +1531,6 @@
     read_one(2, 0, 0, 0);
     read_one(1, rnd(0, 23), 0, 3);
     wait_answers();
-    if (model.refused_low != model.refused_high) fail("refused count still uncertain after a counters read");
   endtask
 
   // One refused packet (channel above 23), so its effect is one count in the refused counter. Offset -1 puts
@@ -1513,29 +1540,57 @@
   // the write pointer, 3 after the core's read edge, which applies the packet, and 4 and 5 after it.
   task automatic sweep_packet(bit core, bit mac, int offset);
     int accepted = packets_accepted;
-    int high;
+    int take = -1;
     bit taken;
-    logic [63:0] p = {rnd32(), rnd32()};
-    p[59:55] = 24 + rnd(0, 7);
-    send(p);
+    send(refused_packet());
     if (offset < 0) @(negedge clk_mac);
     else begin
       wait (packets_accepted > accepted);
+      take = model.packet_last_take;
       repeat (offset) @(posedge clk_core);
     end
     minimum_reset(core, mac);
     taken = packets_accepted > accepted;
     if (!taken) swept_later++;
-    high = model.refused_high;
-    sweep_settle();
-    if (mac && !core && taken) begin
-      if (model.refused_low == high) swept_applied++;
+    else if (mac && !core) begin
+      if (take <= reset_edge) swept_applied++;
       else swept_lost++;
     end
+    sweep_settle();
     if (trace_packets)
       $display("sweep packet offset %0d core %b mac %b: %s", offset, core, mac,
                !taken ? "taken after the release" : core ? "cleared by the core reset" :
-               model.refused_low == high ? "counted" : "not counted");
+               take <= reset_edge ? "taken before the reset" : "cleared with the queue");
+  endtask
+
+  int capture_before = 0, capture_cut = 0, capture_done = 0;
+
+  // A counters read with refused packets ahead of it and behind it, and a reset in the cycle after the
+  // clk_core edge at the given distance from its capture edge. Either reset clears the counters, so the
+  // next counters answer is 0 whether or not the read was captured or answered.
+  task automatic sweep_capture(bit core, bit mac, int offset);
+    int accepted;
+    int capture;
+    repeat (3) send(refused_packet());
+    accepted = packets_accepted + mac_queue.size();
+    read_tag = (read_tag + 1) % 256;
+    send(read_packet(2, 0, 0, 0, read_tag));
+    repeat (3) send(refused_packet());
+    wait (packets_accepted > accepted);
+    capture = outstanding[outstanding.size() - 1].take_edge + 1;
+    while (model.edge_count < capture + offset) begin
+      @(posedge clk_core);
+      #0.05;
+    end
+    minimum_reset(core, mac);
+    mac_queue.delete();
+    mac_reads_queued = 0;
+    if (offset < 0) capture_before++;
+    else if (answer_open_at_reset) capture_cut++;
+    else capture_done++;
+    sweep_settle();
+    if (last_counters !== 32'd0)
+      fail($sformatf("counters %h after a reset %0d edges from a capture edge", last_counters, offset));
   endtask
 
   // One read request, and the reset after the given number of edges of either clock from its write edge. The
@@ -1631,8 +1686,17 @@
           sweep_answer(core, mac, 1, offset, what ? 1 + offset % 2 : 0);
         end
     end
-    $display("swept packets: %0d applied and %0d lost at a MAC reset, %0d taken after the release", swept_applied,
-             swept_lost, swept_later);
+    // a MAC reset, a core reset and both around the capture edge of a counters read
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = -3; offset <= 12; offset++) begin
+        wait_core(rnd(0, 3));
+        sweep_capture(kind > 0, kind != 1, offset);
+      end
+    $display("swept counters reads: %0d reset before the capture, %0d after it with the answer open, %0d answered",
+             capture_before, capture_cut, capture_done);
+    if (capture_before == 0 || capture_cut == 0 || capture_done == 0) fail("the sweep missed a step of a counters read");
+    $display("swept packets: %0d taken by the core and %0d cleared at a MAC reset, %0d taken after the release",
+             swept_applied, swept_lost, swept_later);
     $display("swept answers: %0d complete before the reset, %0d cut after their first word, %0d lost before it",
              swept_complete, swept_cut, swept_unseen);
     $display("releases watched at the MAC ports: %0d of the core reset alone, %0d of the MAC reset alone",
@@ -1686,7 +1750,6 @@
       wait_mac(2);
       read_one(2, 0, 0, 0);
       wait_answers();
-      if (model.refused_high != model.refused_low) fail("refused count still uncertain after a read");
       for (int n = 0; n < 3; n++) begin
         logic [63:0] p = {rnd32(), rnd32()};
         p[59:55] = 24 + rnd(0, 7);
@@ -1804,6 +1867,8 @@
         map_wait_core = busy[s];
         wait_core(phase);
         read_one(0, target[lane], rnd(0, 63), 0);
+        read_one(2, 0, 0, 0);
+        repeat (4) send(refused_packet());
         wait_answers();
         if (map_delay_last > slowest) slowest = map_delay_last;
         forced_words.delete();
@@ -1814,6 +1879,7 @@
     end
     map_answer_timed = 0;
     map_wait_core = 0;
+    if (model.counters_behind_wait == 0) fail("no counters read behind a map read that waited for its bank");
   endtask
 
   // SETTINGS
@@ -1978,9 +2044,14 @@
     agent_descriptors = 1;
     agent_read_chance = 0;
     lanes_start(150);
+    // counters reads back to back, and refused packets between them
     while (!all_done()) begin
-      wait_core(300);
-      read_one(2, rnd(0, 23), 0, 0);
+      @(posedge clk_mac);
+      if (mac_queue.size() < 2 && reads_unanswered() < 4) begin
+        read_tag = (read_tag + 1) % 256;
+        send(read_packet(2, rnd(0, 23), 0, 0, read_tag));
+      end
+      if (mac_queue.size() < 2 && chance(40)) send(refused_packet());
     end
     wait_core(60);
     read_one(2, 0, 0, 0);
@@ -1988,6 +2059,9 @@
     if (model.lost_words == 0 || model.overflow_out == 0 || model.merges == 0)
       fail($sformatf("overload reached lost %0d, overflow words %0d, merges %0d", model.lost_words,
                      model.overflow_out, model.merges));
+    if (model.capture_events[0] == 0 || model.capture_events[1] == 0)
+      fail($sformatf("capture edges with a lost word %0d, with a refused packet %0d", model.capture_events[0],
+                     model.capture_events[1]));
     finish_test();
   endtask
 
@@ -2032,7 +2106,7 @@
     wait_lanes_done();
     read_one(2, 0, 0, 0);
     wait_answers();
-    if (refused_sent == 0 || model.refused_low == 0) fail("no descriptor was refused");
+    if (refused_sent == 0 || model.refused_packets == 0) fail("no descriptor was refused");
     finish_test();
   endtask
 
@@ -2279,6 +2353,7 @@
     send(read_packet(0, 31, 3, 0, read_tag));
     read_one(2, 1, 0, 0);
     wait_answers();
+    counters_limits();
     stat_ready_mode = 1;
     agent_read_chance = 30;
     wait_lanes_done();
@@ -2289,6 +2364,76 @@
     finish_test();
   endtask
 
+  // COUNTERS
+  // Two interval-settings packets for idle channels hold the packet queue, so the counters read and the
+  // refused packet behind them leave it on consecutive edges and the packet is refused at the capture edge.
+  task automatic refused_at_capture(int refused_ahead);
+    repeat (refused_ahead) send(refused_packet());
+    send(interval_packet(1, rnd(0, 7), rnd(0, 4095), rnd(0, 255), rnd(0, 7), rnd(0, 4095), rnd(0, 255), rnd(0, 255)));
+    send(interval_packet(2, rnd(0, 7), rnd(0, 4095), rnd(0, 255), rnd(0, 7), rnd(0, 4095), rnd(0, 255), rnd(0, 255)));
+    read_tag = (read_tag + 1) % 256;
+    send(read_packet(2, 0, 0, 0, read_tag));
+    send(refused_packet());
+    wait_answers();
+    read_one(2, 0, 0, 0);
+    wait_answers();
+  endtask
+
+  // Holds the reader at its sixth answer with stat_ready low, so that three reads wait behind it and
+  // every further read is dropped.
+  task automatic dropped_reads(int count);
+    stat_ready_mode = 2;
+    drops_allowed = 1;
+    for (int n = 0; n < 9 + count; n++) begin
+      read_tag = (read_tag + 1) % 256;
+      send(read_packet(1, rnd(0, 23), 0, rnd(0, 3), read_tag));
+    end
+    wait_mac_idle();
+    wait_core(40);
+    stat_ready_mode = 0;
+    wait_answers();
+    drops_allowed = 0;
+    read_one(2, 0, 0, 0);
+    wait_answers();
+  endtask
+
+  task automatic counters_limits();
+    int refused_seen, saturated_seen;
+
+    // back to back, with refused packets between them
+    for (int n = 0; n < 3; n++) begin
+      read_tag = (read_tag + 1) % 256;
+      send(read_packet(2, 0, 0, 0, read_tag));
+      send(refused_packet());
+    end
+    wait_answers();
+
+    // refused packets at a capture edge, below and at saturation
+    refused_seen = model.capture_events[1];
+    refused_at_capture(2);
+    saturated_seen = model.capture_saturated[1];
+    refused_at_capture(260);
+    if (model.capture_events[1] < refused_seen + 2 || model.capture_saturated[1] == saturated_seen)
+      fail("no refused packet at a capture edge");
+
+    // a few below saturation, then past it
+    repeat (251) send(refused_packet());
+    wait_mac_idle();
+    read_one(2, 0, 0, 0);
+    wait_answers();
+    repeat (300) send(refused_packet());
+    wait_mac_idle();
+    read_one(2, 0, 0, 0);
+    wait_answers();
+    dropped_reads(250);
+    dropped_reads(300);
+    $display("counters near saturation %0d/%0d, saturated %0d/%0d (refused/dropped)", model.near_reads[1],
+             model.near_reads[2], model.saturated_reads[1], model.saturated_reads[2]);
+    if (model.near_reads[1] == 0 || model.near_reads[2] == 0 || model.saturated_reads[1] == 0 ||
+        model.saturated_reads[2] == 0)
+      fail("a counter was not read near and past saturation");
+  endtask
+
   // RANDOM
   task automatic test_random();
     clear_plans();
