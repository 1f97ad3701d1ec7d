package bnd_model_pkg;

  localparam int CHANNELS = 24;
  localparam int QUEUE_DEPTH = 8;

  // Read queue timing in clk_core edges, with nominal synchronizers
  localparam int PACKET_TAKE = 3;       // from the clk_mac edge that accepts a packet to the edge that takes it
  localparam int INTERVAL_SPACING = 5;  // between two interval-settings packets taken from the queue
  localparam int STATUS_SEEN = 3;       // from the clk_mac edge that takes a status word to the edge that sees it gone
  localparam int STATUS_DEPTH = 16;

  // Reader states of the answer sequence
  localparam int READER_IDLE = 0;
  localparam int READER_ISSUE = 1;
  localparam int READER_WAIT = 2;
  localparam int READER_HEADER = 3;
  localparam int READER_HIGH = 4;
  localparam int READER_LOW = 5;

  // MODULATIONS
  function automatic int mod_bits(int m);
    case (m)
      1: return 3;
      2: return 4;
      3: return 5;
      4: return 6;
      5: return 7;
      default: return 2;
    endcase
  endfunction

  function automatic int mod_weight(int m);
    case (m)
      3: return 14;
      4: return 12;
      5: return 10;
      default: return 16;
    endcase
  endfunction

  // log2 of twice the step
  function automatic int mod_shift(int m);
    case (m)
      1, 2: return 10;
      3, 4: return 9;
      5: return 8;
      default: return 11;
    endcase
  endfunction

  function automatic int mod_levels(int m, bit q_axis);
    case (m)
      1: return q_axis ? 2 : 4;
      2: return 4;
      3: return 6;
      4: return 8;
      5: return 12;
      default: return 2;
    endcase
  endfunction

  function automatic int slice_error(int x, int m, bit q_axis);
    int shift = mod_shift(m);
    int step = 1 << (shift - 1);
    int levels = mod_levels(m, q_axis);
    int k = x >>> shift;
    if (k < -levels / 2) k = -levels / 2;
    if (k > levels / 2 - 1) k = levels / 2 - 1;
    return x - (2 * k + 1) * step;
  endfunction

  function automatic longint sat_unsigned(longint x, int bits);
    longint top = (longint'(1) << bits) - 1;
    if (x > top) return top;
    if (x < 0) return 0;
    return x;
  endfunction

  function automatic int sat_margin(int x);
    if (x > 8191) return 8191;
    if (x < -8192) return -8192;
    return x;
  endfunction

  function automatic int sign12(logic [11:0] x);
    return int'(signed'(x));
  endfunction

  function automatic int sign10(logic [9:0] x);
    return int'(signed'(x));
  endfunction

  // ERASURE WORDS
  typedef struct {
    logic [47:0] word;
    int last_edge;  // edge that sampled the last code
    int latency;    // 9 or 10
    int entry;      // entry of the output queue's ring that holds it
    int frame;      // frame tag of the channel's frame that gave an RS word
  } erase_t;

  // READ EXPECTATIONS
  class read_expect;
    logic [63:0] packet;
    int what, channel, minislot, selector, tag;
    logic [47:0] values[$];
    logic [47:0] masks[$];
    bit open = 1;
    bit may_drop = 0;
    int accepted_edge = -1;  // clk_mac edge that took the request
    int header_latest = -1;  // latest clk_mac edge for the header, -1 for no bound
    int take_edge = -1;      // clk_core edge at which the core takes the request
    int capture = -1;        // capture edge of a counters read on the early timeline, -1 before it
    int capture_late = -1;   // the same on the late timeline
    int header_edge = -1;    // clk_mac edge at which the header was taken
    bit waited = 0;          // map read that found its bank busy
    bit dropped = 0;         // found the read queue full
    bit drop_unknown = 0;    // found it full on one timeline only

    function void add(logic [47:0] value, logic [47:0] mask);
      foreach (values[i])
        if (values[i] == value && masks[i] == mask) return;
      if (values.size() < 256) begin
        values.push_back(value);
        masks.push_back(mask);
      end
    endfunction

    function bit accepts(logic [47:0] seen);
      foreach (values[i])
        if (((seen ^ values[i]) & masks[i]) == 0) return 1;
      return 0;
    endfunction
  endclass

  // One timeline of the read queue and the answer sequence. The early timeline issues a map read that
  // meets a frame start of its channel at once, and the late one waits until every write of the old
  // frame has left the lane, so the two bound every edge that follows.
  class reader_timeline;
    bit late;
    int state = READER_IDLE;
    int wait_until;
    int words_written;
    int queued;                         // reads in the queue before this edge
    bit last_waited;
    read_expect queue[$];

    function new(bit late_timeline);
      late = late_timeline;
    endfunction

    function void clear();
      state = READER_IDLE;
      words_written = 0;
      last_waited = 0;
      queue.delete();
    endfunction
  endclass

  class bnd_model;

    // CLOCKS
    // Periods are counted in whole picoseconds, so that a ratio that falls on an integer rounds exactly.
    int core_ps, mac_ps;
    int guard_cycles;       // packet acceptance to pending, with margin
    int map_answer_first;   // map-read header at stat_valid, in clk_mac edges after the edge that takes the
    int map_answer_last;    // request, with no contention and nominal synchronizers
    int bad_answer_first;   // the same for a bad-request answer, whose header is written at the fifth clk_core
    int bad_answer_last;    // edge after the edge that takes the request

    // A packet is pending at most 12 clk_core cycles plus 4 clk_mac cycles after its acceptance, and the guard
    // adds 4 clk_core cycles. The map-read header is written at the tenth clk_core edge after the request's
    // edge 0, and the first of those edges lies up to one core period after it. The header is taken at the
    // third clk_mac edge after the write.
    function void set_clocks(real core_period, real mac_period);
      core_ps = int'($floor(core_period * 1000.0 + 0.5));
      mac_ps = int'($floor(mac_period * 1000.0 + 0.5));
      guard_cycles = 12 + (4 * mac_ps + core_ps - 1) / core_ps + 4;
      map_answer_first = 3 + 9 * core_ps / mac_ps;
      map_answer_last = 3 + 10 * core_ps / mac_ps;
      bad_answer_first = 3 + 4 * core_ps / mac_ps;
      bad_answer_last = 3 + 5 * core_ps / mac_ps;
    endfunction

    // Latest clk_mac edge of a map-read header after a wait of the given clk_core cycles for the bank.
    function int map_answer_latest(int wait_cycles);
      return map_answer_last + (wait_cycles * core_ps + mac_ps - 1) / mac_ps;
    endfunction

    int edge_count;
    bit edge_due;  // a clk_core edge at the instant of the clk_mac edge being handled, not yet taken
    bit race_seen;
    string race_text;

    // CHIP SIDE
    int chip_next[CHANNELS];
    int window_sum[CHANNELS];
    bit interval_env[CHANNELS];
    bit result_valid[CHANNELS][2];  // entry 0 is the newest
    bit result_value[CHANNELS][2];
    int result_tag[CHANNELS][2];

    // CODE SIDE
    int code_next[CHANNELS];
    int interval_index[CHANNELS];
    int frame_tag[CHANNELS];
    int margin_unused[CHANNELS];
    int margin_active[CHANNELS];
    bit in_step[CHANNELS];
    bit frame_completed[CHANNELS];
    int burst_pointer[CHANNELS];

    // SETTINGS IN EFFECT
    int env_prod[CHANNELS];
    int window_log2[CHANNELS];
    int unused_prod[CHANNELS];
    int active_base[CHANNELS];
    int cpm_log2[CHANNELS];
    int intervals[CHANNELS];
    int ms_threshold[CHANNELS];
    int ms_hits[CHANNELS];

    // PENDING SETTINGS
    bit chip_pending[CHANNELS];
    int chip_pending_at[CHANNELS];
    int chip_pending_env[CHANNELS];
    int chip_pending_window[CHANNELS];
    bit code_pending[CHANNELS];
    int code_pending_at[CHANNELS];
    int code_pending_unused[CHANNELS];
    int code_pending_active[CHANNELS];
    bit frame_pending[CHANNELS];
    bit frame_armed[CHANNELS];
    int frame_pending_at[CHANNELS];
    int frame_pending_cpm[CHANNELS];
    int frame_pending_k[CHANNELS];
    int frame_pending_threshold[CHANNELS];
    int frame_pending_hits[CHANNELS];

    // DESCRIPTORS
    bit slot_valid[CHANNELS][2][4];
    int slot_tag[CHANNELS][2][4];
    int slot_first[CHANNELS][2][4];
    int slot_last[CHANNELS][2][4];
    int slot_mod[CHANNELS][2][4];

    // MINISLOT MAP
    longint map_word[CHANNELS][2][64];
    bit map_known[CHANNELS][2][64];

    // COUNTER EVENTS
    // Totals count the events of every edge since the start that the counters take, so an answer is
    // the difference of two totals. The baselines are the possible first edges of the next answer.
    bit queue_live;                     // the read queue and the counters are out of reset (set by the bench)
    int lost_words;
    int refused_packets;
    int dropped_reads;
    int event_lost, event_refused, event_dropped;
    int total_lost[$], total_refused[$], total_dropped[$];
    int baseline[$];
    int counters_checked, counters_exact, counters_behind_wait;
    int unknown_behind_wait;            // reads for a channel above 23 behind a map read that waited
    int unknown_dropped;                // reads for a channel above 23 that found the read queue full
    int capture_events[3];              // exact captures with an event of the counter at the capture edge
    int capture_saturated[3];           // the same while the counter was saturated
    int saturated_reads[3], near_reads[3];

    // PACKET QUEUE
    int packet_last_take, interval_last_take;
    int refused_due[$];                 // take edges of refused packets
    read_expect arriving[$];            // requests not yet taken from the packet queue

    // READER
    reader_timeline early, late;
    int taken_edges[$];                 // clk_core edge before each clk_mac edge that took a status word
    int taken_seen;
    int lane_bank[2], lane_bank_before[2];
    int frame_first_edge[CHANNELS];
    int mac_core[$];                    // clk_core edge before each clk_mac edge

    // RACE GUARD
    int guard_until[CHANNELS];
    bit [7:0] guard_chip_tags[CHANNELS];
    bit [7:0] guard_code_tags[CHANNELS];
    bit guard_frame[CHANNELS];

    // OUTPUT
    erase_t candidates[16][4];
    bit candidate_valid[16][4];
    erase_t queue[$];
    bit out_valid;
    erase_t out_word;
    bit out_direct;

    // STATISTICS
    int trellis_out, rs_out, overflow_out, merges;
    int codes_taken, chips_taken;

    read_expect reads[$];

    function new();
      foreach (map_known[c, p, m]) begin
        map_known[c][p][m] = 0;
        map_word[c][p][m] = 0;
      end
      edge_count = 0;
      total_lost.push_back(0);
      total_refused.push_back(0);
      total_dropped.push_back(0);
      mac_core.push_back(0);
      lane_bank = '{-1, -1};
      foreach (frame_first_edge[c]) frame_first_edge[c] = -100;
      early = new(0);
      late = new(1);
      core_reset();
    endfunction

    // RESETS
    function void core_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        chip_next[c] = 128;
        window_sum[c] = 0;
        interval_env[c] = 0;
        result_valid[c] = '{0, 0};
        result_value[c] = '{0, 0};
        result_tag[c] = '{0, 0};
        code_next[c] = 128;
        interval_index[c] = 0;
        frame_tag[c] = 3;
        margin_unused[c] = 0;
        margin_active[c] = 0;
        in_step[c] = 0;
        frame_completed[c] = 0;
        burst_pointer[c] = 0;
        env_prod[c] = 65535;
        window_log2[c] = 0;
        unused_prod[c] = 16383;
        active_base[c] = 16383;
        cpm_log2[c] = 1;
        intervals[c] = 1;
        ms_threshold[c] = 24'hffffff;
        ms_hits[c] = 0;
        chip_pending[c] = 0;
        code_pending[c] = 0;
        frame_pending[c] = 0;
        frame_armed[c] = 0;
        for (int p = 0; p < 2; p++)
          for (int s = 0; s < 4; s++) slot_valid[c][p][s] = 0;
        guard_until[c] = -1;
        guard_chip_tags[c] = 0;
        guard_code_tags[c] = 0;
        guard_frame[c] = 0;
      end
      queue_take_edge = 0;
      interval_take_edge = -100;
      lost_words = 0;
      refused_packets = 0;
      dropped_reads = 0;
      foreach (candidate_valid[i, j]) candidate_valid[i][j] = 0;
      queue.delete();
      ring_next = 0;
      out_valid = 0;
      reads.delete();
      queue_reset();
    endfunction

    // A MAC reset alone reaches both clocks through sampled synchronizers. Packets that the core takes
    // and status words that the MAC takes up to the second edge of each clock after its assertion count
    // as usual, so the bench calls this after the second clk_mac edge. The second clk_core edge may come
    // before or after it, which cannot be seen: reads that the core takes up to that edge are cleared with
    // the read queue, the words it writes are flushed, and the counters take no event meanwhile.
    function void mac_reset();
      reads.delete();
      queue_take_edge = 0;
      interval_take_edge = -100;
      queue_reset();
    endfunction

    // Clears the read queue, the answer in progress, the counters and the packets not yet taken.
    function void queue_reset();
      baseline = '{edge_count + 1};
      packet_last_take = -100;
      interval_last_take = -100;
      refused_due.delete();
      arriving.delete();
      early.clear();
      late.clear();
      taken_edges.delete();
      taken_seen = 0;
    endfunction

    // PACKETS
    function void note_race(string what);
      if (!race_seen) race_text = what;
      race_seen = 1;
    endfunction

    // Interval settings leave the packet queue at most one in 4 cycles and the packets behind them wait, so the
    // latest edge at which a packet becomes pending is chained through the queue.
    int queue_take_edge = 0;
    int interval_take_edge = -100;
    int last_take_edge;

    // Edges of clk_core up to the clk_mac edge being handled
    function int mac_edge_count();
      return edge_count + edge_due;
    endfunction

    function int take_edge(bit interval_kind);
      int t = mac_edge_count() + guard_cycles;
      if (t < queue_take_edge + 1) t = queue_take_edge + 1;
      if (interval_kind && t < interval_take_edge + 4) t = interval_take_edge + 4;
      queue_take_edge = t;
      if (interval_kind) interval_take_edge = t;
      return t;
    endfunction

    // Packets leave the packet queue in order, one per edge, and interval settings at most one in
    // INTERVAL_SPACING edges.
    function int packet_taken(bit interval_kind);
      int t = mac_edge_count() + PACKET_TAKE;
      if (t < packet_last_take + 1) t = packet_last_take + 1;
      if (interval_kind && t < interval_last_take + INTERVAL_SPACING) t = interval_last_take + INTERVAL_SPACING;
      packet_last_take = t;
      if (interval_kind) interval_last_take = t;
      return t;
    endfunction

    function void count_refused(int taken);
      refused_packets++;
      refused_due.push_back(taken);
    endfunction

    function void open_guard(int c);
      if (guard_until[c] < mac_edge_count()) begin
        guard_chip_tags[c] = 0;
        guard_code_tags[c] = 0;
        guard_frame[c] = 0;
      end
      if (guard_until[c] < last_take_edge) guard_until[c] = last_take_edge;
    endfunction

    // Applies a packet at its acceptance; the bench keeps activation events out of the guard window.
    function void apply_packet(logic [63:0] p);
      int kind = p[63:62];
      int c = p[59:55];
      int taken = packet_taken(kind == 2 && c <= 23);
      last_take_edge = take_edge(kind == 2 && c <= 23);
      if (c > 23) begin
        count_refused(taken);
        return;
      end
      case (kind)
        1: begin
          int tag = p[54:53];
          int slot = p[52:51];
          open_guard(c);
          guard_frame[c] = 1;
          if (tag == ((frame_tag[c] + 1) % 4)) begin
            slot_valid[c][tag % 2][slot] = 1;
            slot_tag[c][tag % 2][slot] = p[50:43];
            slot_first[c][tag % 2][slot] = p[42:37];
            slot_last[c][tag % 2][slot] = p[36:31];
            slot_mod[c][tag % 2][slot] = p[30:28];
          end else count_refused(taken);
        end
        2: begin
          longint env_floor = p[51:40];
          longint k_env = p[39:32];
          int window = p[31:29];
          longint code_floor = p[28:17];
          longint k_unused = p[16:9];
          longint k_active = p[8:1];
          open_guard(c);
          if (chip_pending[c]) guard_chip_tags[c][chip_pending_at[c]] = 1;
          if (code_pending[c]) guard_code_tags[c][code_pending_at[c]] = 1;
          guard_chip_tags[c][p[54:52]] = 1;
          guard_code_tags[c][p[54:52]] = 1;
          chip_pending[c] = 1;
          chip_pending_at[c] = p[54:52];
          chip_pending_env[c] = int'(sat_unsigned((env_floor * k_env * (longint'(1) << window)) >> 4, 16));
          chip_pending_window[c] = window;
          code_pending[c] = 1;
          code_pending_at[c] = p[54:52];
          code_pending_unused[c] = int'(sat_unsigned((code_floor * k_unused) >> 4, 14));
          code_pending_active[c] = int'(sat_unsigned((code_floor * k_active) >> 4, 14));
        end
        3: begin
          int cpm = p[51:49];
          if (cpm == 0) cpm = 1;
          if (cpm > 5) cpm = 5;
          open_guard(c);
          if (frame_pending[c]) begin
            guard_code_tags[c][frame_pending_at[c]] = 1;
            if (frame_armed[c]) guard_frame[c] = 1;
          end
          guard_code_tags[c][p[54:52]] = 1;
          if (p[54:52] == 0) guard_frame[c] = 1;
          frame_pending[c] = 1;
          frame_armed[c] = 0;
          frame_pending_at[c] = p[54:52];
          frame_pending_cpm[c] = cpm;
          frame_pending_k[c] = int'(p[48:45]) + 1;
          frame_pending_threshold[c] = p[44:21];
          frame_pending_hits[c] = p[20:13];
        end
        default: ;
      endcase
    endfunction

    // READ ANSWERS
    function void answer(int what, int c, int minislot, int selector, int tag,
                         output logic [47:0] value, output logic [47:0] mask);
      logic [15:0] header;
      logic [31:0] data;
      header = {what[1:0], 2'd0, tag[7:0], 2'd0, 2'd0};
      data = 0;
      mask = '1;
      case (what)
        0: begin
          if (!frame_completed[c]) header[13:12] = 2'd1;
          else begin
            int last = (frame_tag[c] + 3) % 4;
            header[3:2] = last[1:0];
            data = map_word[c][last % 2][minislot][31:0];
            if (!map_known[c][last % 2][minislot]) mask = {16'hffff, 32'h0};
          end
        end
        1: begin
          case (selector)
            0: data = {env_prod[c][15:0], unused_prod[c][13:0], 2'b0};
            1: data = {active_base[c][13:0], 2'b0, window_log2[c][2:0], cpm_log2[c][2:0],
                       4'(intervals[c] - 1), 6'b0};
            2: data = {ms_threshold[c][23:0], ms_hits[c][7:0]};
            default: data = {frame_tag[c][1:0], in_step[c], frame_completed[c], 28'b0};
          endcase
        end
        2: ;
        default: begin
          header[13:12] = 2'd2;
          mask = c > 23 ? '1 : {16'hffff, 32'h0};
        end
      endcase
      value = {header, data};
    endfunction

    // Counters answers are checked against their capture edge instead.
    function void note_read_values(read_expect r);
      logic [47:0] value, mask;
      if (r.what == 2) return;
      answer(r.what, r.channel, r.minislot, r.selector, r.tag, value, mask);
      r.add(value, mask);
    endfunction

    // Registers a read request at its acceptance. From release 1.6 a request for a channel above 23 is
    // refused at its take edge and still enters the read queue, as a request of what 3 (bad request).
    function read_expect read_accepted(logic [63:0] p, int mac_edge = -1);
      read_expect r;
      last_take_edge = take_edge(0);
      r = new();
      r.take_edge = packet_taken(0);
      r.packet = p;
      r.what = p[61:60];
      r.channel = p[59:55];
      if (r.channel > 23) begin
        r.what = 3;
        count_refused(r.take_edge);
      end
      r.minislot = p[54:49];
      r.selector = p[48:47];
      r.tag = p[46:39];
      r.accepted_edge = mac_edge;
      note_read_values(r);
      reads.push_back(r);
      arriving.push_back(r);
      return r;
    endfunction

    // READER
    // Steps both timelines by one edge, from their states before the edge, then takes the request that
    // leaves the packet queue at this edge. A request dropped on one timeline only is left to the bench.
    function void reader_step();
      while (taken_seen < taken_edges.size() && taken_edges[taken_seen] <= edge_count - STATUS_SEEN) taken_seen++;
      timeline_step(early);
      timeline_step(late);
      while (arriving.size() > 0 && arriving[0].take_edge <= edge_count) begin
        read_expect r = arriving.pop_front();
        // Outside a flood the MAC keeps at most 4 reads unanswered, so the block's queue has room, and a timeline
        // that finds it full lags behind the block.
        bit early_full = r.may_drop && early.queued == 4;
        bit late_full = r.may_drop && late.queued == 4;
        if (early_full && late_full) begin
          r.dropped = 1;
          dropped_reads++;
          if (r.channel > 23) unknown_dropped++;
          if (queue_live) event_dropped++;
        end else r.drop_unknown = early_full || late_full;
        if (!early_full) early.queue.push_back(r);
        if (!late_full) late.queue.push_back(r);
      end
    endfunction

    function void timeline_step(reader_timeline t);
      t.queued = t.queue.size();
      case (t.state)
        READER_IDLE: begin
          if (t.queued > 0) begin
            read_expect head = t.queue[0];
            if (head.what == 0) t.state = READER_ISSUE;
            else begin
              if (head.what == 2 && t.late) head.capture_late = edge_count;
              else if (head.what == 2) head.capture = edge_count;
              if (head.what == 2 && t.last_waited && !t.late) counters_behind_wait++;
              if (head.channel > 23 && t.last_waited && !t.late) unknown_behind_wait++;
              t.last_waited = 0;
              t.state = READER_HEADER;
            end
          end
        end
        READER_ISSUE: begin
          read_expect head = t.queue[0];
          int c = head.channel;
          int bank = 2 * ((frame_tag[c] + 3) % 2) + (c % 12 >= 8);
          bit frame_start = frame_first_edge[c] >= edge_count - 12;
          bit issue = !frame_completed[c] || lane_bank_before[c / 12] != bank;
          if (frame_start ? !t.late : issue) begin
            t.last_waited = head.waited;
            t.state = READER_WAIT;
            t.wait_until = edge_count + 4;
          end else if (!t.late) head.waited = 1;
        end
        READER_WAIT: if (edge_count >= t.wait_until) t.state = READER_HEADER;
        READER_HEADER: begin
          if (STATUS_DEPTH - (t.words_written - taken_seen) >= 3) begin
            t.words_written++;
            t.state = READER_HIGH;
          end
        end
        READER_HIGH: begin
          t.words_written++;
          t.state = READER_LOW;
        end
        default: begin
          t.words_written++;
          void'(t.queue.pop_front());
          t.state = READER_IDLE;
        end
      endcase
    endfunction

    // The bench found no answer for a request that one timeline took and the other dropped.
    function void read_dropped(read_expect r);
      dropped_reads++;
      if (r.channel > 23) unknown_dropped++;
      for (int e = r.take_edge; e < total_dropped.size(); e++) total_dropped[e]++;
    endfunction

    function void status_taken();
      taken_edges.push_back(mac_edge_count());
    endfunction

    function void note_mac_edge();
      mac_core.push_back(mac_edge_count());
    endfunction

    // COUNTERS ANSWER
    function int total(ref int totals[$], input int e);
      if (e < 0) return 0;
      if (e >= totals.size()) return totals[totals.size() - 1];
      return totals[e];
    endfunction

    function void counts(int first, int capture, output longint lost, output longint refused,
                         output longint dropped);
      lost = total(total_lost, capture - 1) - total(total_lost, first - 1);
      refused = total(total_refused, capture - 1) - total(total_refused, first - 1);
      dropped = total(total_dropped, capture - 1) - total(total_dropped, first - 1);
    endfunction

    function logic [31:0] counters_value(int first, int capture);
      longint lost, refused, dropped;
      counts(first, capture, lost, refused, dropped);
      return {16'(sat_unsigned(lost, 16)), 8'(sat_unsigned(refused, 8)), 8'(sat_unsigned(dropped, 8))};
    endfunction

    // Checks a counters answer against the events from a baseline up to the edge before its capture
    // edge, which lies between its capture edges on the two timelines. A timeline that has not captured
    // the read yet is replaced by the last edge before its header could have been written.
    function string check_counters(read_expect r, logic [31:0] seen);
      int low = r.capture >= 0 ? r.capture : r.take_edge + 1;
      int high = mac_core[r.header_edge - 2] - 1;
      int next[$];
      if (r.capture_late >= 0 && r.capture_late < high) high = r.capture_late;
      if (low == high) counters_exact++;
      counters_checked++;
      foreach (baseline[i])
        for (int k = low; k <= high; k++)
          if (k >= baseline[i] && counters_value(baseline[i], k) == seen) begin
            bit known = 0;
            foreach (next[j]) if (next[j] == k) known = 1;
            if (!known) next.push_back(k);
          end
      if (next.size() == 0)
        return $sformatf("counters answer %h, expected %h for the capture at edge %0d%s and events from edge %0d",
                         seen, counters_value(baseline[0], low), low, high > low ? $sformatf(" to %0d", high) : "",
                         baseline[0]);
      if (low == high && baseline.size() == 1) begin
        longint raw[3];
        int top[3] = '{65535, 255, 255};
        counts(baseline[0], r.capture, raw[0], raw[1], raw[2]);
        for (int i = 0; i < 3; i++) begin
          int at_edge;
          case (i)
            0: at_edge = total(total_lost, r.capture) - total(total_lost, r.capture - 1);
            1: at_edge = total(total_refused, r.capture) - total(total_refused, r.capture - 1);
            default: at_edge = total(total_dropped, r.capture) - total(total_dropped, r.capture - 1);
          endcase
          if (at_edge > 0) capture_events[i]++;
          if (at_edge > 0 && raw[i] >= top[i]) capture_saturated[i]++;
          if (raw[i] > top[i]) saturated_reads[i]++;
          if (raw[i] < top[i] && raw[i] >= top[i] - 8) near_reads[i]++;
        end
      end
      baseline = next;
      return "";
    endfunction

    // CHIPS
    function void take_chip(int lane, logic [63:0] w);
      int c, index, power, width, tag;
      bit first;
      if (!w[28]) return;
      if (w[27:24] > 11) return;
      c = lane * 12 + w[27:24];
      first = w[23];
      tag = w[22:20];
      if (first) begin
        if (guard_until[c] >= edge_count && guard_chip_tags[c][tag])
          note_race($sformatf("chip_first of channel %0d inside a packet window", c));
        if (chip_pending[c] && chip_pending_at[c] == tag) begin
          env_prod[c] = chip_pending_env[c];
          window_log2[c] = chip_pending_window[c];
          chip_pending[c] = 0;
        end
        index = 0;
        interval_env[c] = 0;
      end else begin
        if (chip_next[c] >= 128) return;
        index = chip_next[c];
      end
      chip_next[c] = index + 1;
      chips_taken++;
      power = (sign10(w[19:10]) * sign10(w[19:10]) + sign10(w[9:0]) * sign10(w[9:0])) >> 4;
      width = 1 << window_log2[c];
      if (index % width == 0) window_sum[c] = power;
      else window_sum[c] = int'(sat_unsigned(window_sum[c] + power, 16));
      if (index % width == width - 1 && window_sum[c] > env_prod[c]) interval_env[c] = 1;
      if (index == 127) begin
        result_valid[c][1] = result_valid[c][0];
        result_value[c][1] = result_value[c][0];
        result_tag[c][1] = result_tag[c][0];
        result_valid[c][0] = 1;
        result_value[c][0] = interval_env[c];
        result_tag[c][0] = tag;
      end
    endfunction

    int same_tag_edge = -1;  // last decision at which both stored results carried the tag

    function bit envelope_result(int c, int tag);
      if (result_valid[c][0] && result_tag[c][0] == tag && result_valid[c][1] && result_tag[c][1] == tag &&
          result_value[c][0] != result_value[c][1])
        same_tag_edge = edge_count;
      if (result_valid[c][0] && result_tag[c][0] == tag) return result_value[c][0];
      if (result_valid[c][1] && result_tag[c][1] == tag) return result_value[c][1];
      return 0;
    endfunction

    // CODES
    function void take_code(int lane, logic [63:0] w);
      int c, index, tag, minislot, size, parity, burst, modulation, energy, delta;
      int ci, cq;
      bit first, unused, frame_start, hit;
      if (!w[63]) return;
      if (w[62:59] > 11) return;
      c = lane * 12 + w[62:59];
      first = w[58];
      unused = w[57];
      frame_start = w[56] && first;
      tag = w[55:53];
      // settings take effect at their activation interval whether or not the channel is in step
      if (first) begin
        if (guard_until[c] >= edge_count && guard_code_tags[c][tag])
          note_race($sformatf("code_first of channel %0d inside a packet window", c));
        if (frame_start && guard_until[c] >= edge_count && guard_frame[c])
          note_race($sformatf("frame start of channel %0d inside a packet window", c));
        if (code_pending[c] && code_pending_at[c] == tag) begin
          unused_prod[c] = code_pending_unused[c];
          active_base[c] = code_pending_active[c];
          code_pending[c] = 0;
        end
        if (frame_pending[c] && !frame_armed[c] && frame_pending_at[c] == tag) frame_armed[c] = 1;
        if (frame_start && frame_armed[c]) begin
          cpm_log2[c] = frame_pending_cpm[c];
          intervals[c] = frame_pending_k[c];
          ms_threshold[c] = frame_pending_threshold[c];
          ms_hits[c] = frame_pending_hits[c];
          frame_pending[c] = 0;
          frame_armed[c] = 0;
        end
      end
      if (!in_step[c] && !frame_start) return;

      if (first) begin
        if (frame_start) begin
          if (in_step[c]) frame_completed[c] = 1;
          for (int s = 0; s < 4; s++) slot_valid[c][frame_tag[c] % 2][s] = 0;
          frame_tag[c] = (frame_tag[c] + 1) % 4;
          interval_index[c] = 0;
          in_step[c] = 1;
        end else begin
          // Past the sixteenth interval the index stays at 16, so that v >= K holds at K = 16.
          interval_index[c] += (tag - interval_index[c]) & 7;
          if (interval_index[c] > 16) interval_index[c] = 16;
        end
        index = 0;
      end else begin
        if (code_next[c] >= 128) return;
        index = code_next[c];
      end
      code_next[c] = index + 1;
      codes_taken++;

      // burst lookup
      size = 1 << cpm_log2[c];
      minislot = index >> cpm_log2[c];
      parity = frame_tag[c] % 2;
      if (index == 0) burst_pointer[c] = 0;
      begin
        int b = burst_pointer[c];
        if (b < 3 && slot_valid[c][parity][b] && minislot > slot_last[c][parity][b] &&
            slot_valid[c][parity][b + 1])
          burst_pointer[c] = b + 1;
      end
      burst = -1;
      begin
        int b = burst_pointer[c];
        if (slot_valid[c][parity][b] && slot_first[c][parity][b] <= minislot &&
            minislot <= slot_last[c][parity][b])
          burst = b;
      end
      modulation = (burst >= 0) ? slot_mod[c][parity][burst] : 0;
      if (modulation > 5) modulation = 0;

      // energy and contribution
      ci = sign12(w[52:41]);
      cq = sign12(w[40:29]);
      if (unused) begin
        energy = (ci * ci + cq * cq) >> 10;
        delta = energy - unused_prod[c];
      end else begin
        int ei = slice_error(ci, modulation, 0);
        int eq = slice_error(cq, modulation, 1);
        energy = (ei * ei + eq * eq) >> 10;
        delta = energy - ((active_base[c] * mod_weight(modulation)) >> 4);
      end
      hit = delta > 0;

      // margins
      if (index == 0) begin
        margin_unused[c] = unused ? sat_margin(delta) : 0;
        margin_active[c] = unused ? 0 : sat_margin(delta);
      end else if (unused) margin_unused[c] = sat_margin(margin_unused[c] + delta);
      else margin_active[c] = sat_margin(margin_active[c] + delta);

      // minislot map and decision
      if (interval_index[c] < intervals[c]) begin
        longint word_energy, word_count;
        if (interval_index[c] == 0 && index % size == 0) begin
          word_energy = energy;
          word_count = hit;
          map_known[c][parity][minislot] = 1;
        end else begin
          word_energy = sat_unsigned(map_word[c][parity][minislot][31:8] + energy, 24);
          word_count = sat_unsigned(map_word[c][parity][minislot][7:0] + hit, 8);
        end
        map_word[c][parity][minislot] = (word_energy << 8) | word_count;
        if (interval_index[c] == intervals[c] - 1 && index % size == size - 1 && burst >= 0 &&
            (word_energy > ms_threshold[c] || (ms_hits[c] != 0 && word_count >= ms_hits[c])))
          make_rs(lane, c, minislot, burst, parity);
      end

      // interval decision
      if (index == 127) begin
        bit env = envelope_result(c, tag);
        if (env || margin_unused[c] > 0 || margin_active[c] > 0) begin
          erase_t e;
          e.word = {2'b01, 5'(c), 2'(frame_tag[c]), 4'(interval_index[c] > 15 ? 15 : interval_index[c]), env,
                    margin_unused[c] > 0, margin_active[c] > 0, 32'b0};
          e.last_edge = edge_count;
          e.latency = 9;
          candidates[(edge_count + 9) % 16][lane * 2] = e;
          candidate_valid[(edge_count + 9) % 16][lane * 2] = 1;
        end
      end
    endfunction

    function void make_rs(int lane, int c, int minislot, int burst, int parity);
      erase_t e;
      longint symbols = longint'(1 << cpm_log2[c]) * intervals[c];
      longint offset = (minislot - slot_first[c][parity][burst]) * symbols;
      int bits = mod_bits(slot_mod[c][parity][burst]);
      longint first_byte = (offset * bits) / 8;
      longint last_byte = ((offset + symbols) * bits + 7) / 8 - 1;
      e.word = {2'b10, 5'(c), 8'(slot_tag[c][parity][burst]), 1'b0, 16'(first_byte), 16'(last_byte)};
      e.frame = frame_tag[c];
      e.last_edge = edge_count;
      e.latency = 10;
      candidates[(edge_count + 10) % 16][lane * 2 + 1] = e;
      candidate_valid[(edge_count + 10) % 16][lane * 2 + 1] = 1;
    endfunction

    // OUTPUT QUEUE
    function void count_lost();
      lost_words = (lost_words < 65535) ? lost_words + 1 : 65535;
      if (queue_live) event_lost++;
    endfunction

    // MERGE CASES
    // Corner cases of the merge rule met by the queue: 0 a merge whose first byte is one past the tail's
    // last, 1 a merge that ends inside the tail's range, 2 an RS word of the tail's channel and tag two
    // bytes past it, 3 an RS word in range whose channel or tag alone differs, 4 and 6 an RS word of
    // lane 1 and of lane 0 that fitted the tail of the edge before while an earlier word of its edge was
    // appended, 5 an RS word that fitted the word leaving the queue at its edge. A merge inside the
    // tail's range needs a second burst of the tail's tag in its frame.
    int merge_cases[7];
    bit [7:0] merge_entries;                  // ring entries that took a merge

    // Refused merges: RS words of the tail's channel and burst tag that start no further than one byte
    // past the tail's last, 0 below the tail's first byte in its frame, 1 from the tail's first byte on
    // in another frame, 2 below the tail's first byte in another frame.
    int refusals[3];
    int ring_next;
    bit edge_tail_valid, leaving_valid;
    erase_t edge_tail, leaving;
    int edge_appended;

    // An RS word merges into an RS tail of its channel, burst tag and frame whose range it continues:
    // its first byte lies from the tail's first byte to one past the tail's last.
    function bit fits(erase_t candidate, erase_t tail_entry);
      logic [47:0] word = candidate.word;
      logic [47:0] tail = tail_entry.word;
      return word[47:46] == 2'b10 && tail[47:46] == 2'b10 && word[45:33] == tail[45:33] &&
             candidate.frame == tail_entry.frame && word[31:16] >= tail[31:16] &&
             word[31:16] <= 17'(tail[15:0]) + 1;
    endfunction

    function void note_merge_case(erase_t e, int n);
      logic [47:0] word = e.word;
      erase_t tail_entry;
      logic [47:0] tail;
      tail_entry.word = '0;
      tail_entry.frame = -1;
      if (n > 0) tail_entry = queue[n - 1];
      tail = tail_entry.word;
      if (word[47:46] != 2'b10) return;
      if (fits(e, tail_entry)) begin
        if (word[31:16] == 17'(tail[15:0]) + 1) merge_cases[0]++;
        if (word[15:0] < tail[15:0]) merge_cases[1]++;
        merge_entries[queue[n - 1].entry] = 1;
        return;
      end
      if (n > 0 && tail[47:46] == 2'b10 && word[45:33] == tail[45:33] && word[31:16] <= 17'(tail[15:0]) + 1) begin
        if (e.frame == tail_entry.frame) refusals[0]++;
        else refusals[word[31:16] >= tail[31:16] ? 1 : 2]++;
      end
      if (n > 0 && tail[47:46] == 2'b10 && word[45:33] == tail[45:33] && word[31:16] == 17'(tail[15:0]) + 2)
        merge_cases[2]++;
      if (n > 0 && tail[47:46] == 2'b10 && (word[45:41] == tail[45:41]) != (word[40:33] == tail[40:33]) &&
          word[31:16] <= 17'(tail[15:0]) + 1)
        merge_cases[3]++;
      if (edge_appended > 0 && edge_tail_valid && fits(e, edge_tail))
        merge_cases[word[45:41] < 12 ? 6 : 4]++;
      if (n == 0 && leaving_valid && fits(e, leaving)) merge_cases[5]++;
    endfunction

    function void append(erase_t e);
      int n = queue.size();
      note_merge_case(e, n);
      if (n > 0 && fits(e, queue[n - 1])) begin
        if (e.word[15:0] > queue[n - 1].word[15:0]) queue[n - 1].word[15:0] = e.word[15:0];
        merges++;
      end else if (n < QUEUE_DEPTH - 1) begin
        e.entry = ring_next;
        ring_next = (ring_next + 1) % QUEUE_DEPTH;
        queue.push_back(e);
        edge_appended++;
      end else if (queue[n - 1].word[47:46] == 2'b11) begin
        if (queue[n - 1].word[15:0] != 16'hffff) queue[n - 1].word[15:0] += 1;
        count_lost();
      end else if (n < QUEUE_DEPTH) begin
        erase_t o;
        o.word = {2'b11, 30'b0, 16'd1};
        o.last_edge = e.last_edge;
        o.latency = 0;
        o.entry = ring_next;
        ring_next = (ring_next + 1) % QUEUE_DEPTH;
        queue.push_back(o);
        count_lost();
      end else count_lost();
    endfunction

    function void output_step();
      int slot = edge_count % 16;
      erase_t list[$];
      for (int k = 0; k < 4; k++)
        if (candidate_valid[slot][k]) begin
          list.push_back(candidates[slot][k]);
          candidate_valid[slot][k] = 0;
        end
      out_direct = 0;
      leaving_valid = queue.size() == 1;
      if (leaving_valid) leaving = queue[0];
      if (queue.size() > 0) begin
        out_word = queue.pop_front();
        out_valid = 1;
      end else if (list.size() > 0) begin
        out_word = list.pop_front();
        out_valid = 1;
        out_direct = 1;
      end else out_valid = 0;
      edge_tail_valid = queue.size() > 0;
      if (edge_tail_valid) edge_tail = queue[queue.size() - 1];
      edge_appended = 0;
      foreach (list[i]) append(list[i]);
      if (out_valid) begin
        case (out_word.word[47:46])
          2'b01: trellis_out++;
          2'b10: rs_out++;
          default: overflow_out++;
        endcase
      end
    endfunction

    // One rising edge of clk_core. In reset the words are discarded and the output is idle.
    function void clock(bit in_reset, bit valid, logic [127:0] data);
      edge_count++;
      edge_due = 0;
      event_lost = 0;
      event_refused = 0;
      event_dropped = 0;
      lane_bank_before = lane_bank;
      lane_bank = '{-1, -1};
      if (in_reset) out_valid = 0;
      else begin
        output_step();
        if (valid) begin
          take_chip(0, data[63:0]);
          take_chip(1, data[127:64]);
          take_code(0, data[63:0]);
          take_code(1, data[127:64]);
          note_banks(data);
        end
      end

      // counter events and the reader
      while (refused_due.size() > 0 && refused_due[0] <= edge_count) begin
        void'(refused_due.pop_front());
        if (queue_live) event_refused++;
      end
      reader_step();
      total_lost.push_back(total_lost[total_lost.size() - 1] + event_lost);
      total_refused.push_back(total_refused[total_refused.size() - 1] + event_refused);
      total_dropped.push_back(total_dropped[total_dropped.size() - 1] + event_dropped);

      if (in_reset) return;
      while (reads.size() > 0 && !reads[0].open) void'(reads.pop_front());
      foreach (reads[i])
        if (reads[i].open) note_read_values(reads[i]);
    endfunction

    // Every code of a channel 0 to 11 reads the bank of its frame parity and channel group, whether
    // or not the channel takes it.
    function void note_banks(logic [127:0] data);
      for (int lane = 0; lane < 2; lane++) begin
        logic [63:0] w = data[64 * lane +: 64];
        int c = lane * 12 + w[62:59];
        if (!w[63] || w[62:59] > 11) continue;
        lane_bank[lane] = 2 * (frame_tag[c] % 2) + (w[62:59] >= 8);
        if (w[58] && w[56]) frame_first_edge[c] = edge_count;
      end
    endfunction


  endclass

endpackage
