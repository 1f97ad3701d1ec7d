`timescale 1ns / 1ps

module bnd_tb;
  import bnd_model_pkg::*;

  // PORTS
  logic clk_core = 0;
  logic clk_mac = 0;
  logic rst_core_n = 1;
  logic rst_mac_n = 1;
  logic demod_valid = 0;
  logic [127:0] demod_data = '0;
  logic erase_valid;
  logic [47:0] erase_data;
  logic mac_valid = 0;
  logic [63:0] mac_data = '0;
  logic mac_ready;
  logic stat_valid;
  logic [15:0] stat_data;
  logic stat_ready = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  bnd dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_mac(clk_mac),
    .rst_mac_n(rst_mac_n),
    .demod_valid(demod_valid),
    .demod_data(demod_data),
    .erase_valid(erase_valid),
    .erase_data(erase_data),
    .mac_valid(mac_valid),
    .mac_data(mac_data),
    .mac_ready(mac_ready),
    .stat_valid(stat_valid),
    .stat_data(stat_data),
    .stat_ready(stat_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real core_period = 8.695;
  int debug_words = 0;
  bit trace_packets = 0;
  real mac_period = 16.0;
  real core_high, core_low;
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("debug_words=%d", debug_words));
    trace_packets = $test$plusargs("trace_packets");
    void'($value$plusargs("trace_channel=%d", trace_channel));
    model.set_clocks(core_period, mac_period);
    // Halves rounded to the picosecond in opposite directions keep the period exact.
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) clk_core = 1;
      #(core_high) clk_core = 0;
    end
  end

  // Both resets start high and fall before the first clock edge, so every flop sees the assertion. The reset
  // sweep places its own first reset.
  initial begin
    #0.5;
    if (!selected("resetsweep")) begin
      rst_core_n = 0;
      rst_mac_n = 0;
    end
  end

  real mac_start = 3.3;  // clk_mac rises at mac_start + mac_period / 2 and every period after

  initial begin
    #(mac_start);
    forever begin
      #(mac_period / 2.0) clk_mac = 1;
      #(mac_period / 2.0) clk_mac = 0;
    end
  end

  // EDGES OF BOTH CLOCKS
  // Distance from a time to the nearest edge, rising or falling, of a clock that first rises at the given time
  function automatic real edge_distance(real at, real first_rise, real period, real high);
    real phase = at - first_rise - period * $floor((at - first_rise) / period);
    real to_rise = phase < period - phase ? phase : period - phase;
    real to_fall = phase > high ? phase - high : high - phase;
    return to_rise < to_fall ? to_rise : to_fall;
  endfunction

  // Resets change at least 0.06 ns from every edge of both clocks, so that no change races an edge or the look
  // at the resets 50 ps after each clk_mac edge.
  function automatic bit clear_of_edges(real at);
    return edge_distance(at, core_low, core_period, core_high) >= 0.06 &&
           edge_distance(at, mac_start + mac_period / 2.0, mac_period, mac_period / 2.0) >= 0.06;
  endfunction

  task automatic wait_clear_of_edges();
    while (!clear_of_edges($realtime)) #(0.1);
  endtask

  // A clk_core edge at the same instant as a clk_mac edge comes first, as both queues' synchronizers see it, so
  // the model counts it for the clk_mac edge even where the clk_mac edge is handled first.
  real core_step_time = -1.0;  // time of the last clk_core edge that the model has taken

  function automatic bit core_edge_due();
    real now = $realtime;
    longint at = longint'(now * 1000.0) - longint'(core_low * 1000.0);
    longint period = longint'(core_period * 1000.0);
    return at >= 0 && at % period == 0 && core_step_time != now;
  endfunction

  // RANDOM NUMBERS
  localparam longint unsigned RNG_START = 64'h9e3779b97f4a7c15;
  longint unsigned rng_state = RNG_START;

  function automatic int unsigned rnd32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rnd(int low, int high);
    if (high <= low) return low;
    return low + int'(rnd32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rnd(0, 99) < percent;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $error("%0t: %s", $realtime, text);
    else if (errors == 21) $display("further mismatches not shown");
  endfunction

  bnd_model model = new();

  // STREAM PLAN
  typedef struct {
    int tag;
    bit frame_start;
    bit frame_junk;
    int codes;
    int chips;
    bit [127:0] unused;
    int noise;
    int burst_from;
    int burst_to;
    int burst_noise;
    int chip_noise;
    int chip_burst;
    int extreme;
    int cpm;
    int bursts;
    int burst_first[4];
    int burst_last[4];
    int burst_mod[4];
    int burst_tag[4];
    int quiet_minislot;          // minislot that carries no energy, -1 for none
    bit descriptors_sent;
    longint chips_done;
  } interval_t;

  // One queue holds the intervals of every channel, found through a fixed table per channel, because the
  // simulator loses writes to unpacked arrays of queues.
  interval_t intervals[$];
  int plan_slot[24][512];
  int plan_size[24];
  int code_plan[24], code_pos[24], chip_plan[24], chip_pos[24];
  int max_lead[24];
  bit chip_greedy[24];

  // lane scheduling
  bit lanes_on = 0;
  int code_policy[2] = '{0, 0};  // 0 round robin, 1 random, 2 pattern
  int code_idle[2] = '{0, 0};
  int chip_idle[2] = '{0, 0};
  int rr_pointer[2] = '{0, 0};
  int chip_rr[2] = '{0, 0};
  int priority_channel[2] = '{-1, -1};
  int pattern[2][256];
  int pattern_size[2] = '{0, 0};
  int pattern_index[2] = '{0, 0};
  bit junk_halves = 0;
  int invalid_words = 0;  // percent of cycles with demod_valid low

  // style of new intervals
  int style_unused = 25;       // percent, or -1 for style_unused_count
  int style_unused_count = 0;
  int style_noise = 150;
  int style_burst_chance = 30;
  int style_burst_noise = 1500;
  int style_chip_noise = 40;
  int style_chip_burst_chance = 30;
  int style_extreme = 0;
  int style_bursts_max = 4;

  function automatic void clear_plans();
    seed_random();
    for (int c = 0; c < 24; c++) begin
      plan_size[c] = 0;
      code_plan[c] = 0;
      code_pos[c] = 0;
      chip_plan[c] = 0;
      chip_pos[c] = 0;
      max_lead[c] = 120;  // chips never finish interval n + 1 before code 127 of n
      chip_greedy[c] = 0;
    end
  endfunction

  function automatic interval_t planned(int c, int p);
    return intervals[plan_slot[c][p]];
  endfunction

  function automatic void plan_push(int c, interval_t iv);
    intervals.push_back(iv);
    plan_slot[c][plan_size[c]] = intervals.size() - 1;
    plan_size[c]++;
  endfunction

  function automatic void plan_remove(int c, int p);
    for (int k = p; k < plan_size[c] - 1; k++) plan_slot[c][k] = plan_slot[c][k + 1];
    plan_size[c]--;
  endfunction

  function automatic void random_bursts(ref interval_t iv);
    int minislots = 128 >> iv.cpm;
    int next = rnd(0, 2);
    iv.bursts = 0;
    for (int s = 0; s < 4 && s < style_bursts_max; s++) begin
      int first, last;
      if (next > minislots - 1) break;
      first = next + (chance(30) ? rnd(0, 2) : 0);
      if (first > minislots - 1) break;
      last = first + rnd(0, minislots / 3);
      if (last > minislots - 1) last = minislots - 1;
      iv.burst_first[s] = first;
      iv.burst_last[s] = last;
      iv.burst_mod[s] = rnd(0, 7);
      iv.burst_tag[s] = rnd(0, 255);
      iv.bursts = s + 1;
      next = last + 1 + (chance(50) ? rnd(0, 3) : 0);
    end
  endfunction

  function automatic interval_t new_interval(int tag, bit frame_start, int cpm);
    interval_t iv;
    iv.tag = tag & 7;
    iv.frame_start = frame_start;
    iv.frame_junk = 0;
    iv.codes = 128;
    iv.chips = 128;
    iv.cpm = cpm;
    iv.unused = '0;
    if (style_unused < 0) begin
      int placed = 0;
      while (placed < style_unused_count) begin
        int k = rnd(0, 127);
        if (!iv.unused[k]) begin
          iv.unused[k] = 1;
          placed++;
        end
      end
    end else
      for (int k = 0; k < 128; k++) iv.unused[k] = chance(style_unused);
    iv.noise = style_noise;
    iv.burst_from = 200;
    iv.burst_to = 0;
    if (chance(style_burst_chance)) begin
      iv.burst_from = rnd(0, 120);
      iv.burst_to = iv.burst_from + rnd(4, 64);
    end
    iv.burst_noise = style_burst_noise;
    iv.chip_noise = style_chip_noise;
    iv.chip_burst = chance(style_chip_burst_chance) ? rnd(150, 511) : 0;
    iv.extreme = style_extreme;
    iv.bursts = 0;
    iv.quiet_minislot = -1;
    iv.descriptors_sent = 0;
    iv.chips_done = -1;
    return iv;
  endfunction

  // Adds frames of k stream intervals; the first interval of each frame carries the bursts.
  function automatic void add_frames(int c, int frames, int k, int cpm);
    for (int f = 0; f < frames; f++) begin
      interval_t first = new_interval(0, 1, cpm);
      random_bursts(first);
      plan_push(c, first);
      for (int v = 1; v < k; v++) begin
        interval_t iv = new_interval(v, 0, cpm);
        iv.bursts = first.bursts;
        iv.burst_first = first.burst_first;
        iv.burst_last = first.burst_last;
        iv.burst_mod = first.burst_mod;
        iv.burst_tag = first.burst_tag;
        plan_push(c, iv);
      end
    end
  endfunction

  function automatic bit plan_done(int c);
    return code_plan[c] >= plan_size[c] && chip_plan[c] >= plan_size[c];
  endfunction

  function automatic bit all_done();
    for (int c = 0; c < 24; c++)
      if (!plan_done(c)) return 0;
    return 1;
  endfunction

  // STREAM RULES
  function automatic longint now_edge();
    return model.edge_count + 1;
  endfunction

  function automatic bit code_ready(int c);
    int p = code_plan[c];
    if (p >= plan_size[c]) return 0;
    if (code_pos[c] == 127) begin
      if (chip_plan[c] <= p) return 0;
      if (planned(c, p).chips_done < 0 || now_edge() - planned(c, p).chips_done < 8) return 0;
    end
    return 1;
  endfunction

  function automatic int lead(int c);
    return (chip_plan[c] - code_plan[c]) * 128 + chip_pos[c] - code_pos[c];
  endfunction

  function automatic bit chip_ready(int c);
    int p = chip_plan[c];
    if (p >= plan_size[c]) return 0;
    if (p > code_plan[c] + 1) return 0;
    if (lead(c) >= max_lead[c]) return 0;
    return 1;
  endfunction

  function automatic void skip_empty_codes(int c);
    while (code_plan[c] < plan_size[c] && intervals[plan_slot[c][code_plan[c]]].codes == 0) code_plan[c]++;
  endfunction

  function automatic void skip_empty_chips(int c);
    while (chip_plan[c] < plan_size[c] && intervals[plan_slot[c][chip_plan[c]]].chips == 0) begin
      intervals[plan_slot[c][chip_plan[c]]].chips_done = now_edge();
      chip_plan[c]++;
    end
  endfunction

  // SYMBOL VALUES
  int code_extremes[] = '{-2048, 2047, -2047, 0, -1, 1, 1024, -1024, 1023, -1025, 2046, 512, -512,
                          511, -513, 1536, -1536, 256, -256, 255, -257, 768, -768, 1280, -1280,
                          1408, -1408, 128, -128, 127, -129, 1535, 1537, -1537};
  int chip_extremes[] = '{-512, 511, -511, 0, -1, 1, 255, -256, 510};

  function automatic int clamp(int x, int low, int high);
    return x < low ? low : (x > high ? high : x);
  endfunction

  function automatic int point(int modulation, bit q_axis);
    int shift = mod_shift(modulation);
    int levels = mod_levels(modulation, q_axis);
    int k = rnd(-levels / 2, levels / 2 - 1);
    return (2 * k + 1) * (1 << (shift - 1));
  endfunction

  function automatic int modulation_at(interval_t iv, int index);
    int minislot = index >> iv.cpm;
    for (int s = 0; s < iv.bursts; s++)
      if (minislot >= iv.burst_first[s] && minislot <= iv.burst_last[s]) return iv.burst_mod[s];
    return 0;
  endfunction

  // Codes that drive both margins into saturation and back to exactly 1 (high) or 0 (low) with unused_prod 2000
  // and active_prod 1000, so that the saturation values decide the interval.
  function automatic void scripted_code(bit low, int index, output bit unused, output int vi, output int vq);
    int u_high[] = '{-2048, -2048, 0, 0, 0, 0, 1361};
    int u_high_q[] = '{-2048, -2048, 0, 0, 0, 0, 34};
    int u_low[] = '{0, 0, 0, 0, 0, -2048, 2024};
    int u_low_q[] = '{0, 0, 0, 0, 0, -2048, 0};
    unused = index < 7 || (index >= 24 && index % 2 == 0);
    if (index < 7) begin
      vi = low ? u_low[index] : u_high[index];
      vq = low ? u_low_q[index] : u_high_q[index];
    end else if (index < 24) begin
      int k = index - 7;
      if (!low) begin
        vi = (k < 8) ? 0 : (k < 16) ? 1024 : 1935;
        vq = (k < 8) ? 0 : 1024;
      end else begin
        vi = (k < 9) ? 1024 : (k < 16) ? 0 : 2043;
        vq = (k < 9) ? 1024 : (k < 16) ? 0 : 1953;
      end
    end else if (unused) begin
      vi = 1431;
      vq = 16;
    end else begin
      vi = 2036;
      vq = 1024;
    end
  endfunction

  // Codes whose contributions are exactly 0 with the same products, so that both margins stay at 0, or at 1
  // after a first unused and a first active code of contribution 1.
  function automatic void flat_code(bit one, int index, bit unused_in, output bit unused, output int vi,
                                    output int vq);
    unused = unused_in;
    if (one && index < 2) unused = index == 0;
    vi = unused ? 1431 : 2036;
    vq = unused ? 16 : 1024;
    if (one && index == 0) vq = 36;
    if (one && index == 1) vq = 1054;
  endfunction

  function automatic logic [63:0] code_half(int c);
    interval_t iv = intervals[plan_slot[c][code_plan[c]]];
    int index = code_pos[c];
    bit unused = (index < 128) ? iv.unused[index] : chance(50);
    bit scripted_unused;
    int amplitude = (index >= iv.burst_from && index <= iv.burst_to) ? iv.burst_noise : iv.noise;
    int vi, vq;
    logic [63:0] w = '0;
    if (index >> iv.cpm == iv.quiet_minislot) amplitude = 0;
    if (iv.extreme == 2) begin
      vi = -2048;
      vq = -2048;
    end else if (iv.extreme >= 5) begin
      flat_code(iv.extreme == 6, index, unused, scripted_unused, vi, vq);
      unused = scripted_unused;
    end else if (iv.extreme >= 3) begin
      scripted_code(iv.extreme == 4, index, scripted_unused, vi, vq);
      unused = scripted_unused;
    end else if (iv.extreme != 0) begin
      vi = code_extremes[rnd(0, code_extremes.size() - 1)];
      vq = code_extremes[rnd(0, code_extremes.size() - 1)];
    end else begin
      int m = modulation_at(iv, index);
      vi = clamp((unused ? 0 : point(m, 0)) + rnd(-amplitude, amplitude), -2048, 2047);
      vq = clamp((unused ? 0 : point(m, 1)) + rnd(-amplitude, amplitude), -2048, 2047);
    end
    w[63] = 1;
    w[62:59] = c % 12;
    w[58] = index == 0;
    w[57] = unused;
    w[56] = iv.frame_start && (index == 0 || iv.frame_junk);
    w[55:53] = iv.tag;
    w[52:41] = vi;
    w[40:29] = vq;
    return w;
  endfunction

  function automatic logic [28:0] chip_half(int c);
    interval_t iv = intervals[plan_slot[c][chip_plan[c]]];
    int index = chip_pos[c];
    int amplitude = iv.chip_noise;
    int vi, vq;
    logic [28:0] w = '0;
    if (iv.chip_burst != 0 && index >= 32 && index < 96) amplitude = iv.chip_burst;
    if (iv.extreme != 0) begin
      vi = chip_extremes[rnd(0, chip_extremes.size() - 1)];
      vq = chip_extremes[rnd(0, chip_extremes.size() - 1)];
    end else begin
      vi = clamp(rnd(-amplitude, amplitude), -512, 511);
      vq = clamp(rnd(-amplitude, amplitude), -512, 511);
    end
    w[28] = 1;
    w[27:24] = c % 12;
    w[23] = index == 0;
    w[22:20] = iv.tag;
    w[19:10] = vi;
    w[9:0] = vq;
    return w;
  endfunction

  // LANE SCHEDULER
  function automatic int pick_code(int lane);
    int base = lane * 12;
    int ready[$];
    if (priority_channel[lane] >= 0 && code_ready(priority_channel[lane])) begin
      int c = priority_channel[lane];
      priority_channel[lane] = -1;
      return c;
    end
    if (code_policy[lane] == 2) begin
      int c;
      if (pattern_size[lane] == 0) return -1;
      c = pattern[lane][pattern_index[lane]];
      if (c < 0 || code_plan[c] >= plan_size[c]) begin
        pattern_index[lane] = (pattern_index[lane] + 1) % pattern_size[lane];
        return -1;
      end
      if (!code_ready(c)) return -1;
      pattern_index[lane] = (pattern_index[lane] + 1) % pattern_size[lane];
      return c;
    end
    if (chance(code_idle[lane])) return -1;
    for (int k = 0; k < 12; k++)
      if (code_ready(base + (rr_pointer[lane] + k) % 12)) ready.push_back(base + (rr_pointer[lane] + k) % 12);
    if (ready.size() == 0) return -1;
    if (code_policy[lane] == 1) return ready[rnd(0, ready.size() - 1)];
    rr_pointer[lane] = (ready[0] - base + 1) % 12;
    return ready[0];
  endfunction

  function automatic int pick_chip(int lane);
    int base = lane * 12;
    int best = -1;
    if (chance(chip_idle[lane])) return -1;
    for (int k = 0; k < 12; k++)
      if (chip_greedy[base + k] && chip_ready(base + k) && chance(60)) return base + k;
    for (int k = 0; k < 12; k++) begin
      int c = base + (chip_rr[lane] + k) % 12;
      if (chip_ready(c) && (best < 0 || lead(c) < lead(best))) best = c;
    end
    if (best >= 0) chip_rr[lane] = (best - base + 1) % 12;
    return best;
  endfunction

  int cycle_codes[2];

  function automatic logic [63:0] lane_word(int lane);
    logic [63:0] w = {rnd32(), rnd32()};
    int c, k;
    w[63] = 0;
    w[28] = 0;
    if (junk_halves && chance(20)) begin
      w[63] = 1;
      w[62:59] = 12 + rnd(0, 3);
    end
    if (junk_halves && chance(20)) begin
      w[28] = 1;
      w[27:24] = 12 + rnd(0, 3);
    end
    cycle_codes[lane] = 0;
    if (!lanes_on) return w;
    c = pick_code(lane);
    if (c >= 0) begin
      w[63:29] = code_half(c)[63:29];
      cycle_codes[lane] = 1;
      code_pos[c]++;
      if (code_pos[c] >= intervals[plan_slot[c][code_plan[c]]].codes) begin
        code_plan[c]++;
        code_pos[c] = 0;
        skip_empty_codes(c);
      end
    end
    k = pick_chip(lane);
    if (k >= 0) begin
      w[28:0] = chip_half(k);
      chip_pos[k]++;
      if (chip_pos[k] >= intervals[plan_slot[k][chip_plan[k]]].chips) begin
        intervals[plan_slot[k][chip_plan[k]]].chips_done = now_edge();
        chip_plan[k]++;
        chip_pos[k] = 0;
        skip_empty_chips(k);
      end
    end
    return w;
  endfunction

  // DISTANCES IN THE PLAN
  function automatic int codes_to_frame_start(int c);
    int d = 0;
    for (int p = code_plan[c]; p < plan_size[c]; p++) begin
      if (planned(c, p).frame_start && planned(c, p).codes > 0 && !(p == code_plan[c] && code_pos[c] > 0))
        return d;
      d += planned(c, p).codes - ((p == code_plan[c]) ? code_pos[c] : 0);
    end
    return 1 << 20;
  endfunction

  function automatic int codes_since_frame_start(int c);
    int d = code_pos[c];
    for (int p = code_plan[c] - ((code_pos[c] == 0) ? 1 : 0); p >= 0; p--) begin
      if (p >= plan_size[c]) continue;
      if (p != code_plan[c]) d += planned(c, p).codes;
      if (planned(c, p).frame_start && planned(c, p).codes > 0) return d;
    end
    return 1 << 20;
  endfunction

  function automatic int codes_to_first(int c, int tag);
    int d = 0;
    for (int p = code_plan[c]; p < plan_size[c]; p++) begin
      if (planned(c, p).tag == tag && planned(c, p).codes > 0 && !(p == code_plan[c] && code_pos[c] > 0))
        return d;
      d += planned(c, p).codes - ((p == code_plan[c]) ? code_pos[c] : 0);
    end
    return 1 << 20;
  endfunction

  function automatic int chips_to_first(int c, int tag);
    int d = 0;
    for (int p = chip_plan[c]; p < plan_size[c]; p++) begin
      if (planned(c, p).tag == tag && planned(c, p).chips > 0 && !(p == chip_plan[c] && chip_pos[c] > 0))
        return d;
      d += planned(c, p).chips - ((p == chip_plan[c]) ? chip_pos[c] : 0);
    end
    return 1 << 20;
  endfunction

  function automatic int next_frame_plan(int c);
    for (int p = code_plan[c] + ((code_pos[c] > 0) ? 1 : 0); p < plan_size[c]; p++)
      if (planned(c, p).frame_start && planned(c, p).codes > 0) return p;
    return -1;
  endfunction

  // PACKETS
  function automatic logic [63:0] read_packet(int what, int c, int minislot, int selector, int tag);
    logic [63:0] p = '0;
    p[63:62] = 0;
    p[61:60] = what;
    p[59:55] = c;
    p[54:49] = minislot;
    p[48:47] = selector;
    p[46:39] = tag;
    return p;
  endfunction

  function automatic logic [63:0] descriptor_packet(int c, int frame, int slot, int tag, int first, int last,
                                                    int modulation);
    logic [63:0] p = '0;
    p[63:62] = 1;
    p[59:55] = c;
    p[54:53] = frame;
    p[52:51] = slot;
    p[50:43] = tag;
    p[42:37] = first;
    p[36:31] = last;
    p[30:28] = modulation;
    return p;
  endfunction

  function automatic logic [63:0] interval_packet(int c, int at, int env_floor, int k_env, int window,
                                                  int code_floor, int k_unused, int k_active);
    logic [63:0] p = '0;
    p[63:62] = 2;
    p[59:55] = c;
    p[54:52] = at;
    p[51:40] = env_floor;
    p[39:32] = k_env;
    p[31:29] = window;
    p[28:17] = code_floor;
    p[16:9] = k_unused;
    p[8:1] = k_active;
    return p;
  endfunction

  function automatic logic [63:0] frame_packet(int c, int at, int cpm, int k, int threshold, int hits);
    logic [63:0] p = '0;
    p[63:62] = 3;
    p[59:55] = c;
    p[54:52] = at;
    p[51:49] = cpm;
    p[48:45] = k - 1;
    p[44:21] = threshold;
    p[20:13] = hits;
    return p;
  endfunction

  // A packet for a channel above 23, which the block refuses and counts. From release 1.6 a read request
  // among them is also answered, as a bad request.
  function automatic logic [63:0] refused_packet();
    logic [63:0] p = {rnd32(), rnd32()};
    p[59:55] = 24 + rnd(0, 7);
    return p;
  endfunction

  bit junk_fields = 0;

  // Fills the bits that no field uses, which the block must ignore.
  function automatic logic [63:0] with_junk(logic [63:0] p);
    logic [63:0] j = {rnd32(), rnd32()};
    if (!junk_fields) return p;
    case (p[63:62])
      2'd0: p[38:0] = j[38:0];
      2'd1: p[27:0] = j[27:0];
      2'd2: p[0] = j[0];
      default: p[12:0] = j[12:0];
    endcase
    return p;
  endfunction

  // MAC DRIVER
  logic [63:0] mac_queue[$];
  int mac_gap = 0;
  int packets_accepted = 0;
  logic [63:0] history_packet[$];
  longint history_edge[$];
  int read_tag = 0;
  int mac_reads_queued = 0;

  function automatic void send(logic [63:0] p);
    mac_queue.push_back(with_junk(p));
    if (p[63:62] == 0) mac_reads_queued++;
  endfunction

  always @(negedge clk_mac) begin
    if (mac_queue.size() > 0 && !chance(mac_gap)) begin
      mac_valid <= 1;
      mac_data <= mac_queue[0];
    end else begin
      mac_valid <= 0;
      mac_data <= {rnd32(), rnd32()};
    end
  end

  // READ TRACKING
  read_expect outstanding[$];
  bit drops_allowed = 0;
  int answer_word = 0;
  logic [47:0] answer_seen;
  int answers_checked = 0;
  int status_good = 0, status_no_data = 0, status_bad = 0;
  int mac_edges = 0;                         // rising edges of clk_mac since the start
  int map_wait_core = 0;                     // longest run of cycles in which the lane holds the read's bank
  bit map_answer_timed = 0;                  // map reads accepted now carry the upper bound
  int map_delay_low = 1 << 30, map_delay_high = -1;
  int map_delays_seen = 0;
  int map_delay_last = -1;
  int counters_answers = 0;
  logic [31:0] last_counters;                // data of the last counters answer
  bit unknown_answer_timed = 0;              // reads for a channel above 23 accepted now are uncontended
  int unknown_delay_low = 1 << 30, unknown_delay_high = -1;
  int unknown_delays_seen = 0;
  int unknown_answered = 0;

  function automatic int reads_unanswered();
    return outstanding.size() + mac_reads_queued;
  endfunction

  function automatic void accept_packet(logic [63:0] p);
    packets_accepted++;
    if (trace_packets)
      $display("%0t accepted %h at edge %0d, refused %0d", $realtime, p, model.edge_count, model.refused_packets);

    if (history_packet.size() > 64) begin
      void'(history_packet.pop_front());
      void'(history_edge.pop_front());
    end
    if (p[63:62] == 0) begin
      read_expect r;
      mac_reads_queued--;
      r = model.read_accepted(p, mac_edges);
      // Refused traffic does not keep its reads for channels above 23 within the 4 unanswered reads that
      // the MAC may have, so they may find the read queue full.
      r.may_drop = drops_allowed || r.channel > 23;
      if (r.what == 0 && map_answer_timed)
        r.header_latest = mac_edges + model.map_answer_latest(map_wait_core);
      if (r.channel > 23 && unknown_answer_timed) r.header_latest = mac_edges + model.bad_answer_last;
      outstanding.push_back(r);
    end else model.apply_packet(p);
    history_packet.push_back(p);
    history_edge.push_back(model.last_take_edge);
  endfunction

  // Reads that found the read queue full get no answer.
  function automatic void prune_dropped();
    for (int i = outstanding.size() - 1; i >= 0; i--)
      if (outstanding[i].dropped) outstanding.delete(i);
  endfunction

  function automatic void take_status(logic [15:0] w);
    model.status_taken();
    if (answer_word == 0) begin
      prune_dropped();
      if (outstanding.size() == 0) begin
        fail($sformatf("status word %h with no read outstanding", w));
        return;
      end
      while (outstanding.size() > 1 && outstanding[0].may_drop && outstanding[0].drop_unknown &&
             {2'(outstanding[0].what), 8'(outstanding[0].tag)} != {w[15:14], w[11:4]})
        model.read_dropped(outstanding.pop_front());
      outstanding[0].open = 0;
      outstanding[0].header_edge = mac_edges;
      answer_seen[47:32] = w;
      if (outstanding[0].what == 0) check_map_answer_time(outstanding[0]);
      else if (outstanding[0].channel > 23 && outstanding[0].header_latest >= 0)
        check_unknown_answer_time(outstanding[0]);
    end else if (answer_word == 1) answer_seen[31:16] = w;
    else answer_seen[15:0] = w;
    answer_word++;
    if (trace_packets) $display("%0t status word %h", $realtime, w);
    if (answer_word == 3) begin
      read_expect r = outstanding.pop_front();
      answer_word = 0;
      answers_checked++;
      if (r.channel > 23) unknown_answered++;
      case (answer_seen[45:44])
        2'd0: status_good++;
        2'd1: status_no_data++;
        default: status_bad++;
      endcase
      if (r.what == 2) begin
        string problem = model.check_counters(r, answer_seen[31:0]);
        counters_answers++;
        last_counters = answer_seen[31:0];
        if (answer_seen[47:32] !== {2'd2, 2'd0, 8'(r.tag), 4'd0})
          problem = $sformatf("header %h, expected %h", answer_seen[47:32], {2'd2, 2'd0, 8'(r.tag), 4'd0});
        if (problem != "") fail($sformatf("counters read tag=%0d: %s", r.tag, problem));
      end else begin
        if (r.what == 0 && r.channel == late_channel && answer_seen[45:44] == 0) check_late_map(r);
        if (!r.accepts(answer_seen)) begin
          string options = "";
          for (int i = 0; i < r.values.size() && i < 4; i++)
            options = {options, $sformatf(" %h/%h", r.values[i], r.masks[i])};
          fail($sformatf("read what=%0d channel=%0d minislot=%0d selector=%0d tag=%0d answered %h, expected one of%s",
                         r.what, r.channel, r.minislot, r.selector, r.tag, answer_seen, options));
        end
      end
    end
  endfunction

  // MAP ANSWER TIMING
  function automatic void check_map_answer_time(read_expect r);
    int delay = mac_edges - r.accepted_edge;
    if (r.accepted_edge < 0) return;
    if (delay < model.map_answer_first)
      fail($sformatf("map read channel=%0d tag=%0d answered at clk_mac edge %0d after the request, earliest is %0d",
                     r.channel, r.tag, delay, model.map_answer_first));
    if (r.header_latest >= 0 && mac_edges > r.header_latest)
      fail($sformatf("map read channel=%0d tag=%0d answered at clk_mac edge %0d after the request, latest is %0d",
                     r.channel, r.tag, delay, r.header_latest - r.accepted_edge));
    map_delay_last = delay;
    if (r.header_latest - r.accepted_edge == model.map_answer_last) begin
      if (delay < map_delay_low) map_delay_low = delay;
      if (delay > map_delay_high) map_delay_high = delay;
      map_delays_seen++;
    end
  endfunction

  // An uncontended answer to a read for a channel above 23 comes at a bad-request answer's time.
  function automatic void check_unknown_answer_time(read_expect r);
    int delay = mac_edges - r.accepted_edge;
    if (delay < model.bad_answer_first || mac_edges > r.header_latest)
      fail($sformatf("read channel=%0d tag=%0d answered at clk_mac edge %0d after the request, expected %0d to %0d",
                     r.channel, r.tag, delay, model.bad_answer_first, model.bad_answer_last));
    if (delay < unknown_delay_low) unknown_delay_low = delay;
    if (delay > unknown_delay_high) unknown_delay_high = delay;
    unknown_delays_seen++;
  endfunction

  // Declares the reads still open at quiescence as dropped.
  function automatic void settle_drops();
    prune_dropped();
    while (outstanding.size() > 0 && outstanding[0].may_drop && outstanding[0].drop_unknown && answer_word == 0)
      model.read_dropped(outstanding.pop_front());
  endfunction

  // MAC SIDE MONITOR
  int stat_ready_mode = 0;  // 0 always, 1 random, 2 held low
  int ready_waits = 0;

  // Outputs are judged once the first reset has acted, because flops start from unknown values.
  bit judge = 0;

  // The MAC reset reaches the MAC side through a synchronizer that samples it, so the MAC side takes
  // packets and shows status words at the first two clk_mac edges after rst_mac_n falls. The packets are
  // lost, because the core side flushes the packet queue from its own second edge on, and the status
  // words belong to answers written before the assertion.
  int mac_reset_edges = 0;      // clk_mac edges since rst_mac_n fell, up to 3
  bit mac_clear_due = 0;        // a MAC reset alone that has not yet cleared the reads
  int packets_lost_at_reset = 0;
  int words_taken_at_reset = 0;

  function automatic bit ports_held_low();
    return !rst_core_n || (!rst_mac_n && mac_reset_edges >= 2);
  endfunction

  always @(posedge clk_mac) begin
    model.edge_due = core_edge_due();
    mac_edges++;
    model.note_mac_edge();
    prune_dropped();
    mac_reset_edges = rst_mac_n ? 0 : mac_reset_edges < 3 ? mac_reset_edges + 1 : 3;
    if (!judge) ;
    else if (!rst_core_n || mac_reset_edges > 2) begin
      if (mac_ready !== 1'b0) fail("mac_ready high while a reset is active");
      if (stat_valid !== 1'b0) fail("stat_valid high while a reset is active");
    end else begin
      if ($isunknown(mac_ready) || $isunknown(stat_valid)) fail("mac_ready or stat_valid unknown");
      if (mac_valid && !mac_ready) ready_waits++;
      if (mac_valid && mac_ready && !rst_mac_n) lose_packet();
      else if (mac_valid && mac_ready) begin
        accept_packet(mac_data);
        void'(mac_queue.pop_front());
      end
      if (stat_valid && stat_ready) begin
        if (!rst_mac_n) words_taken_at_reset++;
        take_status(stat_data);
      end
    end
    if (mac_clear_due && mac_reset_edges == 2) begin
      mac_clear_due = 0;
      model.mac_reset();
      outstanding.delete();
      answer_word = 0;
    end
  end

  // A packet taken at the first two clk_mac edges of a MAC reset. A test that empties its queue at the
  // assertion may still drive the packet it drove before.
  function automatic void lose_packet();
    packets_lost_at_reset++;
    if (trace_packets) $display("%0t lost %h at the MAC reset", $realtime, mac_data);
    if (mac_queue.size() == 0) return;
    if (mac_queue[0][63:62] == 0) mac_reads_queued--;
    void'(mac_queue.pop_front());
  endfunction

  always @(negedge clk_mac) begin
    if (judge && ports_held_low()) begin
      if (mac_ready !== 1'b0) fail("mac_ready high while a reset is active");
      if (stat_valid !== 1'b0) fail("stat_valid high while a reset is active");
    end
    case (stat_ready_mode)
      0: stat_ready <= 1;
      1: stat_ready <= chance(60);
      default: stat_ready <= 0;
    endcase
  end

  // The ports fall with the assertion of the core reset itself, and at the second clk_mac edge after
  // the assertion of the MAC reset alone.
  always @(negedge rst_core_n) begin
    #0.001;
    if (judge && !rst_core_n && (mac_ready !== 1'b0 || stat_valid !== 1'b0))
      fail($sformatf("mac_ready %b, stat_valid %b just after a core reset assertion", mac_ready, stat_valid));
  end

  always @(posedge clk_mac) begin
    #0.001;
    if (judge && rst_core_n && mac_reset_edges == 2 && (mac_ready !== 1'b0 || stat_valid !== 1'b0))
      fail($sformatf("mac_ready %b, stat_valid %b just after the second clk_mac edge of a MAC reset", mac_ready,
                     stat_valid));
  end

  always @(posedge mac_ready or posedge stat_valid)
    if (judge && (!rst_core_n || mac_reset_edges > 2))
      fail($sformatf("mac_ready %b, stat_valid %b rose while a reset is active", mac_ready, stat_valid));

  // Both ports stay low at the first two clk_mac edges after a release, the time the reset synchronizers in clk_mac
  // take. The ports are sampled at the edge and the resets looked at 50 ps later, so that a release that comes
  // with the edge counts it as the first.
  int core_release_edges = 0;  // clk_mac edges since rst_core_n rose
  int mac_release_edges = 0;   // clk_mac edges since rst_mac_n rose
  int core_alone_releases = 0, mac_alone_releases = 0;

  always @(posedge clk_mac) begin
    logic ready, valid;
    ready = mac_ready;
    valid = stat_valid;
    #0.05;
    core_release_edges = !rst_core_n ? 0 : core_release_edges < 3 ? core_release_edges + 1 : 3;
    mac_release_edges = !rst_mac_n ? 0 : mac_release_edges < 3 ? mac_release_edges + 1 : 3;
    if (judge && core_release_edges == 1 && mac_release_edges == 3) core_alone_releases++;
    if (judge && mac_release_edges == 1 && core_release_edges == 3) mac_alone_releases++;
    if (judge && rst_core_n && rst_mac_n && (core_release_edges <= 2 || mac_release_edges <= 2) &&
        (ready !== 1'b0 || valid !== 1'b0))
      fail($sformatf("mac_ready %b, stat_valid %b at clk_mac edge %0d after rst_core_n and %0d after rst_mac_n rose",
                     ready, valid, core_release_edges, mac_release_edges));
  end

  // CORE SIDE: MODEL STEP AND OUTPUT CHECK
  longint direct_latency[2] = '{0, 0};
  int words_checked = 0;
  bit measuring = 0, measured = 0;
  longint measure_codes = 0, measure_cycles = 0;
  real measure_start, measure_end;
  bit count_window = 0;

  int trace_channel = -1;

  always @(posedge clk_core) begin
    if (trace_channel >= 0 && demod_valid && rst_core_n) begin
      logic [63:0] w;
      w = demod_data[64 * (trace_channel / 12) +: 64];
      if (w[28] && w[27:24] == trace_channel % 12)
        $display("edge %0d chip first %b tag %0d", model.edge_count + 1, w[23], w[22:20]);
      if (w[63] && w[62:59] == trace_channel % 12 && (w[58] || model.code_next[trace_channel] >= 126))
        $display("edge %0d code first %b frame %b tag %0d next %0d", model.edge_count + 1, w[58], w[56], w[55:53],
                 model.code_next[trace_channel]);
    end
    // The core reset leaves the design two edges after rst_core_n rises (its synchronizer).
    if (!rst_core_n) core_edges_released = 0;
    else if (core_edges_released < 3) core_edges_released++;
    if (!rst_mac_n) mac_edges_released = 0;
    else if (mac_edges_released < 3) mac_edges_released++;
    model.queue_live = core_edges_released >= 3 && mac_edges_released >= 3;
    model.clock(core_edges_released < 3, demod_valid, demod_data);
    if (late_channel >= 0) note_late_code();
    core_step_time = $realtime;
    if (model.race_seen) begin
      fail($sformatf("bench stimulus race: %s", model.race_text));
      model.race_seen = 0;
    end
    if (rst_core_n && demod_valid && count_window) begin
      if (cycle_codes[0] && cycle_codes[1] && !measured) begin
        if (!measuring) measure_start = $realtime;
        measuring = 1;
        measure_cycles++;
        measure_codes += 2;
        measure_end = $realtime;
      end else if (measuring) measured = 1;
    end
  end

  always @(negedge clk_core) begin
    if (!judge) ;
    else if (scan_out !== 6'd0) fail($sformatf("scan_out %h in functional operation", scan_out));
    if (!judge) ;
    else if (!rst_core_n) begin
      if (erase_valid !== 1'b0) fail("erase_valid high during core reset");
    end else if (erase_valid !== model.out_valid) begin
      fail($sformatf("edge %0d: erase_valid %b, expected %b (expected word %h)", model.edge_count, erase_valid,
                     model.out_valid, model.out_word.word));
    end else if (!model.out_valid) begin
      if (erase_data !== 48'd0)
        fail($sformatf("edge %0d: erase_data %h while erase_valid is low", model.edge_count, erase_data));
    end else begin
      if (erase_data !== model.out_word.word)
        fail($sformatf("edge %0d: erase_data %h, expected %h (last code at edge %0d%s)", model.edge_count,
                       erase_data, model.out_word.word, model.out_word.last_edge,
                       model.same_tag_edge == model.out_word.last_edge ?
                       ", both stored envelope results carry its tag and differ" : ""));
      else begin
        words_checked++;
        if (late_channel >= 0 && erase_data[47:46] != 2'b11 && erase_data[45:41] == late_channel &&
            late_edge.exists(model.out_word.last_edge))
          note_late_word();
        if (model.out_direct) begin
          int k;
          k = (erase_data[47:46] == 2'b01) ? 0 : 1;
          if (model.edge_count - model.out_word.last_edge > direct_latency[k])
            direct_latency[k] = model.edge_count - model.out_word.last_edge;
        end
      end
    end
    if (forced_words.size() > 0) begin
      demod_valid <= 1;
      demod_data <= forced_words.pop_front();
      cycle_codes = '{0, 0};
    end else if (chance(invalid_words)) begin
      demod_valid <= 0;
      demod_data <= {rnd32(), rnd32(), rnd32(), rnd32()};
      cycle_codes = '{0, 0};
    end else begin
      logic [63:0] w0, w1;
      w0 = lane_word(0);
      w1 = lane_word(1);
      demod_valid <= 1;
      demod_data <= {w1, w0};
      if (debug_words > 0 && lanes_on) begin
        debug_words--;
        $display("edge %0d lane0 %h lane1 %h", model.edge_count + 1, w0, w1);
      end
    end
  end

  // RESETS
  logic [127:0] forced_words[$];       // lane words driven ahead of the stream plans
  int core_edges_released = 0;         // clk_core edges since rst_core_n rose, up to 3
  int mac_edges_released = 0;          // clk_core edges since rst_mac_n rose, up to 3
  bit force_release_words = 0;         // the next exact core reset ends with frame_starts_at_release

  // A first code that starts a frame, on lane 0 channel 10, at each of the first three edges after
  // the core reset ends: only the third may be taken.
  task automatic frame_starts_at_release();
    logic [63:0] w;
    w = '0;
    w[63] = 1;
    w[62:59] = 4'd10;
    w[58] = 1;
    w[57] = 1;
    w[56] = 1;
    repeat (3) forced_words.push_back({64'd0, w});
  endtask

  task automatic core_reset_assert();
    wait_clear_of_edges();
    if (trace_packets) $display("%0t core reset at edge %0d", $realtime, model.edge_count);
    rst_core_n = 0;
    model.core_reset();
    outstanding.delete();
    answer_word = 0;
  endtask

  // Packets accepted shortly before a MAC reset may or may not be applied. With the core side in reset
  // nothing is taken, and the reads are cleared at once.
  task automatic mac_reset_assert();
    wait_clear_of_edges();
    rst_mac_n = 0;
    if (!rst_core_n) begin
      model.mac_reset();
      outstanding.delete();
      answer_word = 0;
    end else mac_clear_due = 1;
    for (int i = 0; i < history_packet.size(); i++)
      if (history_edge[i] >= model.edge_count && rst_core_n) begin
        logic [63:0] p = history_packet[i];
        if (p[59:55] <= 23 && p[63:62] != 0) fail($sformatf("bench: packet %h in flight at a MAC reset", p));
      end
  endtask

  task automatic release_core();
    do @(negedge clk_core); while (!clear_of_edges($realtime + 0.1));
    #0.1 rst_core_n = 1;
    if (trace_packets) $display("%0t core reset released after edge %0d", $realtime, model.edge_count);
  endtask

  task automatic release_mac();
    do @(negedge clk_mac); while (!clear_of_edges($realtime + 0.1));
    #0.1 rst_mac_n = 1;
  endtask

  // Offset after a falling edge of a reset's own clock at which a reset of the given length can end, with its
  // assertion and release clear of every edge, or -1 where none lies within 2 ns of the edge.
  function automatic real release_offset(real falling_edge, real hold_ns);
    for (int step = 0; step < 7; step++) begin
      real release_at = falling_edge + 0.1 + 0.3 * step;
      if (clear_of_edges(release_at) && clear_of_edges(release_at - hold_ns)) return 0.1 + 0.3 * step;
    end
    return -1.0;
  endfunction

  // Holds the core reset for exactly the given time, ending just after a clk_core falling edge.
  task automatic core_reset_exact(real hold_ns);
    int cycles = $ceil(hold_ns / core_period);
    real after;
    do begin
      @(negedge clk_core);
      after = release_offset($realtime + cycles * core_period, hold_ns);
    end while (after < 0.0);
    #(cycles * core_period + after - hold_ns);
    core_reset_assert();
    #(hold_ns - after - 0.9);
    if (force_release_words) frame_starts_at_release();
    force_release_words = 0;
    #(after + 0.9);
    rst_core_n = 1;
  endtask

  task automatic mac_reset_exact(real hold_ns);
    int cycles = $ceil(hold_ns / mac_period);
    real after;
    do begin
      @(negedge clk_mac);
      after = release_offset($realtime + cycles * mac_period, hold_ns);
    end while (after < 0.0);
    #(cycles * mac_period + after - hold_ns);
    mac_reset_assert();
    #(hold_ns);
    rst_mac_n = 1;
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_mac(int n);
    repeat (n) @(posedge clk_mac);
  endtask

  task automatic wait_mac_idle();
    while (mac_queue.size() > 0) @(posedge clk_mac);
    while (model.edge_count <= model.queue_take_edge + 2) @(posedge clk_core);
  endtask

  task automatic wait_answers(int limit = 4000);
    int n = 0;
    while ((outstanding.size() > 0 || mac_reads_queued > 0 || mac_queue.size() > 0) && n < limit) begin
      @(posedge clk_mac);
      n++;
    end
    if (n >= limit) settle_drops();
    if (outstanding.size() > 0) begin
      read_expect r = outstanding[0];
      fail($sformatf("%0d reads never answered, first what=%0d channel=%0d minislot=%0d tag=%0d", outstanding.size(),
                     r.what, r.channel, r.minislot, r.tag));
    end
  endtask

  task automatic wait_lanes_done(int limit = 400000);
    int n = 0;
    while (!all_done() && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    if (n >= limit) fail("stream plan did not finish");
    wait_core(40);
  endtask

  // SETTINGS PACKETS
  typedef struct {
    int env_floor, k_env, window, code_floor, k_unused, k_active;
  } profile_t;

  profile_t profile[24];
  int frame_cpm[24], frame_k[24], frame_threshold[24], frame_hits[24];

  function automatic profile_t normal_profile();
    profile_t p;
    p.env_floor = rnd(150, 260);
    p.k_env = rnd(12, 20);
    p.window = rnd(2, 5);
    p.code_floor = rnd(20, 60);
    p.k_unused = rnd(12, 24);
    p.k_active = rnd(10, 30);
    return p;
  endfunction

  function automatic logic [63:0] profile_packet(int c, int at);
    profile_t p = profile[c];
    return interval_packet(c, at, p.env_floor, p.k_env, p.window, p.code_floor, p.k_unused, p.k_active);
  endfunction

  function automatic void normal_frame(int c, int cpm, int k);
    frame_cpm[c] = cpm;
    frame_k[c] = k;
    frame_threshold[c] = rnd(60, 400) * (1 << cpm) * k;
    frame_hits[c] = chance(50) ? 0 : rnd(1, ((1 << cpm) * k + 1) / 2);
  endfunction

  function automatic logic [63:0] frame_settings_packet(int c, int at);
    return frame_packet(c, at, frame_cpm[c], frame_k[c], frame_threshold[c], frame_hits[c]);
  endfunction

  // Sends the first frame's settings and descriptors before the lanes start.
  task automatic configure_start(int first, int last);
    for (int c = first; c <= last; c++) begin
      if (plan_size[c] == 0) continue;
      send(profile_packet(c, 0));
      send(frame_settings_packet(c, 0));
    end
    for (int c = first; c <= last; c++) send_descriptors_first(c);
    wait_mac_idle();
  endtask

  function automatic void send_descriptors_first(int c);
    int p = next_frame_plan(c);
    interval_t iv;
    if (p < 0) return;
    iv = intervals[plan_slot[c][p]];
    for (int s = 0; s < iv.bursts; s++)
      send(descriptor_packet(c, (model.frame_tag[c] + 1) % 4, s, iv.burst_tag[s], iv.burst_first[s], iv.burst_last[s],
                             iv.burst_mod[s]));
    intervals[plan_slot[c][p]].descriptors_sent = 1;
  endfunction

  // AGENT
  bit agent_descriptors = 0;
  int agent_read_chance = 0;
  int agent_settings_chance = 0;
  bit agent_quiet = 0;
  int refused_descriptors_chance = 0;
  bit agent_reads_map_only = 0;
  int refused_sent = 0;

  function automatic void agent_read();
    int what = rnd(0, 9);
    int c = rnd(0, 23);
    read_tag = (read_tag + 1) % 256;
    if (agent_reads_map_only || what < 5) send(read_packet(0, c, rnd(0, 63), 0, read_tag));
    else if (what < 8) send(read_packet(1, c, 0, rnd(0, 3), read_tag));
    else if (what < 9) send(read_packet(2, c, 0, 0, read_tag));
    else send(read_packet(3, c, rnd(0, 63), rnd(0, 3), read_tag));
  endfunction

  function automatic bit settings_safe(int c, int at);
    return chips_to_first(c, at) >= 64 && codes_to_first(c, at) >= 64;
  endfunction

  function automatic void agent_step();
    if (agent_quiet || !rst_core_n || !rst_mac_n) return;
    if (mac_queue.size() > 2) return;
    for (int c = 0; c < 24; c++) begin
      if (agent_descriptors) begin
        int p = next_frame_plan(c);
        if (p >= 0 && !planned(c, p).descriptors_sent && codes_to_frame_start(c) >= 64 &&
            codes_since_frame_start(c) >= 12 && (model.in_step[c] || code_plan[c] > 0)) begin
          int tag = (model.frame_tag[c] + 1) % 4;
          interval_t iv = intervals[plan_slot[c][p]];
          for (int s = 0; s < iv.bursts; s++)
            send(descriptor_packet(c, tag, s, iv.burst_tag[s], iv.burst_first[s], iv.burst_last[s], iv.burst_mod[s]));
          if (chance(refused_descriptors_chance)) begin
            send(descriptor_packet(c, chance(50) ? model.frame_tag[c] : (model.frame_tag[c] + 2) % 4,
                                   rnd(0, 3), rnd(0, 255), rnd(0, 63), rnd(0, 63), rnd(0, 7)));
            refused_sent++;
          end
          intervals[plan_slot[c][p]].descriptors_sent = 1;
          return;
        end
      end
    end
    if (agent_settings_chance > 0 && chance(agent_settings_chance)) begin
      int c = rnd(0, 23);
      int p = code_plan[c] + 2;
      bit frame_kind = chance(50);
      if (p < plan_size[c] && model.in_step[c] && !frame_kind && !model.chip_pending[c] &&
          !model.code_pending[c]) begin
        int at = planned(c, p).tag;
        if (settings_safe(c, at)) begin
          profile[c] = normal_profile();
          send(profile_packet(c, at));
        end
      end
      // frame settings keep the stream's interval count and change the rest
      if (p < plan_size[c] && model.in_step[c] && frame_kind && !model.frame_pending[c]) begin
        int at = planned(c, p).tag;
        if (codes_to_first(c, at) >= 48 && codes_to_frame_start(c) >= 48) begin
          normal_frame(c, rnd(0, 7), model.intervals[c]);
          send(frame_settings_packet(c, at));
        end
      end
    end
    if (agent_read_chance > 0 && chance(agent_read_chance) && reads_unanswered() < 4) agent_read();
  endfunction

  always @(posedge clk_mac) agent_step();

  // WATCHDOG
  real watchdog_ns = 6.0e5;

  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
    $finish;
  end

  // COMMON START
  task automatic reset_both();
    wait_clear_of_edges();
    rst_core_n = 0;
    rst_mac_n = 0;
    model.core_reset();
    model.mac_reset();
    wait_mac(4);
    judge = 1;
    wait_mac(16);
    release_core();
    release_mac();
    wait_mac(4);
  endtask

  task automatic finish_test();
    agent_quiet = 1;
    wait_answers();
    wait_core(30);
    if (model.race_seen) fail(model.race_text);
    $display("test %s: %0d words checked (%0d trellis, %0d RS, %0d overflow, %0d merges), %0d lost, %0d answers checked",
             test_name, words_checked, model.trellis_out, model.rs_out, model.overflow_out, model.merges,
             model.lost_words, answers_checked);
    $display("codes taken %0d, chips taken %0d, packets accepted %0d, %0d cycles held by mac_ready",
             model.codes_taken, model.chips_taken, packets_accepted, ready_waits);
    $display("answers good/no data/bad %0d/%0d/%0d", status_good, status_no_data, status_bad);
    $display("reads for unknown channels: %0d answered, %0d dropped", unknown_answered, model.unknown_dropped);
    $display("counters answers %0d, %0d at a known capture edge, %0d behind a map read that waited",
             model.counters_checked, model.counters_exact, model.counters_behind_wait);
    $display("capture edges with an event: %0d lost, %0d refused, %0d dropped; saturated reads %0d/%0d/%0d",
             model.capture_events[0], model.capture_events[1], model.capture_events[2], model.saturated_reads[0],
             model.saturated_reads[1], model.saturated_reads[2]);
    if (counters_answers != model.counters_checked) fail("a counters answer went unchecked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Reads every settings selector and the counters of one channel.
  task automatic read_one(int what, int c, int minislot, int selector);
    while (reads_unanswered() >= 4) @(posedge clk_mac);
    read_tag = (read_tag + 1) % 256;
    send(read_packet(what, c, minislot, selector, read_tag));
  endtask

  task automatic read_all(int c);
    for (int s = 0; s < 4; s++) read_one(1, c, 0, s);
    read_one(2, c, 0, 0);
    wait_answers();
  endtask

  // TESTS
  task automatic lanes_start(int warmup = 150);
    int keep[2] = code_idle;
    code_idle = '{100, 100};
    lanes_on = 1;
    wait_core(warmup);
    code_idle = keep;
  endtask

  task automatic wait_channels_done(int first, int last, int limit = 400000);
    int n = 0;
    bit done = 0;
    while (!done && n < limit) begin
      done = 1;
      for (int c = first; c <= last; c++)
        if (!plan_done(c)) done = 0;
      @(posedge clk_core);
      n++;
    end
    if (n >= limit) fail("stream plan did not finish");
  endtask

  // Sends interval and frame settings with activation at tag 0 once each channel is safely clear of it.
  task automatic resend_settings(int first, int last);
    bit done[24];
    int left = 0;
    for (int c = first; c <= last; c++) begin
      done[c] = plan_done(c);
      if (!done[c]) left++;
    end
    while (left > 0) begin
      @(posedge clk_mac);
      for (int c = first; c <= last; c++)
        if (!done[c] && mac_queue.size() < 2 && settings_safe(c, 0) && codes_to_frame_start(c) >= 48) begin
          send(profile_packet(c, 0));
          send(frame_settings_packet(c, 0));
          done[c] = 1;
          left--;
        end
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    clear_plans();
    for (int c = 0; c < 24; c++) begin
      int cpm = rnd(1, 4);
      profile[c] = normal_profile();
      normal_frame(c, cpm, 2);
      add_frames(c, 4, 2, cpm);
    end
    code_policy = '{0, 1};
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 30;
    agent_settings_chance = 6;
    lanes_start(150);
    count_window = 1;
    wait_lanes_done();
    count_window = 0;
    if (measure_cycles < 5000) fail($sformatf("sustained window only %0d cycles", measure_cycles));
    $display("FIGURE code_msps %0.2f", measure_codes / ((measure_end - measure_start + core_period) / 1000.0));
    $display("FIGURE flag_latency_cycles %0d", direct_latency[0]);
    $display("FIGURE rs_latency_cycles %0d", direct_latency[1]);
    if (direct_latency[0] == 0 || direct_latency[1] == 0) fail("no uncontended trellis or RS word");
    if (direct_latency[0] > 10 || direct_latency[1] > 12) fail("latency over budget");
    if (model.trellis_out == 0 || model.rs_out == 0) fail("workload gave no trellis or RS words");
    finish_test();
  endtask

  // RESETS
  task automatic fresh_channel_at_release(int c);
    clear_channel_plan(c);
    add_frames(c, 4, 1, frame_cpm[c]);
    priority_channel[c / 12] = c;
  endtask

  function automatic void clear_channel_plan(int c);
    plan_size[c] = 0;
    code_plan[c] = 0;
    code_pos[c] = 0;
    chip_plan[c] = 0;
    chip_pos[c] = 0;
  endfunction

  function automatic void forget_descriptors();
    for (int c = 0; c < 24; c++)
      for (int p = code_plan[c]; p < plan_size[c]; p++) intervals[plan_slot[c][p]].descriptors_sent = 0;
  endfunction

  task automatic after_core_reset_checks();
    read_all(0);
    read_all(11);
    read_one(0, 5, rnd(0, 63), 0);
    read_one(0, 17, rnd(0, 63), 0);
    wait_answers();
  endtask

  task automatic test_resets();
    int far_ahead[] = '{4, 9, 16, 21};
    clear_plans();
    for (int c = 0; c < 24; c++) begin
      int cpm = rnd(1, 3);
      profile[c] = normal_profile();
      normal_frame(c, cpm, 1);
      if (c != 11 && c != 23) add_frames(c, 12, 1, cpm);
    end
    foreach (far_ahead[i]) begin
      int c = far_ahead[i];
      chip_greedy[c] = 1;
      for (int p = 0; p < plan_size[c]; p++) intervals[plan_slot[c][p]].chip_burst = 300;
    end
    code_idle = '{10, 10};
    code_policy = '{1, 0};
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 20;
    lanes_start(150);
    wait_core(2500);

    // core reset alone at its minimum length, with frame starts at the first three edges after it
    agent_quiet = 1;
    wait_mac_idle();
    wait_answers();
    force_release_words = 1;
    fork
      core_reset_exact(256.0);
      begin
        wait_core(2);
        read_tag = (read_tag + 1) % 256;
        send(read_packet(1, 0, 0, 1, read_tag));
        wait_core(20);
        fresh_channel_at_release(11);
        fresh_channel_at_release(23);
      end
    join
    forget_descriptors();
    after_core_reset_checks();
    resend_settings(0, 23);
    agent_quiet = 0;
    wait_core(3000);

    // MAC reset alone at its minimum length
    agent_quiet = 1;
    wait_mac_idle();
    wait_answers();
    fork
      mac_reset_exact(256.0);
      begin
        wait_mac(2);
        read_tag = (read_tag + 1) % 256;
        send(read_packet(1, 3, 0, 2, read_tag));
      end
    join
    wait_answers();
    read_all(3);
    read_one(2, 0, 0, 0);
    agent_quiet = 0;
    wait_core(2000);

    // both together, longer
    agent_quiet = 1;
    wait_mac_idle();
    @(negedge clk_core);
    #(1.3);
    core_reset_assert();
    mac_reset_assert();
    read_tag = (read_tag + 1) % 256;
    send(read_packet(2, 0, 0, 0, read_tag));
    wait_mac(40);
    fork
      release_core();
      release_mac();
    join
    forget_descriptors();
    wait_answers();
    after_core_reset_checks();
    resend_settings(0, 23);
    agent_quiet = 0;
    wait_core(2500);

    // MAC reset alone, longer, then core reset alone, longer
    agent_quiet = 1;
    wait_mac_idle();
    @(negedge clk_mac);
    #(2.7);
    mac_reset_assert();
    wait_mac(37);
    release_mac();
    read_all(7);
    agent_quiet = 0;
    wait_core(1500);
    agent_quiet = 1;
    wait_mac_idle();
    @(posedge clk_core);
    #(2.0);
    core_reset_assert();
    wait_mac(53);
    release_core();
    forget_descriptors();
    after_core_reset_checks();
    resend_settings(0, 23);
    agent_quiet = 0;
    wait_lanes_done();
    $display("releases watched at the MAC ports: %0d of the core reset alone, %0d of the MAC reset alone",
             core_alone_releases, mac_alone_releases);
    if (core_alone_releases < 2 || mac_alone_releases < 2) fail("a reset released alone was not watched");
    finish_test();
  endtask

  // RESET SWEEP
  // A release is in step with its own clock when it comes at least 0.1 ns after and 1 ns before a rising edge.
  function automatic bit release_in_step(real at, bit core, bit mac);
    real phase;
    if (core) begin
      phase = at - core_low - core_period * $floor((at - core_low) / core_period);
      if (phase < 0.1 || phase > core_period - 1.0) return 0;
    end
    if (mac) begin
      phase = at - mac_start - mac_period / 2.0;
      phase = phase - mac_period * $floor(phase / mac_period);
      if (phase < 0.1 || phase > mac_period - 1.0) return 0;
    end
    return 1;
  endfunction

  bit answer_open_at_reset = 0;   // the answer in flight when the last sweep reset fell
  int answer_words_at_reset = 0;
  read_expect first_open_at_reset;  // the read of that answer
  int reset_edge = 0;             // last clk_core edge before the last sweep reset

  // Holds the chosen resets low for exactly the minimum length, starting a fraction of a nanosecond from now
  // and moved later only as far as needed to release each in step with its own clock.
  task automatic minimum_reset(bit core, bit mac);
    real delay = 0.2;
    while (!release_in_step($realtime + delay + 256.0, core, mac) || !clear_of_edges($realtime + delay) ||
           !clear_of_edges($realtime + delay + 256.0))
      delay += 0.3;
    if (delay > 4.0) fail($sformatf("no in-step release within %0.1f ns", delay));
    #(delay);
    answer_open_at_reset = outstanding.size() > 0;
    answer_words_at_reset = answer_word;
    first_open_at_reset = answer_open_at_reset ? outstanding[0] : null;
    reset_edge = model.edge_count;
    if (core) core_reset_assert();
    if (mac) mac_reset_assert();
    #(256.0);
    if (core) rst_core_n = 1;
    if (mac) rst_mac_n = 1;
  endtask

  // Both resets from the start of simulation, at exactly the minimum length. They fall near 2 ns, before the
  // first clk_core edge, at the nearest time from which their release is in step with both clocks.
  task automatic reset_both_minimum();
    real start = 2.0;
    #(0.1);
    for (int step = 1; step <= 30 && !(release_in_step(start + 256.0, 1, 1) && clear_of_edges(start + 256.0));
         step++)
      start = 2.0 + ((step % 2) ? -0.1 : 0.1) * ((step + 1) / 2);
    #(start - 0.1);
    rst_core_n = 0;
    rst_mac_n = 0;
    model.core_reset();
    model.mac_reset();
    // From a random start, a reset derived from a flop that starts at 0 has no falling edge, so the flops it
    // drives clear only at their first clock edge. Outputs are judged from just after that edge.
    @(posedge clk_mac);
    #0.1 judge = 1;
    #(start + 256.0 - $realtime);
    if (!release_in_step($realtime, 1, 1)) fail("first release not in step with the clocks");
    rst_core_n = 1;
    rst_mac_n = 1;
  endtask

  int swept_applied = 0, swept_lost = 0, swept_later = 0, swept_at_reset = 0;
  int swept_complete = 0, swept_cut = 0, swept_unseen = 0;

  task automatic sweep_settle();
    int n = 0;
    while (mac_ready !== 1'b1 && n < 64) begin
      @(posedge clk_mac);
      n++;
    end
    if (n >= 64) fail("mac_ready still low 64 clk_mac cycles after the release");
    wait_mac_idle();
    read_one(2, 0, 0, 0);
    read_one(1, rnd(0, 23), 0, 3);
    wait_answers();
  endtask

  // One refused packet (channel above 23), so its effect is one count in the refused counter, and from
  // release 1.6 an answer if it is a read request. Offset -1 puts the reset after the clk_mac falling edge
  // that drives the packet. A core reset holds mac_ready low at the write edge, so the packet must be taken
  // once after the release, and a MAC reset alone takes it at its first clk_mac edge and loses it. Offset 0
  // puts the reset after the write edge (the entry and the write pointer hold it), offsets 1 and 2 after
  // the clk_core edges at which the two synchronizer stages take the write pointer, 3 after the core's read
  // edge, which applies the packet, and 4 and 5 after it. A MAC reset alone lets the core take packets at
  // its first two clk_core edges and flushes the rest.
  task automatic sweep_packet(bit core, bit mac, int offset);
    int accepted = packets_accepted;
    int lost = packets_lost_at_reset;
    int take = -1;
    bit taken;
    send(refused_packet());
    if (offset < 0) @(negedge clk_mac);
    else begin
      wait (packets_accepted > accepted);
      take = model.packet_last_take;
      repeat (offset) @(posedge clk_core);
    end
    minimum_reset(core, mac);
    taken = packets_accepted > accepted;
    if (packets_lost_at_reset > lost) swept_at_reset++;
    else if (!taken) swept_later++;
    else if (mac && !core) begin
      if (take <= reset_edge + 2) swept_applied++;
      else swept_lost++;
    end
    sweep_settle();
    if (trace_packets)
      $display("sweep packet offset %0d core %b mac %b: %s", offset, core, mac,
               packets_lost_at_reset > lost ? "lost at the MAC reset" : !taken ? "taken after the release" :
               core ? "cleared by the core reset" :
               take <= reset_edge + 2 ? "taken by the core" : "flushed from the queue");
  endtask

  int capture_before = 0, capture_cut = 0, capture_done = 0;

  // A counters read with refused packets ahead of it and behind it, and a reset in the cycle after the
  // clk_core edge at the given distance from its capture edge. Either reset clears the counters, so the
  // next counters answer is 0 whether or not the read was captured or answered.
  task automatic sweep_capture(bit core, bit mac, int offset);
    int accepted;
    int capture;
    read_expect counters_read;
    repeat (3) send(refused_packet());
    // a read request among them is answered first (release 1.6)
    if (reads_unanswered() > 0) wait_answers();
    accepted = packets_accepted + mac_queue.size();
    read_tag = (read_tag + 1) % 256;
    send(read_packet(2, 0, 0, 0, read_tag));
    repeat (3) send(refused_packet());
    wait (packets_accepted > accepted);
    counters_read = outstanding[outstanding.size() - 1];
    capture = counters_read.take_edge + 1;
    while (model.edge_count < capture + offset) begin
      @(posedge clk_core);
      #0.05;
    end
    minimum_reset(core, mac);
    mac_queue.delete();
    mac_reads_queued = 0;
    // from release 1.6 a read behind it may still be open after the counters answer
    if (offset < 0) capture_before++;
    else if (first_open_at_reset == counters_read) capture_cut++;
    else capture_done++;
    sweep_settle();
    if (last_counters !== 32'd0)
      fail($sformatf("counters %h after a reset %0d edges from a capture edge", last_counters, offset));
  endtask

  // One read request, and the reset after the given number of edges of either clock from its write edge. The
  // request reaches the core as a packet does (clk_core offsets 1 to 3). A map answer's header is written into
  // the status queue at clk_core offset 10 and its data words at 11 and 12 (interface specification, Map-read
  // answer timing), counters and settings a few edges earlier. The answer's write pointer then passes two
  // synchronizer stages at clk_mac edges and the MAC reads one word at each edge after them, which clk_mac
  // offsets 2 to 7 hit for counters and settings and 4 to 10 for a map word, with clk_core at 6.666 to 8.695 ns.
  task automatic sweep_answer(bit core, bit mac, bit mac_edges_count, int offset, int what, int channel = -1);
    int accepted = packets_accepted;
    read_tag = (read_tag + 1) % 256;
    send(read_packet(what, channel >= 0 ? channel : rnd(0, 23), rnd(0, 63), rnd(0, 3), read_tag));
    wait (packets_accepted > accepted);
    if (mac_edges_count) repeat (offset) @(posedge clk_mac);
    else repeat (offset) @(posedge clk_core);
    minimum_reset(core, mac);
    if (!answer_open_at_reset) swept_complete++;
    else if (answer_words_at_reset > 0) swept_cut++;
    else swept_unseen++;
    sweep_settle();
  endtask

  // A map read held in the read queue through a MAC reset: the lane reads its bank in every cycle for 780 ns,
  // until well after the release, so a read queue that survived the reset would answer then.
  task automatic sweep_read_queue(int offset);
    int accepted = packets_accepted;
    int target = -1, blocker = -1;
    for (int a = 0; a < 24; a++)
      for (int b = 0; b < 24; b++)
        if (target < 0 && shares_bank(a, b)) begin
          target = a;
          blocker = b;
        end
    if (target < 0) begin
      fail("no channel pair shares a bank for the read queue step");
      return;
    end
    forced_words.delete();
    repeat ($ceil(780.0 / core_period))
      forced_words.push_back(blocker < 12 ? {64'd0, spent_code(blocker)} : {spent_code(blocker), 64'd0});
    read_tag = (read_tag + 1) % 256;
    send(read_packet(0, target, rnd(0, 63), 0, read_tag));
    wait (packets_accepted > accepted);
    repeat (offset) @(posedge clk_core);
    minimum_reset(0, 1);
    wait (forced_words.size() == 0);
    wait_core(20);
    sweep_settle();
  endtask

  task automatic test_resetsweep();
    int busy[] = '{0, 9, 12, 21};
    int capture_last;
    clear_plans();
    foreach (busy[i]) begin
      int c = busy[i];
      profile[c] = normal_profile();
      normal_frame(c, 2, 2);
      add_frames(c, 3, 2, 2);
    end
    code_idle = '{20, 20};
    stat_ready_mode = 0;

    // from a random start state, both resets at the minimum length
    reset_both_minimum();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 20;
    lanes_start(100);
    wait_lanes_done();
    agent_quiet = 1;
    agent_read_chance = 0;
    read_all(0);
    read_one(0, 12, rnd(0, 63), 0);
    wait_answers();

    for (int offset = 4; offset <= 7; offset++) sweep_read_queue(offset);

    // MAC reset, core reset, then both, each at the minimum length in every cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind > 0;
      bit mac = kind != 1;
      for (int offset = -1; offset <= 5; offset++) begin
        wait_core(rnd(0, 3));
        sweep_packet(core, mac, offset);
      end
      for (int offset = 0; offset <= 12; offset++)
        for (int what = 0; what < 2; what++) begin
          wait_core(rnd(0, 3));
          sweep_answer(core, mac, 0, offset, what ? 1 + offset % 2 : 0);
        end
      for (int offset = 1; offset <= 12; offset++)
        for (int what = 0; what < 2; what++) begin
          wait_core(rnd(0, 3));
          sweep_answer(core, mac, 1, offset, what ? 1 + offset % 2 : 0);
        end
    end
    // A MAC reset, a core reset and both around the capture edge of a counters read. The answer's header is
    // written at the edge after the capture and the MAC has taken all three words within five clk_mac cycles of
    // that, so the sweep ends two clk_core edges later.
    capture_last = 2 + $ceil(5.0 * mac_period / core_period);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -3; offset <= capture_last; offset++) begin
        wait_core(rnd(0, 3));
        sweep_capture(kind > 0, kind != 1, offset);
      end
    $display("swept counters reads: %0d reset before the capture, %0d after it with the answer open, %0d answered",
             capture_before, capture_cut, capture_done);
    if (capture_before == 0 || capture_cut == 0 || capture_done == 0) fail("the sweep missed a step of a counters read");
    $display("swept packets: %0d taken by the core and %0d flushed at a MAC reset, %0d taken after the release,",
             swept_applied, swept_lost, swept_later);
    $display("  %0d lost at the first clk_mac edges of a MAC reset", swept_at_reset);
    $display("first two clk_mac edges of MAC resets: %0d packets lost, %0d status words taken", packets_lost_at_reset,
             words_taken_at_reset);
    $display("swept answers: %0d complete before the reset, %0d cut after their first word, %0d lost before it",
             swept_complete, swept_cut, swept_unseen);
    $display("releases watched at the MAC ports: %0d of the core reset alone, %0d of the MAC reset alone",
             core_alone_releases, mac_alone_releases);
    if (core_alone_releases < 25 || mac_alone_releases < 25) fail("a reset released alone was not watched");
    if (swept_later != 2 || swept_at_reset != 1)
      fail($sformatf("%0d packets held off by mac_ready and %0d lost at a MAC reset, expected 2 and 1", swept_later,
                     swept_at_reset));
    if (swept_applied == 0 || swept_lost == 0 || swept_complete == 0 || swept_cut == 0 || swept_unseen == 0 ||
        words_taken_at_reset == 0)
      fail("the sweep missed a stage of the transfer");
    unknown_channel_resets();
    finish_test();
  endtask

  // A read for a channel above 23 of every what, and a MAC reset, a core reset or both at each clk_mac edge
  // of its answer: before the header is taken, between its words and after the last.
  task automatic unknown_channel_resets();
    int complete[3] = '{0, 0, 0};
    int cut[3] = '{0, 0, 0};
    int unseen[3] = '{0, 0, 0};
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 1; offset <= 8; offset++) begin
        wait_core(rnd(0, 3));
        sweep_answer(kind > 0, kind != 1, 1, offset, offset % 4, 24 + rnd(0, 7));
        if (!answer_open_at_reset) complete[kind]++;
        else if (answer_words_at_reset > 0) cut[kind]++;
        else unseen[kind]++;
      end
    $display("swept answers for unknown channels (MAC, core, both reset): %0d/%0d/%0d complete, %0d/%0d/%0d cut,",
             complete[0], complete[1], complete[2], cut[0], cut[1], cut[2]);
    $display("  %0d/%0d/%0d lost before the header", unseen[0], unseen[1], unseen[2]);
    for (int kind = 0; kind < 3; kind++)
      if (complete[kind] == 0 || cut[kind] == 0 || unseen[kind] == 0)
        fail("the sweep of unknown channels missed a stage of the answer");
  endtask

  // CROSSING
  task automatic test_crossing();
    clear_plans();
    for (int c = 0; c < 24; c += 12) begin
      profile[c] = normal_profile();
      normal_frame(c, 2, 1);
      add_frames(c, 3, 1, 2);
    end
    code_idle = '{30, 30};
    reset_both();
    configure_start(0, 23);
    lanes_start(150);
    stat_ready_mode = 1;
    for (int k = 0; k < 64; k++) begin
      bit mac_side = k % 2 == 0;
      real offset = 0.053 + (k / 2) * 0.51;
      // traffic in flight: refused packets and reads
      for (int n = 0; n < 5 + k % 4; n++) begin
        logic [63:0] p = {rnd32(), rnd32()};
        p[59:55] = 24 + rnd(0, 7);
        if (p[63:62] == 0) p[63:62] = 1;
        send(p);
        if (n % 2 == 0 && reads_unanswered() < 3) begin
          read_tag = (read_tag + 1) % 256;
          send(read_packet(rnd(1, 2), rnd(0, 23), 0, rnd(0, 3), read_tag));
        end
      end
      wait_mac(3 + k % 3);
      @(posedge clk_mac);
      #(offset);
      if (trace_packets) $display("%0t crossing step %0d: %s reset asserted", $realtime, k, mac_side ? "MAC" : "core");
      if (mac_side) mac_reset_assert();
      else core_reset_assert();
      mac_queue.delete();
      mac_reads_queued = 0;
      wait_mac(16 + k % 3);
      if (mac_side) release_mac();
      else release_core();
      // exactly-once check of packets accepted after release
      wait_mac(2);
      read_one(2, 0, 0, 0);
      wait_answers();
      for (int n = 0; n < 3; n++) begin
        logic [63:0] p = {rnd32(), rnd32()};
        p[59:55] = 24 + rnd(0, 7);
        if (p[63:62] == 0) p[63:62] = 2;
        send(p);
      end
      read_one(2, 0, 0, 0);
      read_one(1, 12, 0, 3);
      wait_answers();
      if (!mac_side) begin
        forget_descriptors();
        resend_settings(0, 23);
        wait_mac_idle();
      end
    end
    stat_ready_mode = 0;
    lanes_on = 0;
    $display("first two clk_mac edges of MAC resets: %0d packets lost, %0d status words taken", packets_lost_at_reset,
             words_taken_at_reset);
    finish_test();
  endtask

  // MAP READS
  task automatic test_mapread();
    clear_plans();
    for (int c = 0; c < 24; c++) begin
      profile[c] = normal_profile();
      normal_frame(c, 1, 1);
      if (c == 5 || c == 17) begin
        interval_t lead_in = new_interval(0, 0, 1);
        plan_push(c, lead_in);
        add_frames(c, 5, 1, 1);
      end else add_frames(c, 6, 1, 1);
    end
    code_policy = '{0, 1};
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 60;
    agent_reads_map_only = 1;
    lanes_start(150);
    // reads around frame boundaries of the target channels
    while (!all_done()) begin
      @(posedge clk_mac);
      for (int t = 0; t < 4; t++) begin
        int c = (t == 0) ? 5 : (t == 1) ? 4 : (t == 2) ? 17 : 20;
        int d = codes_to_frame_start(c);
        if (d <= 3 && reads_unanswered() < 4) begin
          read_tag = (read_tag + 1) % 256;
          send(read_packet(0, c, rnd(0, 2), 0, read_tag));
        end
      end
    end
    wait_core(40);
    map_answer_timing();
    finish_test();
  endtask

  // A code of channel c past its index 127: the model ignores it, but it still reads its bank.
  function automatic logic [63:0] spent_code(int c);
    logic [63:0] w = '0;
    w[63] = 1;
    w[62:59] = c % 12;
    w[57] = chance(50);
    w[55:53] = rnd(0, 7);
    w[52:29] = rnd32();
    return w;
  endfunction

  // The codes of b read the bank that a map read of a uses.
  function automatic bit shares_bank(int a, int b);
    return a != b && a / 12 == b / 12 && (a % 12 >= 8) == (b % 12 >= 8) && model.frame_completed[a] &&
           model.frame_tag[b] % 2 == (model.frame_tag[a] + 3) % 2 && model.code_next[b] >= 128;
  endfunction

  task automatic map_answer_timing();
    int target[2] = '{-1, -1};
    int blocker[2] = '{-1, -1};
    int busy[] = '{4, 6, 5, 2, 3};
    int idle[] = '{4, 2, 3, 6, 1};
    lanes_on = 0;
    agent_read_chance = 0;
    agent_quiet = 1;
    wait_answers();
    wait_core(40);

    // no contention, one read at a time at varied clock phases
    map_answer_timed = 1;
    map_wait_core = 0;
    for (int n = 0; n < 48; n++) begin
      wait_core(rnd(0, 15));
      read_one(0, rnd(0, 23), rnd(0, 63), 0);
      wait_answers();
    end
    if (map_delays_seen < 48) fail($sformatf("only %0d uncontended map answers timed", map_delays_seen));
    $display("map answer header at clk_mac edges %0d to %0d after the request, uncontended", map_delay_low,
             map_delay_high);

    // the lane holds the read's bank in runs of busy[s] cycles separated by idle[s] free ones
    for (int a = 0; a < 24; a++)
      for (int b = 0; b < 24; b++)
        if (target[a / 12] < 0 && shares_bank(a, b)) begin
          target[a / 12] = a;
          blocker[a / 12] = b;
        end
    if (target[0] < 0 || target[1] < 0) fail("no channel pair shares a bank for the contention reads");
    foreach (busy[s]) begin
      int slowest = 0;
      for (int phase = 0; phase < 8; phase++) begin
        int lane = (s + phase) % 2;
        if (target[lane] < 0) continue;
        forced_words.delete();
        for (int i = 0; i < 800; i++) begin
          logic [63:0] w = (i % (busy[s] + idle[s]) < busy[s]) ? spent_code(blocker[lane]) : 64'd0;
          forced_words.push_back(lane ? {w, 64'd0} : {64'd0, w});
        end
        map_wait_core = busy[s];
        wait_core(phase);
        read_one(0, target[lane], rnd(0, 63), 0);
        read_one(2, 0, 0, 0);
        repeat (4) send(refused_packet());
        wait_answers();
        if (map_delay_last > slowest) slowest = map_delay_last;
        forced_words.delete();
        wait_core(20);
      end
      $display("map answer header at clk_mac edge %0d at the latest with the bank held %0d cycles in %0d", slowest,
               busy[s], busy[s] + idle[s]);
    end
    // a read for a channel above 23 of every what right behind a map read that waits
    for (int n = 0; n < 8; n++) begin
      int lane = n % 2;
      if (target[lane] < 0) continue;
      forced_words.delete();
      for (int i = 0; i < 800; i++) begin
        logic [63:0] w = (i % 10 < 6) ? spent_code(blocker[lane]) : 64'd0;
        forced_words.push_back(lane ? {w, 64'd0} : {64'd0, w});
      end
      map_wait_core = 6;
      wait_core(n);
      read_one(0, target[lane], rnd(0, 63), 0);
      read_one(n / 2, 24 + rnd(0, 7), rnd(0, 63), rnd(0, 3));
      wait_answers();
      forced_words.delete();
      wait_core(20);
    end
    $display("reads for unknown channels behind a map read that waited: %0d", model.unknown_behind_wait);
    if (model.unknown_behind_wait == 0)
      fail("no read for a channel above 23 behind a map read that waited for its bank");
    map_answer_timed = 0;
    map_wait_core = 0;
    if (model.counters_behind_wait == 0) fail("no counters read behind a map read that waited for its bank");
    writes_at_frame_start(3);
    writes_at_frame_start(15);
  endtask

  // A code of channel c at the given index, all unused; only the last two carry energy.
  function automatic logic [127:0] plain_code(int c, int index);
    logic [63:0] w = '0;
    w[63] = 1;
    w[62:59] = c % 12;
    w[58] = index == 0;
    w[57] = 1;
    w[56] = index == 0;
    if (index >= 126) begin
      w[52:41] = 12'h800;
      w[40:29] = 12'h800;
    end
    return c < 12 ? {64'd0, w} : {w, 64'd0};
  endfunction

  // Map reads of the last minislot issued just after a frame start, while the old frame's last writes to
  // that word are still in the lane: the read must wait for them. The read's take edge is fixed by the
  // MAC edge that accepts it, and the frame start is moved over it in steps of one cycle.
  task automatic writes_at_frame_start(int c);
    forced_words.push_back(plain_code(c, 0));
    for (int offset = 0; offset < 8; offset++) begin
      int accepted;
      for (int index = 1; index < 126; index++) forced_words.push_back(plain_code(c, index));
      while (forced_words.size() > 0) @(posedge clk_core);
      accepted = packets_accepted;
      read_one(0, c, 63, 0);
      wait (packets_accepted > accepted);
      repeat (offset) forced_words.push_back('0);
      for (int index = 126; index < 129; index++) forced_words.push_back(plain_code(c, index % 128));
      wait_answers();
    end
  endtask

  // ACTIVATION
  // Lone chip_first and code_first events drive the activation of every channel's settings, and settings
  // reads between them show which copy is in effect.
  function automatic logic [63:0] event_code(int c, bit frame_first, int tag);
    logic [63:0] w = '0;
    w[63] = 1;
    w[62:59] = c % 12;
    w[58] = 1;
    w[57] = 1;
    w[56] = frame_first;
    w[55:53] = tag;
    return w;
  endfunction

  function automatic logic [63:0] event_chip(int c, int tag);
    logic [63:0] w = '0;
    w[28] = 1;
    w[27:24] = c % 12;
    w[23] = 1;
    w[22:20] = tag;
    return w;
  endfunction

  // One event for each channel, each in its own cycle, then the stream falls quiet.
  task automatic drive_events(int kind, int tags[24]);
    for (int c = 0; c < 24; c++) begin
      logic [63:0] w;
      case (kind)
        0: w = event_chip(c, tags[c]);
        1: w = event_code(c, 0, tags[c]);
        default: w = event_code(c, 1, 0);
      endcase
      forced_words.push_back(c < 12 ? {64'd0, w} : {w, 64'd0});
    end
    while (forced_words.size() > 0) @(posedge clk_core);
    wait_core(12);
  endtask

  task automatic read_selector(int selector);
    for (int c = 0; c < 24; c++) read_one(1, c, 0, selector);
    wait_answers();
  endtask

  task automatic send_interval_all(int at[24]);
    for (int c = 0; c < 24; c++) begin
      profile[c] = normal_profile();
      profile[c].window = rnd(0, 7);
      send(profile_packet(c, at[c]));
    end
    wait_mac_idle();
  endtask

  task automatic send_frame_all(int at[24]);
    for (int c = 0; c < 24; c++) begin
      normal_frame(c, rnd(0, 7), rnd(1, 16));
      frame_hits[c] = rnd(1, 255);
      send(frame_settings_packet(c, at[c]));
    end
    wait_mac_idle();
  endtask

  task automatic activation_sweep();
    int at[24], near[24], later[24];
    clear_plans();
    reset_both();

    // interval settings, out of step: tags one bit away from A first, then A on each side in turn, and
    // again with every bit of A inverted
    for (int pass = 0; pass < 2; pass++) begin
      foreach (at[c]) at[c] = pass ? 7 - (c + c / 8) % 8 : (c + c / 8) % 8;
      send_interval_all(at);
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        foreach (near[c]) near[c] = at[c] ^ (1 << bit_index);
        drive_events(0, near);
        drive_events(1, near);
      end
      read_selector(0);
      drive_events(0, at);
      read_selector(0);
      read_selector(1);
      drive_events(1, at);
      read_selector(0);
      read_selector(1);
    end

    // a second packet replaces the first before either side takes it; the chip side then takes a third
    // before the code side has taken the second
    foreach (at[c]) at[c] = (at[c] + 3) % 8;
    foreach (later[c]) later[c] = (at[c] + 5) % 8;
    send_interval_all(at);
    send_interval_all(later);
    drive_events(0, at);
    drive_events(1, at);
    read_selector(0);
    drive_events(0, later);
    read_selector(0);
    foreach (near[c]) near[c] = (later[c] + 2) % 8;
    send_interval_all(near);
    drive_events(1, later);
    read_selector(0);
    drive_events(1, near);
    drive_events(0, near);
    read_selector(0);
    read_selector(1);

    // frame settings: frame starts before the arming code leave them pending, tags one bit away from A
    // do not arm them, and the code with A arms them for the next frame start
    for (int pass = 0; pass < 2; pass++) begin
      foreach (at[c]) at[c] = pass ? 6 - (c + c / 6) % 6 : 1 + (c + c / 6) % 6;
      send_frame_all(at);
      drive_events(2, at);
      drive_events(2, at);
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        foreach (near[c]) near[c] = at[c] ^ (1 << bit_index);
        drive_events(1, near);
      end
      drive_events(2, at);
      read_selector(1);
      read_selector(2);
      drive_events(1, at);
      read_selector(2);
      drive_events(2, at);
      read_selector(1);
      read_selector(2);
    end

    // a packet that arrives after the arming code must wait for its own A
    foreach (at[c]) at[c] = 1 + (c + 3) % 7;
    foreach (later[c]) later[c] = 1 + (at[c] + c % 5) % 7;
    send_frame_all(at);
    drive_events(1, at);
    send_frame_all(later);
    drive_events(2, at);
    read_selector(2);
    drive_events(1, later);
    drive_events(2, at);
    read_selector(1);
    read_selector(2);

    // activation at interval 0 arms and applies at the same frame start
    foreach (at[c]) at[c] = 0;
    send_frame_all(at);
    drive_events(2, at);
    read_selector(1);
    read_selector(2);
    $display("activation sweep: %0d answers checked", answers_checked);
  endtask

  // SETTINGS
  task automatic test_settings();
    int position[24];
    int changes[24];
    int active[$] = '{0, 1, 2, 3, 12, 13, 14, 15};
    int reach;
    activation_sweep();
    rng_state = RNG_START;
    clear_plans();
    @(negedge clk_core);
    #(1.3);
    foreach (active[i]) begin
      int c = active[i];
      profile[c] = normal_profile();
      normal_frame(c, 2, 2);
      add_frames(c, 18, 2, 2);
      max_lead[c] = 24;
      position[c] = i;
      changes[c] = 0;
    end
    style_burst_chance = 60;
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 0;
    lanes_start(120);
    // One change per channel at code positions i, i + 8, i + 16 ... Each channel takes a code in every fourth
    // cycle and its packet may wait up to 6.5 clk_mac cycles behind the other channels' packets, so a change may
    // start at as many positions as that time covers.
    reach = $ceil(6.5 * mac_period / (4.0 * core_period)) - 1;
    while (!all_done()) begin
      @(posedge clk_mac);
      foreach (active[i]) begin
        int c = active[i];
        int p = code_plan[c] + 2;
        if (p >= plan_size[c] || position[c] > 127) continue;
        if (code_pos[c] >= position[c] && code_pos[c] <= position[c] + reach && !model.chip_pending[c] &&
            !model.code_pending[c] &&
            mac_queue.size() < 2 && settings_safe(c, planned(c, p).tag)) begin
          if (changes[c] % 2 == 0) begin
            profile[c].window = rnd(0, 7);
            profile[c].env_floor = rnd(20, 400);
            profile[c].code_floor = rnd(5, 30);
          end else begin
            profile[c].window = (profile[c].window + 4) % 8;
            profile[c].code_floor = rnd(40, 120);
            profile[c].k_active = rnd(1, 60);
          end
          send(profile_packet(c, planned(c, p).tag));
          changes[c]++;
          position[c] += 8;
          if (c == 3 && changes[c] % 4 == 1 && p + 1 < plan_size[c] &&
              settings_safe(c, planned(c, p + 1).tag)) begin
            // replaced while pending
            profile[c] = normal_profile();
            send(profile_packet(c, planned(c, p + 1).tag));
          end
          if (changes[c] % 3 == 0 && !model.frame_pending[c] && codes_to_first(c, 1) >= 48) begin
            normal_frame(c, rnd(0, 7), 2);
            send(frame_settings_packet(c, 1));
            if (chance(50)) begin
              normal_frame(c, rnd(1, 4), 2);
              send(frame_settings_packet(c, 1));
            end
          end
          if (reads_unanswered() == 0) read_one(1, c, 0, rnd(0, 3));
        end
      end
    end
    wait_core(40);
    foreach (active[i])
      if (position[active[i]] <= 127)
        fail($sformatf("channel %0d reached only position %0d", active[i], position[active[i]]));
    read_all(0);
    read_all(13);
    finish_test();
  endtask

  // CODE SPLIT
  task automatic code_split();
    int counts[] = '{0, 1, 127, 128, 64, 0, 128, 1};
    clear_plans();
    profile[0] = normal_profile();
    normal_frame(0, 3, 2);
    for (int i = 0; i < counts.size(); i++) begin
      style_unused = -1;
      style_unused_count = counts[i];
      if (i % 2 == 0) begin
        interval_t iv = new_interval(0, 1, 3);
        random_bursts(iv);
        plan_push(0, iv);
      end else begin
        interval_t iv = new_interval(1, 0, 3);
        iv.bursts = planned(0, i - 1).bursts;
        iv.burst_first = planned(0, i - 1).burst_first;
        iv.burst_last = planned(0, i - 1).burst_last;
        iv.burst_mod = planned(0, i - 1).burst_mod;
        iv.burst_tag = planned(0, i - 1).burst_tag;
        plan_push(0, iv);
      end
    end
    max_lead[0] = 20;
    style_unused = 30;
    profile[12] = normal_profile();
    normal_frame(12, 5, 1);
    add_frames(12, 4, 1, 5);
    for (int c = 13; c < 19; c++) begin
      profile[c] = normal_profile();
      normal_frame(c, rnd(1, 3), 1);
      add_frames(c, 6, 1, frame_cpm[c]);
    end
    // lane 0 gives one channel every cycle, lane 1 repeats channel 12 at distances 1 to 7
    code_policy = '{2, 2};
    pattern[0][0] = 0;
    pattern_size[0] = 1;
    for (int d = 1; d <= 7; d++) begin
      pattern[1][pattern_size[1]++] = 12;
      for (int k = 1; k < d; k++) pattern[1][pattern_size[1]++] = 13 + (d + k) % 6;
    end
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 10;
    lanes_start(60);
    wait_channels_done(0, 0);
    wait_channels_done(12, 12);
    lanes_on = 0;
    wait_core(40);
    agent_quiet = 1;
    wait_answers();
    $display("code split: %0d words checked (%0d trellis, %0d RS), %0d answers checked", words_checked,
             model.trellis_out, model.rs_out, answers_checked);
  endtask

  // MERGES
  // One lane runs a single channel, whose RS words follow each other two cycles apart, and the other lane
  // eleven channels whose RS words come in a burst that fills the queue. Each burst is started so that it
  // ends just before the single channel reaches a chosen word, which then meets the single channel's word
  // before it as the queue's tail: the first minislot of a burst of the same tag or of another tag, the
  // first minislot of the next frame, or the minislot after one that carries no energy. The words of a
  // second burst of the tag and of the next frame are refused, below the tail's first byte or, after a
  // frame whose last burst is minislot 63 alone, in the tail's range. With the single channel on lane 1, a
  // twelfth channel takes every cycle after the bursts timed by the first of these, so that its RS words
  // come at the same edges as the single channel's.
  task automatic merge_phase(int single);
    int x = 12 * single;
    int other = 12 - x;
    int modulations[16] = '{2, 4, 0, 2, 4, 1, 2, 4, 3, 2, 4, 5, 2, 4, 6, 7};
    int tag = rnd(0, 254);
    int splits[32];
    for (int c = 0; c < 24; c++) clear_channel_plan(c);
    for (int f = 0; f < 32; f++) begin
      interval_t iv = new_interval(0, 1, 1);
      int split = 2 + f * 5 % 12;
      splits[f] = split;
      iv.quiet_minislot = (f % 2 == 0) ? split + 40 : -1;
      iv.bursts = 4;
      iv.burst_first = '{0, split, split + 16, split + 32};
      iv.burst_last = '{split - 1, split + 15, split + 31, 63};
      // minislot 63 alone, so that the next frame's first word lies in the range of this frame's last
      if (f % 4 == 3) begin
        iv.burst_first[3] = 63;
        iv.burst_last[2] = 62;
      end
      // whole bytes or 6 bits a minislot around the quiet minislot, so that the next word starts two bytes on
      iv.burst_mod = '{modulations[f % 16], (f + 3) % 8, modulations[(f + 5) % 16],
                       (f % 2 == 0) ? 2 + f % 4 : f % 8};
      iv.burst_tag = '{tag, tag, f % 4 == 2 ? tag + 1 : tag, tag};
      plan_push(x, iv);
    end
    for (int c = other; c < other + 12; c++)
      for (int f = 0; f < ((c == other + 11) ? 12 : 2); f++) begin
        interval_t iv = new_interval(0, 1, 1);
        iv.noise = 45;  // now and then a minislot without energy, so that bursts differ in length
        iv.bursts = 1;
        iv.burst_first[0] = 0;
        iv.burst_last[0] = 63;
        iv.burst_mod[0] = rnd(0, 7);
        iv.burst_tag[0] = rnd(0, 255);
        plan_push(c, iv);
      end
    for (int c = 0; c < 24; c++) send_descriptors_first(c);
    wait_mac_idle();
    pattern[single][0] = x;
    pattern_size[single] = 1;
    pattern_size[1 - single] = 256;
    for (int k = 0; k < 256; k++)
      pattern[1 - single][k] = k % 128 < 22 ? other + k % 11 : k > 128 + 22 && k < 128 + 45 ? other + 11 : -1;
    pattern_index[single] = 0;
    pattern_index[1 - single] = 60;  // idle until the first timed burst
    lanes_on = 1;
    // bursts timed by the single channel's position, so that their last RS words come just before the
    // single channel's word ahead of the chosen one
    fork
      begin
        int last_frame = -1, last_position = -1;
        while (lanes_on) begin
          @(posedge clk_core);
          if (code_plan[x] < plan_size[x] && (code_plan[x] != last_frame || code_pos[x] != last_position)) begin
            int f = code_plan[x];
            last_frame = f;
            last_position = code_pos[x];
            if (last_position == 2 * splits[f] + 9) pattern_index[1 - single] = single ? 128 : 0;
            if (last_position == (f % 2 ? 105 : 2 * splits[f] + 58)) pattern_index[1 - single] = 0;
          end
        end
      end
    join_none
    wait_channels_done(x, x);
    lanes_on = 0;
    wait_core(40);
  endtask

  // A lane 0 RS word that fits the queue's tail while a lane 0 trellis word of its edge is appended ahead of it.
  // Lane 0 alternates channels 5 and 4, so that channel 4's code 127, which ends an interval that hits, follows
  // channel 5's, which ends the last minislot of a burst that erases every minislot and never hits. Six lane 1
  // channels wait at code 127 and are let go when channel 5 reaches code 122, so that their words fill the
  // queue just before channel 5's word of minislot 62 becomes its tail.
  task automatic trellis_ahead_phase(int rounds);
    int cases = model.merge_cases[6];
    for (int c = 0; c < 24; c++) clear_channel_plan(c);
    profile[5] = '{env_floor: 4095, k_env: 255, window: 7, code_floor: 4095, k_unused: 255, k_active: 255};
    send(profile_packet(5, 0));
    for (int f = 0; f < 4 * rounds + 4; f++) begin
      interval_t iv = new_interval(0, 1, 1);
      iv.bursts = 0;
      plan_push(4, iv);
      iv.unused = '1;
      iv.noise = 600;
      iv.bursts = 1;
      iv.burst_first[0] = 0;
      iv.burst_last[0] = 63;
      iv.burst_mod[0] = f % 8;
      iv.burst_tag[0] = f;
      plan_push(5, iv);
    end
    for (int c = 12; c < 18; c++)
      for (int f = 0; f < rounds; f++) begin
        interval_t iv = new_interval(0, 1, 1);
        iv.bursts = 1;
        iv.burst_first[0] = 0;
        iv.burst_last[0] = 63;
        iv.burst_mod[0] = rnd(0, 7);
        iv.burst_tag[0] = rnd(0, 255);
        plan_push(c, iv);
      end
    for (int c = 0; c < 24; c++) send_descriptors_first(c);
    wait_mac_idle();
    pattern[0][0] = 5;
    pattern[0][1] = 4;
    pattern_size[0] = 2;
    for (int k = 0; k < 6; k++) pattern[1][k] = 12 + k;
    pattern_size[1] = 6;
    pattern_index = '{0, 0};
    lanes_on = 1;
    fork
      begin
        bit held = 0;
        while (lanes_on) begin
          @(posedge clk_core);
          if (!held && code_pos[12] == 127 && pattern_index[1] == 0) begin
            pattern[1][0] = -1;
            pattern_size[1] = 1;
            held = 1;
          end
          if (held && code_pos[5] == 122 && pattern_index[0] == 0) begin
            pattern[1][0] = 12;
            pattern_size[1] = 6;
            pattern_index[1] = 0;
            held = 0;
          end
        end
      end
    join_none
    wait_channels_done(12, 17);
    lanes_on = 0;
    wait_core(40);
    $display("lane 0 RS words fitting the tail behind a lane 0 trellis word of their edge: %0d in %0d rounds",
             model.merge_cases[6] - cases, rounds);
  endtask

  task automatic test_merges();
    clear_plans();
    for (int c = 0; c < 24; c++) begin
      profile[c] = '{env_floor: 4095, k_env: 255, window: 7, code_floor: 0, k_unused: 0, k_active: 0};
      frame_cpm[c] = 1;
      frame_k[c] = 1;
      frame_threshold[c] = 0;
      frame_hits[c] = 0;
    end
    code_policy = '{2, 2};
    reset_both();
    for (int c = 0; c < 24; c++) begin
      send(profile_packet(c, 0));
      send(frame_settings_packet(c, 0));
    end
    wait_mac_idle();
    agent_descriptors = 1;
    merge_phase(0);
    merge_phase(1);
    // The entries that a phase reaches depend on where the ring stands when it starts, which the clock ratio
    // moves, so phases are repeated, up to four more, while an entry has taken no merge.
    for (int extra = 0; extra < 4 && model.merge_entries != 8'hff; extra++) merge_phase(extra % 2);
    trellis_ahead_phase(6);
    $display("merges: %0d, at one past the tail %0d, inside the tail's range %0d, two bytes past %0d, other key %0d",
             model.merges, model.merge_cases[0], model.merge_cases[1], model.merge_cases[2], model.merge_cases[3]);
    $display("merge tests behind a word of the same edge %0d and %0d (lanes 1 and 0), after the tail left %0d",
             model.merge_cases[4], model.merge_cases[6], model.merge_cases[5]);
    $display("merges refused: %0d below the tail's first byte, %0d of another frame in range, %0d of another",
             model.refusals[0], model.refusals[1], model.refusals[2]);
    $display("  frame below");
    $display("queue entries that took a merge %b", model.merge_entries);
    // A merge inside the tail's range needs two bursts of one tag in a frame, so it is not a goal.
    for (int i = 0; i < 7; i++)
      if (i != 1 && model.merge_cases[i] == 0) fail("a corner case of the merge rule was not met");
    foreach (model.refusals[i]) if (model.refusals[i] == 0) fail("a merge that the rule refuses was not met");
    if (model.merge_entries != 8'hff) fail("a queue entry took no merge");
  endtask

  // MERGES ACROSS FRAMES
  // Channel 8 runs alone on lane 0 at one code a cycle and gives an RS word every other cycle, from one
  // burst of tag 9 over its 64 minislots in each frame. The twelve channels of lane 1 run at full rate, in
  // turn, so their RS words come in runs of twelve edges that fill the output queue, twelve edges apart.
  // Where lane 1 gives no word at the edges between, the first word of a frame meets the last word of the
  // frame before as the queue's tail (bytes 0 and 1 against 110 and 111) and must be refused. Every third
  // frame splits the burst in four of the same tag, each of which starts below the tail's first byte, and
  // every third ends with minislot 63 as a burst of its own, whose bytes the next frame's first word repeats.
  int loud_noise = 600;

  function automatic interval_t loud_interval(bit frame_start);
    interval_t iv = new_interval(0, frame_start, 1);
    iv.unused = '1;
    iv.noise = loud_noise;
    iv.burst_noise = loud_noise;
    iv.bursts = 1;
    iv.burst_first[0] = 0;
    iv.burst_last[0] = 63;
    iv.burst_mod[0] = rnd(0, 7);
    iv.burst_tag[0] = rnd(0, 255);
    return iv;
  endfunction

  task automatic merge_frames(int frames);
    int refused[3] = model.refusals;
    int merges = model.merges;
    int edges = 0, queued = 0, full = 0;
    clear_plans();
    for (int c = 0; c < 24; c++) begin
      profile[c] = '{env_floor: 0, k_env: 0, window: 0, code_floor: 0, k_unused: 0, k_active: 0};
      frame_cpm[c] = 1;
      frame_k[c] = 1;
      frame_threshold[c] = 0;
      frame_hits[c] = 0;
    end
    for (int f = 0; f < frames; f++) begin
      interval_t iv = loud_interval(1);
      iv.burst_mod = '{5, 5, 5, 5};
      iv.burst_tag = '{9, 9, 9, 9};
      if (f % 3 == 1) begin
        iv.bursts = 4;
        iv.burst_first = '{0, 16, 32, 48};
        iv.burst_last = '{15, 31, 47, 63};
      end else if (f % 3 == 2) begin
        iv.bursts = 2;
        iv.burst_first = '{0, 63, 0, 0};
        iv.burst_last = '{62, 63, 0, 0};
      end
      plan_push(8, iv);
    end
    for (int c = 12; c < 24; c++)
      for (int f = 0; f < frames / 12 + 2; f++) plan_push(c, loud_interval(1));
    // Channel 8 pauses for one cycle after code 1 of each frame, so that its frames take 129 cycles and
    // their words meet the runs of lane 1 at eight phases in turn.
    code_policy = '{2, 0};
    code_idle = '{0, 0};
    pattern[0][0] = -1;
    pattern_size[0] = 1;
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 0;
    lanes_start(150);
    for (int k = 0; k < 129; k++) pattern[0][k] = k == 2 ? -1 : 8;
    pattern_size[0] = 129;
    pattern_index[0] = 0;
    fork
      while (lanes_on) begin
        @(posedge clk_core);
        edges++;
        queued += model.queue.size();
        if (model.queue.size() >= QUEUE_DEPTH - 1) full++;
      end
    join_none
    wait_channels_done(8, 8);
    lanes_on = 0;
    wait_core(40);
    $display("merges across frames: %0d frames of channel 8, %0d merges, output queue %0.1f entries on average,",
             frames, model.merges - merges, real'(queued) / edges);
    $display("  full at %0d of %0d edges", full, edges);
    $display("  refused: %0d first words of a frame below the tail's first byte, %0d in the tail's range,",
             model.refusals[2] - refused[2], model.refusals[1] - refused[1]);
    $display("  %0d first words of a second burst of the tag", model.refusals[0] - refused[0]);
    if (model.refusals[2] == refused[2] || model.refusals[1] == refused[1] || model.refusals[0] == refused[0])
      fail("a word that the merge rule refuses was not met across frames");
  endtask

  task automatic test_mergeframes();
    merge_frames(48);
    finish_test();
  endtask

  // OVERLOAD
  // The merge tests and the merges across frames run first.
  task automatic test_overload();
    test_merges();
    merge_frames(48);
    rng_state = RNG_START;
    agent_descriptors = 0;
    clear_plans();
    @(negedge clk_core);
    #(1.3);
    style_burst_chance = 100;
    style_burst_noise = 2000;
    style_noise = 1200;
    style_chip_burst_chance = 100;
    for (int c = 0; c < 24; c++) begin
      interval_t iv;
      profile[c].env_floor = 1;
      profile[c].k_env = 1;
      profile[c].window = 0;
      profile[c].code_floor = 0;
      profile[c].k_unused = 0;
      profile[c].k_active = 0;
      frame_cpm[c] = 1;
      frame_k[c] = 1;
      frame_threshold[c] = 0;
      frame_hits[c] = 1;
      add_frames(c, (c == 0) ? 5 : 3, 1, 1);
      for (int p = 0; p < plan_size[c]; p++) begin
        intervals[plan_slot[c][p]].bursts = 4;
        intervals[plan_slot[c][p]].burst_first = '{0, 16, 32, 48};
        intervals[plan_slot[c][p]].burst_last = '{15, 31, 47, 63};
        intervals[plan_slot[c][p]].burst_mod = '{rnd(0, 7), rnd(0, 7), rnd(0, 7), rnd(0, 7)};
        intervals[plan_slot[c][p]].burst_tag = '{rnd(0, 255), rnd(0, 255), rnd(0, 255), rnd(0, 255)};
        intervals[plan_slot[c][p]].burst_from = 0;
        intervals[plan_slot[c][p]].burst_to = 127;
      end
    end
    code_policy = '{1, 1};
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 0;
    lanes_start(150);
    // counters reads back to back, and refused packets between them
    while (!all_done()) begin
      @(posedge clk_mac);
      if (mac_queue.size() < 2 && reads_unanswered() < 4) begin
        read_tag = (read_tag + 1) % 256;
        send(read_packet(2, rnd(0, 23), 0, 0, read_tag));
      end
      if (mac_queue.size() < 2 && chance(40)) send(refused_packet());
    end
    wait_core(60);
    // With clk_core at exactly half the MAC period the refused packets of the flood keep one phase against the
    // capture edges, so one is also placed at a capture edge.
    refused_at_capture(0);
    if (model.lost_words == 0 || model.overflow_out == 0 || model.merges == 0)
      fail($sformatf("overload reached lost %0d, overflow words %0d, merges %0d", model.lost_words,
                     model.overflow_out, model.merges));
    if (model.capture_events[0] == 0 || model.capture_events[1] == 0)
      fail($sformatf("capture edges with a lost word %0d, with a refused packet %0d", model.capture_events[0],
                     model.capture_events[1]));
    finish_test();
  endtask

  // BURSTS
  task automatic test_bursts();
    clear_plans();
    style_burst_chance = 45;
    style_chip_burst_chance = 20;
    for (int c = 0; c < 24; c++) begin
      if (c % 2 == 1) continue;
      profile[c] = normal_profile();
      normal_frame(c, rnd(1, 3), 3);
      frame_threshold[c] = frame_threshold[c] / 2;
      add_frames(c, 4, 3, frame_cpm[c]);
      // every minislot with a burst is erased, and frames alternate between four slots and one, so a slot
      // left valid from two frames before shows as extra RS words
      if (c % 4 == 2) begin
        int frame = 0;
        frame_threshold[c] = 0;
        for (int p = 0; p < plan_size[c]; p++) begin
          if (planned(c, p).frame_start) frame++;
          if ((frame - 1) / 2 % 2 == 0) begin
            intervals[plan_slot[c][p]].bursts = 4;
            intervals[plan_slot[c][p]].burst_first = '{0, 4, 9, 13};
            intervals[plan_slot[c][p]].burst_last = '{3, 8, 12, (128 >> frame_cpm[c]) - 1};
          end else begin
            intervals[plan_slot[c][p]].bursts = 1;
            intervals[plan_slot[c][p]].burst_first[0] = 2;
            intervals[plan_slot[c][p]].burst_last[0] = 2;
          end
        end
      end
    end
    code_policy = '{1, 0};
    code_idle = '{20, 5};
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    refused_descriptors_chance = 100;
    agent_read_chance = 10;
    lanes_start(100);
    wait_lanes_done();
    read_one(2, 0, 0, 0);
    wait_answers();
    if (refused_sent == 0 || model.refused_packets == 0) fail("no descriptor was refused");
    finish_test();
  endtask

  // LATE INTERVALS
  // One channel runs frames of sixteen intervals at K = 16 and C = 32, with code_interval 0 to 7 twice, and
  // then one to four more intervals with code_interval 0, 1 ... before the next frame starts. Past the
  // sixteenth interval the index stays at 16, so these intervals give trellis words with index 15 and
  // neither update the map nor give RS words. Each frame's map words are read back once it has completed
  // and compared with the words after its sixteenth interval as well as with the model.
  int late_channel = -1;
  bit late_edge[int];                // clk_core edges that took a code of a late interval
  int late_intervals = 0, late_trellis = 0, late_rs = 0, late_reads = 0;
  logic [31:0] late_map[4][4];       // words of minislots 0 to 3 after the sixteenth interval, by frame tag
  bit late_map_valid[4];

  function automatic void note_late_code();
    int c = late_channel;
    logic [63:0] w = demod_data[64 * (c / 12) +: 64];
    if (!demod_valid || !w[63] || w[62:59] != c % 12 || !model.in_step[c]) return;
    if (model.interval_index[c] >= 16) begin
      late_edge[model.edge_count] = 1;
      if (w[58]) late_intervals++;
    end
    if (model.interval_index[c] == 15 && model.code_next[c] == 128 && !w[58]) begin
      int tag = model.frame_tag[c];
      for (int m = 0; m < 4; m++) late_map[tag][m] = model.map_word[c][tag % 2][m][31:0];
      late_map_valid[tag] = 1;
    end
  endfunction

  function automatic void note_late_word();
    if (erase_data[47:46] == 2'b10) begin
      late_rs++;
      fail($sformatf("edge %0d: RS word %h from an interval past the sixteenth", model.edge_count, erase_data));
    end else begin
      late_trellis++;
      if (erase_data[38:35] != 4'd15)
        fail($sformatf("edge %0d: trellis word %h past the sixteenth interval, expected index 15", model.edge_count,
                       erase_data));
    end
  endfunction

  function automatic void check_late_map(read_expect r);
    int tag = answer_seen[35:34];
    if (!late_map_valid[tag] || r.minislot > 3) return;
    late_reads++;
    if (answer_seen[31:0] !== late_map[tag][r.minislot])
      fail($sformatf("map word %h of minislot %0d, frame %0d, expected %h as after its sixteenth interval",
                     answer_seen[31:0], r.minislot, tag, late_map[tag][r.minislot]));
  endfunction

  task automatic late_frames(int frames);
    int c = 5;
    int intervals_before = late_intervals, trellis_before = late_trellis, reads_before = late_reads;
    clear_plans();
    profile[c] = '{env_floor: 0, k_env: 0, window: 0, code_floor: 0, k_unused: 0, k_active: 0};
    frame_cpm[c] = 5;
    frame_k[c] = 16;
    frame_threshold[c] = 0;
    frame_hits[c] = 0;
    // the last frame only starts, so that the one before completes
    for (int f = 0; f <= frames; f++)
      for (int v = 0; v < (f < frames ? 17 + f % 4 : 1); v++) begin
        interval_t iv = new_interval(v % 8, v == 0, 5);
        iv.unused = '1;
        iv.noise = loud_noise;
        iv.burst_noise = loud_noise;
        iv.bursts = 1;
        iv.burst_first[0] = 0;
        iv.burst_last[0] = 3;
        iv.burst_mod[0] = f % 8;
        iv.burst_tag[0] = 16 + f;
        plan_push(c, iv);
      end
    code_policy = '{2, 2};
    pattern[0][0] = -1;
    pattern[1][0] = -1;
    pattern_size = '{1, 1};
    late_channel = c;
    late_map_valid = '{0, 0, 0, 0};
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 0;
    lanes_start(150);
    pattern[0][0] = c;
    fork
      begin
        int tag = model.frame_tag[c];
        while (lanes_on) begin
          @(posedge clk_mac);
          if (model.frame_tag[c] != tag && model.frame_completed[c] && codes_since_frame_start(c) >= 16) begin
            tag = model.frame_tag[c];
            for (int m = 0; m < 4; m++) read_one(0, c, m, 0);
          end
        end
      end
    join_none
    wait_channels_done(c, c);
    wait_core(40);
    wait_answers();
    lanes_on = 0;
    late_channel = -1;
    $display("late intervals: %0d met in %0d frames, %0d trellis words and %0d RS words from them,",
             late_intervals - intervals_before, frames, late_trellis - trellis_before, late_rs);
    $display("  %0d map words of their frames read back", late_reads - reads_before);
    if (late_intervals == intervals_before) fail("no interval past the sixteenth was met");
    if (late_reads == reads_before) fail("no map word of a frame with late intervals was read back");
  endtask

  task automatic test_lateframes();
    late_frames(6);
    finish_test();
  endtask

  // STREAM
  // The code split and the late intervals run first and the stream cases follow after a reset of both sides.
  // Each phase starts the random numbers from the same state, so that neither plan depends on the other.
  task automatic test_stream();
    interval_t iv;
    int tags[] = '{0, 1, 7, 0, 7, 0, 3, 4};
    int envelope_channels[] = '{7, 8, 19, 20};
    code_split();
    late_frames(6);
    rng_state = RNG_START;
    style_unused = 25;
    clear_plans();
    for (int c = 0; c < 24; c++) begin
      profile[c] = normal_profile();
      normal_frame(c, 2, 3);
    end
    style_burst_chance = 50;
    // skipped interval
    add_frames(0, 1, 3, 2);
    add_frames(0, 1, 3, 2);
    plan_remove(0, 4);
    add_frames(0, 1, 3, 2);
    // late frame start with the index saturating
    add_frames(1, 1, 3, 2);
    foreach (tags[i]) begin
      iv = new_interval(tags[i], i == 0, 2);
      plan_push(1, iv);
    end
    add_frames(1, 1, 3, 2);
    // chips a whole interval ahead
    add_frames(2, 3, 3, 2);
    max_lead[2] = 250;
    chip_greedy[2] = 1;
    // partial intervals
    add_frames(3, 3, 3, 2);
    intervals[plan_slot[3][1]].codes = 60;
    intervals[plan_slot[3][2]].chips = 100;
    intervals[plan_slot[3][4]].codes = 127;
    intervals[plan_slot[3][5]].codes = 1;
    intervals[plan_slot[3][5]].chips = 0;
    // codes and chips past index 127
    add_frames(4, 3, 3, 2);
    intervals[plan_slot[4][0]].codes = 140;
    intervals[plan_slot[4][2]].codes = 131;
    intervals[plan_slot[4][2]].chips = 150;
    intervals[plan_slot[4][4]].chips = 129;
    // frame_first on every code of the first interval
    add_frames(5, 3, 3, 2);
    intervals[plan_slot[5][0]].frame_junk = 1;
    intervals[plan_slot[5][3]].frame_junk = 1;
    // last interval of a frame missing
    add_frames(6, 1, 3, 2);
    add_frames(6, 1, 2, 2);
    add_frames(6, 1, 3, 2);
    // lane 1 mixes the same cases
    add_frames(12, 1, 3, 2);
    add_frames(12, 1, 5, 2);
    add_frames(13, 3, 3, 2);
    intervals[plan_slot[13][3]].codes = 0;
    intervals[plan_slot[13][3]].chips = 0;
    add_frames(14, 3, 3, 2);
    intervals[plan_slot[14][1]].chips = 40;
    intervals[plan_slot[14][2]].codes = 200;
    add_frames(15, 2, 3, 2);
    max_lead[15] = 250;
    chip_greedy[15] = 1;
    intervals[plan_slot[15][2]].codes = 90;
    // envelope results of every tag, looked up with the chips in step (8, 20) and a whole interval ahead
    // (7, 19); results alternate from interval to interval, in opposite phase in the second frame
    foreach (envelope_channels[i]) begin
      int c = envelope_channels[i];
      profile[c] = '{env_floor: 1000, k_env: 16, window: 3, code_floor: rnd(20, 60), k_unused: rnd(12, 24),
                     k_active: rnd(10, 30)};
      normal_frame(c, 2, 8);
      add_frames(c, 2, 8, 2);
      for (int p = 0; p < 16; p++) begin
        intervals[plan_slot[c][p]].chip_noise = 40;
        intervals[plan_slot[c][p]].chip_burst = (p % 2 == p / 8) ? 400 : 0;
      end
      if (c % 12 == 7) begin
        max_lead[c] = 250;
        chip_greedy[c] = 1;
      end
    end
    junk_halves = 1;
    invalid_words = 5;
    code_policy = '{1, 1};
    @(negedge clk_core);
    #(1.3);
    reset_both();
    agent_quiet = 0;
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 15;
    lanes_start(100);
    wait_lanes_done();
    finish_test();
  endtask

  // MARGIN WALKS
  // Every channel of both lanes runs intervals whose margins end exactly at 1 or 0: through saturation and
  // back, or flat. The flat intervals end on either kind of code after an even or odd number of unused codes.
  function automatic interval_t walk_interval(int style, int last_unused, int unused_parity);
    interval_t iv = new_interval(0, 1, 2);
    int count = 0;
    iv.extreme = style;
    iv.bursts = 0;
    iv.chip_burst = 0;
    for (int k = 0; k < 128; k++) iv.unused[k] = chance(50);
    if (last_unused >= 0) iv.unused[127] = last_unused;
    for (int k = 0; k < 128; k++) count += iv.unused[k];
    if (unused_parity >= 0 && count % 2 != unused_parity) iv.unused[64] = !iv.unused[64];
    return iv;
  endfunction

  task automatic margin_walks();
    clear_plans();
    for (int c = 0; c < 24; c++) begin
      profile[c] = '{env_floor: 4095, k_env: 255, window: 7, code_floor: 2000, k_unused: 16, k_active: 8};
      frame_cpm[c] = 2;
      frame_k[c] = 1;
      frame_threshold[c] = 24'hffffff;
      frame_hits[c] = 0;
      plan_push(c, walk_interval(3, -1, -1));
      plan_push(c, walk_interval(4, -1, -1));
      for (int last = 0; last < 2; last++)
        for (int parity = 0; parity < 2; parity++) plan_push(c, walk_interval(5, last, parity));
      plan_push(c, walk_interval(6, -1, -1));
    end
    code_policy = '{1, 1};
    reset_both();
    configure_start(0, 23);
    lanes_start(100);
    wait_lanes_done();
    lanes_on = 0;
    $display("margin walks: %0d trellis words, %0d lost", model.trellis_out, model.lost_words);
    if (model.trellis_out != 48 || model.lost_words != 0)
      fail("margin walks gave other than one trellis word per channel and walk to 1");
  endtask

  // A channel whose minislot map words saturate in energy and count: frames of 16 intervals of 64 codes at
  // 32 codes a minislot, all unused at full scale. From the third frame on, interval 0 stops after its first
  // minislot, so minislots 1 to 3 are never replaced and add up across the frames of one parity.
  function automatic void saturating_map_plan(int c, int hits);
    profile[c] = '{env_floor: 4095, k_env: 255, window: 7, code_floor: 0, k_unused: 0, k_active: 0};
    frame_cpm[c] = 5;
    frame_k[c] = 16;
    frame_threshold[c] = 24'hfffffe;
    frame_hits[c] = hits;
    for (int f = 0; f < 9; f++)
      for (int v = 0; v < 16; v++) begin
        interval_t iv = new_interval(v, v == 0, 5);
        iv.unused = '1;
        iv.extreme = 2;
        iv.codes = (v == 0 && f >= 2) ? 32 : 64;
        iv.chips = 64;
        iv.bursts = 1;
        iv.burst_first[0] = 0;
        iv.burst_last[0] = 3;
        iv.burst_mod[0] = 5;
        iv.burst_tag[0] = 8'ha5 + c;
        plan_push(c, iv);
      end
  endfunction

  // EXTREMES
  task automatic test_extremes();
    int gaps[] = '{1, 1, 2, 1, 3, 1, 4, 1, 5, 1, 6, 1, 7, 2};
    int saturating[] = '{0, 19};
    interval_t iv;
    margin_walks();
    rng_state = RNG_START;
    style_unused = 25;
    style_extreme = 0;
    clear_plans();
    @(negedge clk_core);
    #(1.3);
    // channels 0 and 19: minislot map energy and count saturate across frames of one parity, with the codes
    // of a word from 1 to 7 cycles apart; channel 19 also erases on its hit count
    foreach (saturating[i]) saturating_map_plan(saturating[i], saturating[i] == 0 ? 0 : 200);
    style_unused = 40;
    style_extreme = 1;
    // channels 1 to 6: corners of every modulation, window 1 and 128, cpm 0, 6 and 7
    for (int c = 1; c <= 6; c++) begin
      profile[c] = normal_profile();
      profile[c].window = (c % 2) ? 0 : 7;
      profile[c].env_floor = (c % 2) ? rnd(100, 2000) : 4095;
      profile[c].k_env = (c == 2) ? 255 : rnd(1, 40);
      if (c == 2) profile[c] = '{env_floor: 1057, k_env: 124, window: 3, code_floor: 40, k_unused: 16, k_active: 16};
      frame_cpm[c] = (c == 3) ? 0 : (c == 4) ? 6 : (c == 5) ? 7 : (c == 6) ? 5 : 1;
      frame_k[c] = (c % 3 == 0) ? 1 : 16;
      frame_threshold[c] = rnd(0, 3000000);
      frame_hits[c] = (c == 4) ? 255 : rnd(0, 200);
      add_frames(c, (frame_k[c] == 1) ? 6 : 1, frame_k[c], frame_cpm[c] == 0 ? 1 : frame_cpm[c] > 5 ? 5 : frame_cpm[c]);
      for (int p = 0; p < plan_size[c]; p++) intervals[plan_slot[c][p]].burst_mod[0] = p % 8;
    end
    // channel 12: margins saturate high, channel 13 low
    profile[12] = '{env_floor: 0, k_env: 0, window: 7, code_floor: 0, k_unused: 0, k_active: 0};
    profile[13] = '{env_floor: 4095, k_env: 255, window: 3, code_floor: 4095, k_unused: 255, k_active: 255};
    for (int c = 12; c <= 13; c++) begin
      frame_cpm[c] = 5;
      frame_k[c] = 1;
      frame_threshold[c] = (c == 12) ? 24'hffffff : 0;
      frame_hits[c] = (c == 12) ? 255 : 0;
      add_frames(c, 6, 1, 5);
    end
    // channel 18: margins saturate and return to exactly 1 or 0
    profile[18] = '{env_floor: 4095, k_env: 255, window: 7, code_floor: 2000, k_unused: 16, k_active: 8};
    frame_cpm[18] = 2;
    frame_k[18] = 1;
    frame_threshold[18] = 24'hffffff;
    frame_hits[18] = 0;
    for (int f = 0; f < 6; f++) begin
      iv = new_interval(0, 1, 2);
      iv.extreme = 3 + f % 2;
      iv.bursts = 0;
      iv.chip_noise = 20;
      iv.chip_burst = 0;
      plan_push(18, iv);
    end
    for (int c = 14; c <= 17; c++) begin
      profile[c] = normal_profile();
      profile[c].window = c % 8;
      frame_cpm[c] = c - 13;
      frame_k[c] = 16 - (c - 14) * 5;
      frame_threshold[c] = rnd(0, 200000);
      frame_hits[c] = rnd(1, 255);
      add_frames(c, 1, frame_k[c], frame_cpm[c]);
    end
    // each lane repeats its saturating channel after the gaps above, and fills them with the others
    code_policy = '{2, 2};
    for (int lane = 0; lane < 2; lane++) begin
      int filler = 0;
      pattern_size[lane] = 0;
      foreach (gaps[g]) begin
        pattern[lane][pattern_size[lane]++] = saturating[lane];
        for (int k = 1; k < gaps[g]; k++) begin
          pattern[lane][pattern_size[lane]++] = lane ? 12 + filler % 7 : 1 + filler % 6;
          filler++;
        end
      end
    end
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = 10;
    lanes_start(100);
    wait_channels_done(0, 0);
    wait_channels_done(19, 19);
    for (int m = 0; m < 4; m++) begin
      read_one(0, 0, m, 0);
      read_one(0, 19, m, 0);
    end
    wait_answers();
    lanes_on = 0;
    wait_core(40);
    finish_test();
  endtask

  // STATUS
  task automatic test_status();
    clear_plans();
    for (int c = 0; c < 24; c += 3) begin
      profile[c] = normal_profile();
      normal_frame(c, 2, 2);
      add_frames(c, 6, 2, 2);
    end
    code_idle = '{40, 40};
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_settings_chance = 10;
    lanes_start(100);
    // answers held while descriptors and settings flow
    stat_ready_mode = 2;
    for (int n = 0; n < 4; n++) begin
      read_tag = (read_tag + 1) % 256;
      send(read_packet(n % 3, 3 * n, rnd(0, 63), rnd(0, 3), read_tag));
      wait_core(200);
    end
    wait_core(3000);
    if (answers_checked != 0) fail("answers taken while stat_ready was low");
    stat_ready_mode = 0;
    wait_answers();
    // flood: reads beyond the queue are dropped and counted
    stat_ready_mode = 2;
    drops_allowed = 1;
    for (int n = 0; n < 14; n++) begin
      read_tag = (read_tag + 1) % 256;
      send(read_packet(1, rnd(0, 23), 0, rnd(0, 3), read_tag));
    end
    wait_mac_idle();
    wait_core(400);
    stat_ready_mode = 1;
    wait_answers(3000);
    drops_allowed = 0;
    stat_ready_mode = 0;
    if (model.dropped_reads == 0) fail("no read was dropped in the flood");
    read_one(2, 0, 0, 0);
    wait_answers();
    // interval settings back to back fill the packet queue; idle channels keep them pending
    for (int n = 0; n < 40; n++) begin
      int c = 1 + 3 * (n % 8) + (n / 8) % 2;
      send(interval_packet(c, rnd(0, 7), rnd(0, 4095), rnd(0, 255), rnd(0, 7), rnd(0, 4095), rnd(0, 255),
                           rnd(0, 255)));
    end
    wait_mac_idle();
    read_one(1, 1, 0, 0);
    read_one(1, 2, 0, 1);
    read_one(1, 22, 0, 0);
    wait_answers();
    // bad requests and channels above 23
    read_one(3, 4, 0, 0);
    read_one(3, 23, 7, 2);
    for (int n = 0; n < 6; n++) begin
      logic [63:0] p = {rnd32(), rnd32()};
      p[59:55] = 24 + n;
      send(p);
    end
    read_tag = (read_tag + 1) % 256;
    send(read_packet(0, 31, 3, 0, read_tag));
    read_one(2, 1, 0, 0);
    wait_answers();
    unknown_channel_reads();
    counters_limits();
    stat_ready_mode = 1;
    agent_read_chance = 30;
    wait_lanes_done();
    agent_read_chance = 0;
    stat_ready_mode = 0;
    read_one(2, 0, 0, 0);
    wait_answers();
    finish_test();
  endtask

  // UNKNOWN CHANNELS
  // From release 1.6 a read request for a channel 24 to 31 is refused, and answered as a bad request of what 3.
  task automatic unknown_channel_reads();
    int dropped_before;
    // every what on every channel, one at a time
    unknown_answer_timed = 1;
    for (int c = 24; c < 32; c++)
      for (int what = 0; what < 4; what++) begin
        wait_core(rnd(0, 7));
        read_one(what, c, rnd(0, 63), rnd(0, 3));
        wait_answers();
      end
    unknown_answer_timed = 0;
    $display("answers for unknown channels at clk_mac edges %0d to %0d after the request, uncontended",
             unknown_delay_low, unknown_delay_high);
    if (unknown_delays_seen < 32)
      fail($sformatf("only %0d uncontended answers for unknown channels timed", unknown_delays_seen));

    // back to back with good reads of every kind
    for (int n = 0; n < 12; n++) begin
      read_one(n % 4, 24 + rnd(0, 7), rnd(0, 63), rnd(0, 3));
      read_one(n % 3, rnd(0, 23), rnd(0, 63), rnd(0, 3));
    end
    wait_answers();

    // counters reads for unknown channels are refused and clear nothing
    read_one(2, 0, 0, 0);
    wait_answers();
    for (int n = 0; n < 3; n++) read_one(2, 24 + rnd(0, 7), 0, 0);
    wait_answers();
    read_one(2, 0, 0, 0);
    wait_answers();
    if (last_counters[15:8] < 3)
      fail($sformatf("%0d refused after three counters reads for unknown channels", last_counters[15:8]));

    // With stat_ready low, five answers fill the status queue, the sixth waits for room and three reads
    // wait behind it. Reads spaced wider than an answer fill the read queue in that order, so the reads
    // for unknown channels that follow find it full: they are refused and dropped.
    dropped_before = model.unknown_dropped;
    stat_ready_mode = 2;
    drops_allowed = 1;
    for (int n = 0; n < 9; n++) begin
      read_tag = (read_tag + 1) % 256;
      send(read_packet(1, rnd(0, 23), 0, rnd(0, 3), read_tag));
      wait_mac(4);
    end
    for (int what = 0; what < 4; what++) begin
      read_tag = (read_tag + 1) % 256;
      send(read_packet(what, 24 + rnd(0, 7), rnd(0, 63), rnd(0, 3), read_tag));
    end
    wait_mac_idle();
    wait_core(40);
    stat_ready_mode = 0;
    wait_answers();
    drops_allowed = 0;
    read_one(2, 0, 0, 0);
    wait_answers();
    if (last_counters[15:8] < 4 || last_counters[7:0] != 4 || model.unknown_dropped != dropped_before + 4)
      fail($sformatf("%0d refused and %0d dropped after four reads for unknown channels into a full queue",
                     last_counters[15:8], last_counters[7:0]));
  endtask

  // COUNTERS
  // Interval-settings packets for idle channels hold the packet queue, five clk_core edges each, so the counters
  // read and the refused packet behind them leave it on consecutive edges and the packet is refused at the
  // capture edge. The refused packet arrives one clk_mac cycle after the read, so n holders must satisfy
  // (n + 1) clk_mac cycles <= (5 n - 4) clk_core cycles: two with clk_core at 8 ns or slower, three below.
  task automatic refused_at_capture(int refused_ahead);
    int idle_channels[] = '{1, 2, 4, 5};
    int holders = 2;
    while ((holders + 1) * mac_period > (5 * holders - 4) * core_period) holders++;
    repeat (refused_ahead) send(refused_packet());
    // From release 1.6 a read request among them is answered, and it is let out of the read queue first, so
    // that the counters read is captured at the edge after the core takes it.
    if (reads_unanswered() > 0) wait_answers();
    for (int n = 0; n < holders; n++)
      send(interval_packet(idle_channels[n], rnd(0, 7), rnd(0, 4095), rnd(0, 255), rnd(0, 7), rnd(0, 4095),
                           rnd(0, 255), rnd(0, 255)));
    read_tag = (read_tag + 1) % 256;
    send(read_packet(2, 0, 0, 0, read_tag));
    send(refused_packet());
    wait_answers();
    read_one(2, 0, 0, 0);
    wait_answers();
  endtask

  // Holds the reader at its sixth answer with stat_ready low, so that three reads wait behind it and
  // every further read is dropped.
  task automatic dropped_reads(int count);
    stat_ready_mode = 2;
    drops_allowed = 1;
    for (int n = 0; n < 9 + count; n++) begin
      read_tag = (read_tag + 1) % 256;
      send(read_packet(1, rnd(0, 23), 0, rnd(0, 3), read_tag));
    end
    wait_mac_idle();
    wait_core(40);
    stat_ready_mode = 0;
    wait_answers();
    drops_allowed = 0;
    read_one(2, 0, 0, 0);
    wait_answers();
  endtask

  task automatic counters_limits();
    int refused_seen, saturated_seen;

    // back to back, with refused packets between them
    for (int n = 0; n < 3; n++) begin
      read_tag = (read_tag + 1) % 256;
      send(read_packet(2, 0, 0, 0, read_tag));
      send(refused_packet());
    end
    wait_answers();

    // refused packets at a capture edge, below and at saturation
    refused_seen = model.capture_events[1];
    refused_at_capture(2);
    saturated_seen = model.capture_saturated[1];
    refused_at_capture(260);
    if (model.capture_events[1] < refused_seen + 2 || model.capture_saturated[1] == saturated_seen)
      fail("no refused packet at a capture edge");

    // a few below saturation, then past it
    repeat (251) send(refused_packet());
    wait_mac_idle();
    read_one(2, 0, 0, 0);
    wait_answers();
    repeat (300) send(refused_packet());
    wait_mac_idle();
    read_one(2, 0, 0, 0);
    wait_answers();
    dropped_reads(250);
    dropped_reads(300);
    $display("counters near saturation %0d/%0d, saturated %0d/%0d (refused/dropped)", model.near_reads[1],
             model.near_reads[2], model.saturated_reads[1], model.saturated_reads[2]);
    if (model.near_reads[1] == 0 || model.near_reads[2] == 0 || model.saturated_reads[1] == 0 ||
        model.saturated_reads[2] == 0)
      fail("a counter was not read near and past saturation");
  endtask

  // SATURATION
  // Every channel of both lanes in lockstep, unused codes that erase every minislot and hit every interval.
  // Each lane's RS words come in runs of twelve at every other round, so the output queue loses words at
  // about 0.3 a cycle. Chips run 64 rounds ahead of the codes, and each frame's descriptors are sent 16
  // rounds into the frame before it.
  int flood_cycle = 0;

  function automatic logic [127:0] flood_word();
    logic [127:0] word = '0;
    int round = flood_cycle / 12;
    int chip_index = round % 128;
    int code_index = (round - 64) % 128;
    for (int lane = 0; lane < 2; lane++) begin
      logic [63:0] w = '0;
      if (round >= 64) begin
        w[63] = 1;
        w[62:59] = flood_cycle % 12;
        w[58] = code_index == 0;
        w[57] = 1;
        w[56] = code_index == 0;
        w[52:41] = 512;
        w[40:29] = 512;
      end
      w[28] = 1;
      w[27:24] = flood_cycle % 12;
      w[23] = chip_index == 0;
      word[64 * lane +: 64] = w;
    end
    flood_cycle++;
    return word;
  endfunction

  function automatic void flood_descriptors();
    for (int c = 0; c < 24; c++) send(descriptor_packet(c, (model.frame_tag[c] + 1) % 4, 0, c, 0, 63, c % 8));
  endfunction

  // Runs the flood until the given number of words more have been lost, then lets the stream fall quiet and
  // the queue drain.
  task automatic flood_until(int events);
    int start = model.total_lost[model.total_lost.size() - 1];
    while (model.total_lost[model.total_lost.size() - 1] - start < events) begin
      while (forced_words.size() < 24) begin
        if (flood_cycle % 1536 == (64 + 16) * 12) flood_descriptors();
        forced_words.push_back(flood_word());
      end
      @(posedge clk_core);
    end
    while (forced_words.size() > 0) @(posedge clk_core);
    wait_core(30);
  endtask

  task automatic read_counters();
    read_one(2, 0, 0, 0);
    wait_answers();
    $display("counters read at edge %0d: %0d lost, %0d refused, %0d dropped", model.edge_count, last_counters[31:16],
             last_counters[15:8], last_counters[7:0]);
  endtask

  task automatic test_saturate();
    longint cycles_start;
    clear_plans();

    // minislot map words of both lanes saturate in energy and hit count
    saturating_map_plan(0, 0);
    saturating_map_plan(12, 200);
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    lanes_start(100);
    wait_channels_done(0, 0);
    wait_channels_done(12, 12);
    lanes_on = 0;
    agent_descriptors = 0;
    wait_core(40);
    for (int m = 0; m < 4; m++) begin
      read_one(0, 0, m, 0);
      read_one(0, 12, m, 0);
    end
    wait_answers();

    // lost words: just below saturation, past it, and cleared
    for (int c = 0; c < 24; c++) begin
      profile[c] = '{env_floor: 4095, k_env: 255, window: 7, code_floor: 0, k_unused: 0, k_active: 0};
      frame_cpm[c] = 1;
      frame_k[c] = 1;
      frame_threshold[c] = 0;
      frame_hits[c] = 0;
      send(profile_packet(c, 0));
      send(frame_settings_packet(c, 0));
    end
    read_counters();
    flood_descriptors();
    wait_mac_idle();
    cycles_start = model.edge_count;
    flood_cycle = 0;
    flood_until(65400);
    read_counters();
    if (last_counters[31:16] < 65400 || last_counters[31:16] == 16'hffff)
      fail($sformatf("lost-word counter read %0d below saturation", last_counters[31:16]));
    flood_until(70000);
    read_counters();
    if (last_counters[31:16] != 16'hffff)
      fail($sformatf("lost-word counter read %0d past saturation", last_counters[31:16]));
    read_counters();
    if (last_counters[31:16] != 0) fail($sformatf("lost-word counter read %0d after a clear", last_counters[31:16]));
    $display("lost words %0d in %0d cycles", model.total_lost[model.total_lost.size() - 1] -
             model.total_lost[cycles_start], model.edge_count - cycles_start);

    // refused packets and dropped reads: just below saturation, past it, and cleared
    repeat (254) send(refused_packet());
    wait_mac_idle();
    read_counters();
    if (last_counters[15:8] != 254)
      fail($sformatf("refused-packet counter read %0d, expected 254", last_counters[15:8]));
    repeat (300) send(refused_packet());
    wait_mac_idle();
    read_counters();
    if (last_counters[15:8] != 255)
      fail($sformatf("refused-packet counter read %0d past saturation", last_counters[15:8]));
    dropped_reads(250);
    dropped_reads(300);
    read_counters();
    if (last_counters !== 32'd0) fail($sformatf("counters %h after a clear", last_counters));
    $display("counters saturated %0d/%0d/%0d, near saturation %0d/%0d/%0d (lost/refused/dropped)",
             model.saturated_reads[0], model.saturated_reads[1], model.saturated_reads[2], model.near_reads[0],
             model.near_reads[1], model.near_reads[2]);
    if (model.saturated_reads[0] == 0 || model.saturated_reads[1] == 0 || model.saturated_reads[2] == 0 ||
        model.near_reads[1] == 0 || model.near_reads[2] == 0)
      fail("a counter was not read exactly below and past saturation");
    finish_test();
  endtask

  // RANDOM
  task automatic test_random();
    clear_plans();
    junk_fields = 1;
    junk_halves = chance(50);
    invalid_words = rnd(0, 10);
    style_burst_chance = rnd(10, 60);
    style_unused = rnd(0, 60);
    for (int c = 0; c < 24; c++) begin
      int k = rnd(1, 4);
      int cpm = rnd(1, 5);
      if (chance(25)) continue;
      profile[c] = normal_profile();
      normal_frame(c, cpm, k);
      add_frames(c, rnd(2, 3), k, cpm);
      if (chance(20)) intervals[plan_slot[c][rnd(1, plan_size[c] - 1)]].codes = rnd(1, 127);
    end
    code_policy = '{rnd(0, 1), rnd(0, 1)};
    code_idle = '{rnd(0, 40), rnd(0, 40)};
    chip_idle = '{rnd(0, 10), rnd(0, 10)};
    mac_gap = rnd(0, 50);
    stat_ready_mode = rnd(0, 1);
    reset_both();
    configure_start(0, 23);
    agent_descriptors = 1;
    agent_read_chance = rnd(5, 40);
    agent_settings_chance = rnd(0, 10);
    refused_descriptors_chance = rnd(0, 30);
    lanes_start(150);
    wait_lanes_done();
    stat_ready_mode = 0;
    read_one(2, 0, 0, 0);
    finish_test();
  endtask

  // MAIN
  function automatic bit selected(string name);
    string given = "workload";
    void'($value$plusargs("test=%s", given));
    return given == name;
  endfunction

  function automatic void seed_random();
    int given = 1;
    void'($value$plusargs("seed=%d", given));
    rng_state ^= longint'(given) * 64'h2545f4914f6cdd1d;
    repeat (8) void'(rnd32());
  endfunction

  initial begin
    static string names[] = '{"workload", "resets", "resetsweep", "crossing", "mapread", "settings", "overload",
                              "bursts", "stream", "extremes", "status", "random", "saturate", "mergeframes",
                              "lateframes"};
    bit known;
    known = 0;
    foreach (names[i]) if (selected(names[i])) known = 1;
    if (!known) begin
      $display("BENCH FAIL unknown test");
      $finish;
    end
  end

  initial if (selected("workload")) test_workload();
  initial if (selected("resets")) test_resets();
  initial if (selected("resetsweep")) test_resetsweep();
  initial if (selected("crossing")) test_crossing();
  initial if (selected("mapread")) test_mapread();
  initial if (selected("settings")) test_settings();
  initial if (selected("overload")) test_overload();
  initial if (selected("bursts")) test_bursts();
  initial if (selected("stream")) test_stream();
  initial if (selected("extremes")) test_extremes();
  initial if (selected("status")) test_status();
  initial if (selected("random")) test_random();
  initial if (selected("mergeframes")) test_mergeframes();
  initial if (selected("lateframes")) test_lateframes();
  // Not one of the bench runs: about 450,000 clk_core cycles.
  initial if (selected("saturate")) begin
    watchdog_ns = 2.0e7;
    test_saturate();
  end

endmodule
