--- a/tb/bnd_tb.sv
+++ b/tb/bnd_tb.sv
@@ -675,7 +675,8 @@
     return p;
   endfunction
 
-  // A packet for a channel above 23, which the block refuses and counts
+  // A packet for a channel above 23, which the block refuses and counts. From release 1.6 a read request
+  // among them is also answered, as a bad request.
   function automatic logic [63:0] refused_packet();
     logic [63:0] p = {rnd32(), rnd32()};
     p[59:55] = 24 + rnd(0, 7);
@@ -736,6 +737,10 @@
   int map_delay_last = -1;
   int counters_answers = 0;
   logic [31:0] last_counters;                // data of the last counters answer
+  bit unknown_answer_timed = 0;              // reads for a channel above 23 accepted now are uncontended
+  int unknown_delay_low = 1 << 30, unknown_delay_high = -1;
+  int unknown_delays_seen = 0;
+  int unknown_answered = 0;
 
   function automatic int reads_unanswered();
     return outstanding.size() + mac_reads_queued;
@@ -754,13 +759,13 @@
       read_expect r;
       mac_reads_queued--;
       r = model.read_accepted(p, mac_edges);
-      if (r == null) model.apply_packet(p);
-      else begin
-        r.may_drop = drops_allowed;
-        if (r.what == 0 && map_answer_timed)
-          r.header_latest = mac_edges + model.map_answer_latest(map_wait_core);
-        outstanding.push_back(r);
-      end
+      // Refused traffic does not keep its reads for channels above 23 within the 4 unanswered reads that
+      // the MAC may have, so they may find the read queue full.
+      r.may_drop = drops_allowed || r.channel > 23;
+      if (r.what == 0 && map_answer_timed)
+        r.header_latest = mac_edges + model.map_answer_latest(map_wait_core);
+      if (r.channel > 23 && unknown_answer_timed) r.header_latest = mac_edges + model.bad_answer_last;
+      outstanding.push_back(r);
     end else model.apply_packet(p);
     history_packet.push_back(p);
     history_edge.push_back(model.last_take_edge);
@@ -781,12 +786,14 @@
         return;
       end
       while (outstanding.size() > 1 && outstanding[0].may_drop && outstanding[0].drop_unknown &&
-             outstanding[0].tag != w[11:4])
+             {2'(outstanding[0].what), 8'(outstanding[0].tag)} != {w[15:14], w[11:4]})
         model.read_dropped(outstanding.pop_front());
       outstanding[0].open = 0;
       outstanding[0].header_edge = mac_edges;
       answer_seen[47:32] = w;
       if (outstanding[0].what == 0) check_map_answer_time(outstanding[0]);
+      else if (outstanding[0].channel > 23 && outstanding[0].header_latest >= 0)
+        check_unknown_answer_time(outstanding[0]);
     end else if (answer_word == 1) answer_seen[31:16] = w;
     else answer_seen[15:0] = w;
     answer_word++;
@@ -795,6 +802,7 @@
       read_expect r = outstanding.pop_front();
       answer_word = 0;
       answers_checked++;
+      if (r.channel > 23) unknown_answered++;
       case (answer_seen[45:44])
         2'd0: status_good++;
         2'd1: status_no_data++;
@@ -835,6 +843,17 @@
     end
   endfunction
 
+  // An uncontended answer to a read for a channel above 23 comes at a bad-request answer's time.
+  function automatic void check_unknown_answer_time(read_expect r);
+    int delay = mac_edges - r.accepted_edge;
+    if (delay < model.bad_answer_first || mac_edges > r.header_latest)
+      fail($sformatf("read channel=%0d tag=%0d answered at clk_mac edge %0d after the request, expected %0d to %0d",
+                     r.channel, r.tag, delay, model.bad_answer_first, model.bad_answer_last));
+    if (delay < unknown_delay_low) unknown_delay_low = delay;
+    if (delay > unknown_delay_high) unknown_delay_high = delay;
+    unknown_delays_seen++;
+  endfunction
+
   // Declares the reads still open at quiescence as dropped.
   function automatic void settle_drops();
     prune_dropped();
@@ -1300,6 +1319,7 @@
     $display("codes taken %0d, chips taken %0d, packets accepted %0d, %0d cycles held by mac_ready",
              model.codes_taken, model.chips_taken, packets_accepted, ready_waits);
     $display("answers good/no data/bad %0d/%0d/%0d", status_good, status_no_data, status_bad);
+    $display("reads for unknown channels: %0d answered, %0d dropped", unknown_answered, model.unknown_dropped);
     $display("counters answers %0d, %0d at a known capture edge, %0d behind a map read that waited",
              model.counters_checked, model.counters_exact, model.counters_behind_wait);
     $display("capture edges with an event: %0d lost, %0d refused, %0d dropped; saturated reads %0d/%0d/%0d",
@@ -1554,6 +1574,7 @@
 
   bit answer_open_at_reset = 0;   // the answer in flight when the last sweep reset fell
   int answer_words_at_reset = 0;
+  read_expect first_open_at_reset;  // the read of that answer
   int reset_edge = 0;             // last clk_core edge before the last sweep reset
 
   // Holds the chosen resets low for exactly the minimum length, starting a fraction of a nanosecond from now
@@ -1567,6 +1588,7 @@
     #(delay);
     answer_open_at_reset = outstanding.size() > 0;
     answer_words_at_reset = answer_word;
+    first_open_at_reset = answer_open_at_reset ? outstanding[0] : null;
     reset_edge = model.edge_count;
     if (core) core_reset_assert();
     if (mac) mac_reset_assert();
@@ -1614,11 +1636,12 @@
     wait_answers();
   endtask
 
-  // One refused packet (channel above 23), so its effect is one count in the refused counter. Offset -1 puts
-  // the reset after the clk_mac falling edge that drives the packet, so mac_ready is low at the write edge and
-  // the packet must be taken once after the release. Offset 0 puts it after the write edge (the entry and the
-  // write pointer hold it), offsets 1 and 2 after the clk_core edges at which the two synchronizer stages take
-  // the write pointer, 3 after the core's read edge, which applies the packet, and 4 and 5 after it.
+  // One refused packet (channel above 23), so its effect is one count in the refused counter, and from
+  // release 1.6 an answer if it is a read request. Offset -1 puts the reset after the clk_mac falling edge
+  // that drives the packet, so mac_ready is low at the write edge and the packet must be taken once after
+  // the release. Offset 0 puts it after the write edge (the entry and the write pointer hold it), offsets 1
+  // and 2 after the clk_core edges at which the two synchronizer stages take the write pointer, 3 after the
+  // core's read edge, which applies the packet, and 4 and 5 after it.
   task automatic sweep_packet(bit core, bit mac, int offset);
     int accepted = packets_accepted;
     int take = -1;
@@ -1652,13 +1675,17 @@
   task automatic sweep_capture(bit core, bit mac, int offset);
     int accepted;
     int capture;
+    read_expect counters_read;
     repeat (3) send(refused_packet());
+    // a read request among them is answered first (release 1.6)
+    if (reads_unanswered() > 0) wait_answers();
     accepted = packets_accepted + mac_queue.size();
     read_tag = (read_tag + 1) % 256;
     send(read_packet(2, 0, 0, 0, read_tag));
     repeat (3) send(refused_packet());
     wait (packets_accepted > accepted);
-    capture = outstanding[outstanding.size() - 1].take_edge + 1;
+    counters_read = outstanding[outstanding.size() - 1];
+    capture = counters_read.take_edge + 1;
     while (model.edge_count < capture + offset) begin
       @(posedge clk_core);
       #0.05;
@@ -1666,8 +1693,9 @@
     minimum_reset(core, mac);
     mac_queue.delete();
     mac_reads_queued = 0;
+    // from release 1.6 a read behind it may still be open after the counters answer
     if (offset < 0) capture_before++;
-    else if (answer_open_at_reset) capture_cut++;
+    else if (first_open_at_reset == counters_read) capture_cut++;
     else capture_done++;
     sweep_settle();
     if (last_counters !== 32'd0)
@@ -1680,10 +1708,10 @@
   // answer timing), counters and settings a few edges earlier. The answer's write pointer then passes two
   // synchronizer stages at clk_mac edges and the MAC reads one word at each edge after them, which clk_mac
   // offsets 2 to 7 hit for counters and settings and 4 to 10 for a map word, with clk_core at 6.666 to 8.695 ns.
-  task automatic sweep_answer(bit core, bit mac, bit mac_edges_count, int offset, int what);
+  task automatic sweep_answer(bit core, bit mac, bit mac_edges_count, int offset, int what, int channel = -1);
     int accepted = packets_accepted;
     read_tag = (read_tag + 1) % 256;
-    send(read_packet(what, rnd(0, 23), rnd(0, 63), rnd(0, 3), read_tag));
+    send(read_packet(what, channel >= 0 ? channel : rnd(0, 23), rnd(0, 63), rnd(0, 3), read_tag));
     wait (packets_accepted > accepted);
     if (mac_edges_count) repeat (offset) @(posedge clk_mac);
     else repeat (offset) @(posedge clk_core);
@@ -1791,9 +1819,32 @@
     if (swept_later != 3) fail($sformatf("%0d packets held off by mac_ready, expected 3", swept_later));
     if (swept_applied == 0 || swept_lost == 0 || swept_complete == 0 || swept_cut == 0 || swept_unseen == 0)
       fail("the sweep missed a stage of the transfer");
+    unknown_channel_resets();
     finish_test();
   endtask
 
+  // A read for a channel above 23 of every what, and a MAC reset, a core reset or both at each clk_mac edge
+  // of its answer: before the header is taken, between its words and after the last.
+  task automatic unknown_channel_resets();
+    int complete[3] = '{0, 0, 0};
+    int cut[3] = '{0, 0, 0};
+    int unseen[3] = '{0, 0, 0};
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = 1; offset <= 8; offset++) begin
+        wait_core(rnd(0, 3));
+        sweep_answer(kind > 0, kind != 1, 1, offset, offset % 4, 24 + rnd(0, 7));
+        if (!answer_open_at_reset) complete[kind]++;
+        else if (answer_words_at_reset > 0) cut[kind]++;
+        else unseen[kind]++;
+      end
+    $display("swept answers for unknown channels (MAC, core, both reset): %0d/%0d/%0d complete, %0d/%0d/%0d cut,",
+             complete[0], complete[1], complete[2], cut[0], cut[1], cut[2]);
+    $display("  %0d/%0d/%0d lost before the header", unseen[0], unseen[1], unseen[2]);
+    for (int kind = 0; kind < 3; kind++)
+      if (complete[kind] == 0 || cut[kind] == 0 || unseen[kind] == 0)
+        fail("the sweep of unknown channels missed a stage of the answer");
+  endtask
+
   // CROSSING
   task automatic test_crossing();
     clear_plans();
@@ -1963,6 +2014,26 @@
       $display("map answer header at clk_mac edge %0d at the latest with the bank held %0d cycles in %0d", slowest,
                busy[s], busy[s] + idle[s]);
     end
+    // a read for a channel above 23 of every what right behind a map read that waits
+    for (int n = 0; n < 8; n++) begin
+      int lane = n % 2;
+      if (target[lane] < 0) continue;
+      forced_words.delete();
+      for (int i = 0; i < 800; i++) begin
+        logic [63:0] w = (i % 10 < 6) ? spent_code(blocker[lane]) : 64'd0;
+        forced_words.push_back(lane ? {w, 64'd0} : {64'd0, w});
+      end
+      map_wait_core = 6;
+      wait_core(n);
+      read_one(0, target[lane], rnd(0, 63), 0);
+      read_one(n / 2, 24 + rnd(0, 7), rnd(0, 63), rnd(0, 3));
+      wait_answers();
+      forced_words.delete();
+      wait_core(20);
+    end
+    $display("reads for unknown channels behind a map read that waited: %0d", model.unknown_behind_wait);
+    if (model.unknown_behind_wait == 0)
+      fail("no read for a channel above 23 behind a map read that waited for its bank");
     map_answer_timed = 0;
     map_wait_core = 0;
     if (model.counters_behind_wait == 0) fail("no counters read behind a map read that waited for its bank");
@@ -2889,6 +2960,7 @@
     send(read_packet(0, 31, 3, 0, read_tag));
     read_one(2, 1, 0, 0);
     wait_answers();
+    unknown_channel_reads();
     counters_limits();
     stat_ready_mode = 1;
     agent_read_chance = 30;
@@ -2900,6 +2972,68 @@
     finish_test();
   endtask
 
+  // UNKNOWN CHANNELS
+  // From release 1.6 a read request for a channel 24 to 31 is refused, and answered as a bad request of what 3.
+  task automatic unknown_channel_reads();
+    int dropped_before;
+    // every what on every channel, one at a time
+    unknown_answer_timed = 1;
+    for (int c = 24; c < 32; c++)
+      for (int what = 0; what < 4; what++) begin
+        wait_core(rnd(0, 7));
+        read_one(what, c, rnd(0, 63), rnd(0, 3));
+        wait_answers();
+      end
+    unknown_answer_timed = 0;
+    $display("answers for unknown channels at clk_mac edges %0d to %0d after the request, uncontended",
+             unknown_delay_low, unknown_delay_high);
+    if (unknown_delays_seen < 32)
+      fail($sformatf("only %0d uncontended answers for unknown channels timed", unknown_delays_seen));
+
+    // back to back with good reads of every kind
+    for (int n = 0; n < 12; n++) begin
+      read_one(n % 4, 24 + rnd(0, 7), rnd(0, 63), rnd(0, 3));
+      read_one(n % 3, rnd(0, 23), rnd(0, 63), rnd(0, 3));
+    end
+    wait_answers();
+
+    // counters reads for unknown channels are refused and clear nothing
+    read_one(2, 0, 0, 0);
+    wait_answers();
+    for (int n = 0; n < 3; n++) read_one(2, 24 + rnd(0, 7), 0, 0);
+    wait_answers();
+    read_one(2, 0, 0, 0);
+    wait_answers();
+    if (last_counters[15:8] < 3)
+      fail($sformatf("%0d refused after three counters reads for unknown channels", last_counters[15:8]));
+
+    // With stat_ready low, five answers fill the status queue, the sixth waits for room and three reads
+    // wait behind it. Reads spaced wider than an answer fill the read queue in that order, so the reads
+    // for unknown channels that follow find it full: they are refused and dropped.
+    dropped_before = model.unknown_dropped;
+    stat_ready_mode = 2;
+    drops_allowed = 1;
+    for (int n = 0; n < 9; n++) begin
+      read_tag = (read_tag + 1) % 256;
+      send(read_packet(1, rnd(0, 23), 0, rnd(0, 3), read_tag));
+      wait_mac(4);
+    end
+    for (int what = 0; what < 4; what++) begin
+      read_tag = (read_tag + 1) % 256;
+      send(read_packet(what, 24 + rnd(0, 7), rnd(0, 63), rnd(0, 3), read_tag));
+    end
+    wait_mac_idle();
+    wait_core(40);
+    stat_ready_mode = 0;
+    wait_answers();
+    drops_allowed = 0;
+    read_one(2, 0, 0, 0);
+    wait_answers();
+    if (last_counters[15:8] < 4 || last_counters[7:0] != 4 || model.unknown_dropped != dropped_before + 4)
+      fail($sformatf("%0d refused and %0d dropped after four reads for unknown channels into a full queue",
+                     last_counters[15:8], last_counters[7:0]));
+  endtask
+
   // COUNTERS
   // Interval-settings packets for idle channels hold the packet queue, five clk_core edges each, so the counters
   // read and the refused packet behind them leave it on consecutive edges and the packet is refused at the
@@ -2910,6 +3044,9 @@
     int holders = 2;
     while ((holders + 1) * mac_period > (5 * holders - 4) * core_period) holders++;
     repeat (refused_ahead) send(refused_packet());
+    // From release 1.6 a read request among them is answered, and it is let out of the read queue first, so
+    // that the counters read is captured at the edge after the core takes it.
+    if (reads_unanswered() > 0) wait_answers();
     for (int n = 0; n < holders; n++)
       send(interval_packet(idle_channels[n], rnd(0, 7), rnd(0, 4095), rnd(0, 255), rnd(0, 7), rnd(0, 4095),
                            rnd(0, 255), rnd(0, 255)));
