// One lane of twelve channels: input register, code and chip pipelines, context and minislot map.
module bnd_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        demod_valid,
  input  logic [63:0] lane_word,
  // events to the configuration at stage 0
  output logic        chip_event_valid,
  output logic [3:0]  chip_event_channel,
  output logic        chip_event_first,
  output logic [2:0]  chip_event_interval,
  output logic        code_event_valid,
  output logic [3:0]  code_event_channel,
  output logic        code_event_first,
  output logic        code_event_frame_first,
  output logic [2:0]  code_event_interval,
  // settings for those events
  input  logic [15:0] chip_env_prod,
  input  logic [2:0]  chip_window_log2,
  input  logic [13:0] code_unused_prod,
  input  logic [13:0] code_active_base,
  input  logic [2:0]  code_cpm_log2,
  input  logic [4:0]  code_intervals,
  input  logic [23:0] code_ms_threshold,
  input  logic [7:0]  code_ms_hits,
  // burst lookup at stage 1
  output logic        lookup_valid,
  output logic [3:0]  lookup_channel,
  output logic [5:0]  lookup_minislot,
  output logic        lookup_restart,
  output logic        lookup_parity,
  output logic        frame_start_valid,
  output logic [3:0]  frame_start_channel,
  output logic        frame_start_parity,
  input  logic        burst_valid,
  input  logic [7:0]  burst_tag,
  input  logic [5:0]  burst_first_minislot,
  input  logic [2:0]  burst_modulation,
  output logic [23:0] frame_tags,
  output logic [11:0] in_step,
  output logic [11:0] frame_done,
  // interval result, loaded at edge 6
  output logic        interval_valid,
  output logic [3:0]  interval_channel,
  output logic [1:0]  interval_frame,
  output logic [3:0]  interval_index,
  output logic        interval_envelope,
  output logic [13:0] interval_unused_margin,
  output logic [13:0] interval_active_margin,
  // minislot result, loaded at edge 6
  output logic        minislot_valid,
  output logic [3:0]  minislot_channel,
  output logic [7:0]  minislot_burst_tag,
  output logic [14:0] minislot_offset,
  output logic [9:0]  minislot_symbols,
  output logic [2:0]  minislot_modulation,
  output logic [23:0] minislot_energy,
  output logic [7:0]  minislot_hits,
  output logic [23:0] minislot_threshold,
  output logic [7:0]  minislot_hit_limit,
  // map reads
  input  logic        read_valid,
  input  logic [3:0]  read_channel,
  input  logic [5:0]  read_minislot,
  output logic        read_ack,
  output logic        read_response_valid,
  output logic [31:0] read_response_data,
  output logic [1:0]  read_response_frame,
  output logic        read_response_nodata
);

  // INPUT REGISTER
  logic        code_valid_0;
  logic        chip_valid_0;
  logic [62:29] code_word_0;
  logic [27:0] chip_word_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid_0 <= 1'b0;
      chip_valid_0 <= 1'b0;
    end else begin
      code_valid_0 <= demod_valid && lane_word[63];
      chip_valid_0 <= demod_valid && lane_word[28];
    end
  end

  always_ff @(posedge clk) begin
    code_word_0 <= lane_word[62:29];
    chip_word_0 <= lane_word[27:0];
  end

  // INPUT FIELDS
  logic              code_known;          // a code of channel 0 to 11
  logic [3:0]        code_channel;
  logic              code_first;
  logic              code_unused;
  logic              frame_first;
  logic [2:0]        code_interval;
  logic [11:0]       code_i;
  logic [11:0]       code_q;
  logic              chip_known;
  logic [3:0]        chip_channel;

  assign code_channel = code_word_0[62:59];
  assign code_known = code_valid_0 && code_channel < 4'd12;
  assign code_first = code_word_0[58];
  assign code_unused = code_word_0[57];
  assign frame_first = code_word_0[56] && code_first;
  assign code_interval = code_word_0[55:53];
  assign code_i = code_word_0[52:41];
  assign code_q = code_word_0[40:29];
  assign chip_channel = chip_word_0[27:24];
  assign chip_known = chip_valid_0 && chip_channel < 4'd12;

  assign chip_event_valid = chip_known;
  assign chip_event_channel = chip_channel;
  assign chip_event_first = chip_word_0[23];
  assign chip_event_interval = chip_word_0[22:20];
  assign code_event_valid = code_known;
  assign code_event_channel = code_channel;
  assign code_event_first = code_first;
  assign code_event_frame_first = frame_first;
  assign code_event_interval = code_interval;

  // CONTEXT
  logic [7:0]         index_old;
  logic [4:0]         interval_old;
  logic [1:0]         frame_old;
  logic               in_step_old;
  logic               frame_done_old;
  logic [7:0]         index_new;
  logic [4:0]         interval_new;
  logic [1:0]         frame_new;
  logic               in_step_new;
  logic               frame_done_new;
  logic [3:0]         channel_5;
  logic [11:0]        unused_select_5;    // channel_5 one-hot, for an unused code
  logic [11:0]        active_select_5;
  logic               valid_5;
  logic               restart_5;
  logic signed [13:0] own_margin_old;
  logic signed [13:0] other_margin_old;
  logic signed [13:0] own_margin_new;
  logic [3:0]         chip_index_channel;
  logic [7:0]         chip_index_old;
  logic               chip_index_write;
  logic [7:0]         chip_index_new;
  logic [11:0]        window_select;
  logic [15:0]        window_sum_old;
  logic               window_write;
  logic [15:0]        window_sum_new;
  logic [11:0]        envelope_select;
  logic               envelope_old;
  logic               envelope_write;
  logic               envelope_new;
  logic               result_store;
  logic [2:0]         result_tag;
  logic [3:0]         channel_1;
  logic [1:0]         result_valid;
  logic [1:0]         result_value;
  logic [5:0]         result_tags;

  bnd_lane_context u_ctx (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .code_channel          (code_channel),
    .code_index            (index_old),
    .interval_index        (interval_old),
    .frame_tag             (frame_old),
    .code_in_step          (in_step_old),
    .code_frame_done       (frame_done_old),
    .code_write            (code_known),
    .code_index_new        (index_new),
    .interval_index_new    (interval_new),
    .frame_tag_new         (frame_new),
    .code_in_step_new      (in_step_new),
    .code_frame_done_new   (frame_done_new),
    .unused_select         (unused_select_5),
    .active_select         (active_select_5),
    .own_margin            (own_margin_old),
    .other_margin          (other_margin_old),
    .margin_write          (valid_5),
    .margin_restart        (restart_5),
    .own_margin_new        (own_margin_new),
    .chip_channel          (chip_index_channel),
    .chip_index            (chip_index_old),
    .chip_write            (chip_index_write),
    .chip_index_new        (chip_index_new),
    .window_select         (window_select),
    .window_sum            (window_sum_old),
    .window_write          (window_write),
    .window_sum_new        (window_sum_new),
    .envelope_select       (envelope_select),
    .interval_envelope     (envelope_old),
    .envelope_write        (envelope_write),
    .interval_envelope_new (envelope_new),
    .result_store          (result_store),
    .result_tag            (result_tag),
    .result_channel        (channel_1),
    .result_valid          (result_valid),
    .result_value          (result_value),
    .result_tags           (result_tags),
    .frame_tags            (frame_tags),
    .in_step               (in_step),
    .frame_done            (frame_done)
  );

  // CHIPS
  bnd_envelope u_env (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .chip_valid            (chip_known),
    .chip_channel          (chip_channel),
    .chip_first            (chip_word_0[23]),
    .chip_interval         (chip_word_0[22:20]),
    .chip_i                (chip_word_0[19:10]),
    .chip_q                (chip_word_0[9:0]),
    .env_prod              (chip_env_prod),
    .window_log2           (chip_window_log2),
    .index_channel         (chip_index_channel),
    .index_old             (chip_index_old),
    .index_write           (chip_index_write),
    .index_new             (chip_index_new),
    .window_select         (window_select),
    .window_sum_old        (window_sum_old),
    .window_write          (window_write),
    .window_sum_new        (window_sum_new),
    .envelope_select       (envelope_select),
    .interval_envelope_old (envelope_old),
    .envelope_write        (envelope_write),
    .interval_envelope_new (envelope_new),
    .result_store          (result_store),
    .result_tag            (result_tag)
  );

  // CODE POSITION
  // The interval index follows code_interval across skipped intervals and saturates at 16, so that an
  // interval past the frame's sixteenth counts as v >= K at K = 16. Words carry it saturated at 15.
  logic [2:0] interval_step;
  logic [4:0] interval_sum;
  logic       taken;
  logic       update;
  logic [5:0] minislot;

  assign interval_step = code_interval - interval_old[2:0];
  assign interval_sum = interval_old + {2'd0, interval_step};

  always_comb begin
    if (code_first) begin
      index_new = 8'd0;
    end else if (index_old[7]) begin
      index_new = 8'd128;
    end else begin
      index_new = index_old + 8'd1;
    end
    interval_new = interval_old;
    frame_new = frame_old;
    if (frame_first) begin
      interval_new = 5'd0;
      frame_new = frame_old + 2'd1;
    end else if (code_first) begin
      interval_new = interval_sum > 5'd16 ? 5'd16 : interval_sum;
    end
  end

  assign in_step_new = in_step_old || frame_first;
  assign frame_done_new = frame_done_old || (frame_first && in_step_old);
  assign taken = code_known && !index_new[7];
  assign update = taken && in_step_new && interval_new < code_intervals;
  assign minislot = 6'(index_new[6:0] >> code_cpm_log2);

  // MAP
  logic        store_5;
  logic [13:0] energy_5;
  logic        hit_5;
  logic [31:0] map_word;

  bnd_map u_map (
    .clk                  (clk),
    .rst_n                (rst_n),
    .code_read            (code_known),
    .code_update          (update),
    .code_parity          (frame_new[0]),
    .code_channel         (code_channel),
    .code_minislot        (minislot),
    .code_store           (store_5),
    .code_energy          (energy_5),
    .code_hit             (hit_5),
    .word                 (map_word),
    .frame_tags           (frame_tags),
    .frame_done           (frame_done),
    .read_valid           (read_valid),
    .read_channel         (read_channel),
    .read_minislot        (read_minislot),
    .read_ack             (read_ack),
    .read_response_valid  (read_response_valid),
    .read_response_data   (read_response_data),
    .read_response_frame  (read_response_frame),
    .read_response_nodata (read_response_nodata)
  );

  assign minislot_energy = map_word[31:8];
  assign minislot_hits = map_word[7:0];

  // STAGE 1
  logic        valid_1;                   // in-step code with index 0 to 127
  logic        update_1;
  logic [6:0]  index_1;
  logic [5:0]  minislot_1;
  logic [3:0]  interval_1;
  logic [1:0]  frame_1;
  logic [2:0]  tag_1;
  logic        unused_1;
  logic [11:0] code_i_1;
  logic [11:0] code_q_1;
  logic [13:0] unused_prod_1;
  logic [13:0] active_base_1;
  logic [2:0]  cpm_log2_1;
  logic [4:0]  intervals_1;
  logic [23:0] threshold_1;
  logic [7:0]  hit_limit_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      frame_start_valid <= 1'b0;
      valid_1 <= 1'b0;
      update_1 <= 1'b0;
    end else begin
      lookup_valid <= taken;
      frame_start_valid <= code_known && frame_first;
      valid_1 <= taken && in_step_new;
      update_1 <= update;
    end
  end

  always_ff @(posedge clk) begin
    lookup_channel <= code_channel;
    lookup_minislot <= minislot;
    lookup_restart <= code_first;
    lookup_parity <= frame_new[0];
    frame_start_channel <= code_channel;
    frame_start_parity <= frame_old[0];
    channel_1 <= code_channel;
    index_1 <= index_new[6:0];
    minislot_1 <= minislot;
    interval_1 <= interval_new[4] ? 4'd15 : interval_new[3:0];
    frame_1 <= frame_new;
    tag_1 <= code_interval;
    unused_1 <= code_unused;
    code_i_1 <= code_i;
    code_q_1 <= code_q;
    unused_prod_1 <= code_unused_prod;
    active_base_1 <= code_active_base;
    cpm_log2_1 <= code_cpm_log2;
    intervals_1 <= code_intervals;
    threshold_1 <= code_ms_threshold;
    hit_limit_1 <= code_ms_hits;
  end

  // POSITION FLAGS AND ENVELOPE LOOKUP
  // The newer stored result wins when both carry the code's interval tag.
  logic [5:0]  minislot_mask;
  logic [5:0]  position;
  logic        envelope_hit;

  assign minislot_mask = 6'((7'd1 << cpm_log2_1) - 7'd1);
  assign position = index_1[5:0] & minislot_mask;

  always_comb begin
    envelope_hit = 1'b0;
    if (result_valid[1] && result_tags[5:3] == tag_1) begin
      envelope_hit = result_value[1];
    end
    if (result_valid[0] && result_tags[2:0] == tag_1) begin
      envelope_hit = result_value[0];
    end
  end

  // STAGE 2
  logic        valid_2;
  logic        update_2;
  logic        restart_2;
  logic        store_2;
  logic        minislot_last_2;
  logic        interval_last_2;
  logic        interval_end_2;
  logic        envelope_2;
  logic [3:0]  channel_2;
  logic [5:0]  minislot_2;
  logic [3:0]  interval_2;
  logic [1:0]  frame_2;
  logic        unused_2;
  logic [11:0] code_i_2;
  logic [11:0] code_q_2;
  logic [13:0] unused_prod_2;
  logic [13:0] active_base_2;
  logic [2:0]  cpm_log2_2;
  logic [4:0]  intervals_2;
  logic [23:0] threshold_2;
  logic [7:0]  hit_limit_2;
  logic        burst_valid_2;
  logic [7:0]  burst_tag_2;
  logic [5:0]  burst_first_2;
  logic [2:0]  burst_modulation_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      update_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      update_2 <= update_1;
    end
  end

  always_ff @(posedge clk) begin
    restart_2 <= index_1 == 7'd0;
    store_2 <= interval_1 == 4'd0 && position == 6'd0;
    minislot_last_2 <= position == minislot_mask;
    interval_last_2 <= {1'b0, interval_1} == intervals_1 - 5'd1;
    interval_end_2 <= index_1 == 7'd127;
    envelope_2 <= envelope_hit;
    channel_2 <= channel_1;
    minislot_2 <= minislot_1;
    interval_2 <= interval_1;
    frame_2 <= frame_1;
    unused_2 <= unused_1;
    code_i_2 <= code_i_1;
    code_q_2 <= code_q_1;
    unused_prod_2 <= unused_prod_1;
    active_base_2 <= active_base_1;
    cpm_log2_2 <= cpm_log2_1;
    intervals_2 <= intervals_1;
    threshold_2 <= threshold_1;
    hit_limit_2 <= hit_limit_1;
    burst_valid_2 <= burst_valid;
    burst_tag_2 <= burst_tag;
    burst_first_2 <= burst_first_minislot;
    burst_modulation_2 <= burst_modulation;
  end

  // MODULATION
  // Modulations 6 and 7, and codes without a burst, are sliced as QPSK.
  logic [2:0] modulation_2;

  assign modulation_2 = (burst_valid_2 && burst_modulation_2 <= 3'd5) ? burst_modulation_2 : 3'd0;

  // RESIDUAL

  bnd_residual u_res (
    .clk               (clk),
    .unused            (unused_2),
    .code_i            (code_i_2),
    .code_q            (code_q_2),
    .modulation        (modulation_2),
    .unused_prod       (unused_prod_2),
    .active_base       (active_base_2),
    .restart           (restart_5),
    .energy            (energy_5),
    .hit               (hit_5),
    .own_margin_old    (own_margin_old),
    .other_margin_old  (other_margin_old),
    .own_margin_new    (own_margin_new),
    .unused_margin     (interval_unused_margin),
    .active_margin     (interval_active_margin)
  );

  // STAGES 3 TO 5
  // The minislot offset (m - m0) * K * C is formed over these stages.
  logic        valid_3;
  logic        interval_3;                // interval decision due
  logic        minislot_3;                // minislot decision due
  logic        restart_3;
  logic        unused_3;
  logic        store_3;
  logic        envelope_3;
  logic [3:0]  channel_3;
  logic [3:0]  interval_index_3;
  logic [1:0]  frame_3;
  logic [5:0]  distance_3;
  logic [2:0]  cpm_log2_3;
  logic [4:0]  intervals_3;
  logic [23:0] threshold_3;
  logic [7:0]  hit_limit_3;
  logic [7:0]  burst_tag_3;
  logic [2:0]  modulation_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      interval_3 <= 1'b0;
      minislot_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      interval_3 <= valid_2 && interval_end_2;
      minislot_3 <= update_2 && interval_last_2 && minislot_last_2 && burst_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    restart_3 <= restart_2;
    unused_3 <= unused_2;
    store_3 <= store_2;
    envelope_3 <= envelope_2;
    channel_3 <= channel_2;
    interval_index_3 <= interval_2;
    frame_3 <= frame_2;
    distance_3 <= minislot_2 - burst_first_2;
    cpm_log2_3 <= cpm_log2_2;
    intervals_3 <= intervals_2;
    threshold_3 <= threshold_2;
    hit_limit_3 <= hit_limit_2;
    burst_tag_3 <= burst_tag_2;
    modulation_3 <= modulation_2;
  end

  logic        valid_4;
  logic        interval_4;
  logic        minislot_4;
  logic        restart_4;
  logic        unused_4;
  logic        store_4;
  logic        envelope_4;
  logic [3:0]  channel_4;
  logic [3:0]  interval_index_4;
  logic [1:0]  frame_4;
  logic [9:0]  distance_intervals_4;      // (m - m0) * K
  logic [9:0]  symbols_4;
  logic [2:0]  cpm_log2_4;
  logic [23:0] threshold_4;
  logic [7:0]  hit_limit_4;
  logic [7:0]  burst_tag_4;
  logic [2:0]  modulation_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      interval_4 <= 1'b0;
      minislot_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      interval_4 <= interval_3;
      minislot_4 <= minislot_3;
    end
  end

  always_ff @(posedge clk) begin
    restart_4 <= restart_3;
    unused_4 <= unused_3;
    store_4 <= store_3;
    envelope_4 <= envelope_3;
    channel_4 <= channel_3;
    interval_index_4 <= interval_index_3;
    frame_4 <= frame_3;
    distance_intervals_4 <= 10'(distance_3 * intervals_3);
    symbols_4 <= 10'({5'd0, intervals_3} << cpm_log2_3);
    cpm_log2_4 <= cpm_log2_3;
    threshold_4 <= threshold_3;
    hit_limit_4 <= hit_limit_3;
    burst_tag_4 <= burst_tag_3;
    modulation_4 <= modulation_3;
  end

  logic [11:0] select_4;
  logic        interval_5;
  logic        minislot_5;
  logic        envelope_5;
  logic [3:0]  interval_index_5;
  logic [1:0]  frame_5;
  logic [14:0] offset_5;
  logic [9:0]  symbols_5;
  logic [23:0] threshold_5;
  logic [7:0]  hit_limit_5;
  logic [7:0]  burst_tag_5;
  logic [2:0]  modulation_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      interval_5 <= 1'b0;
      minislot_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      interval_5 <= interval_4;
      minislot_5 <= minislot_4;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 12; channel++) begin
      select_4[channel] = channel_4 == 4'(channel);
    end
  end

  always_ff @(posedge clk) begin
    restart_5 <= restart_4;
    store_5 <= store_4;
    envelope_5 <= envelope_4;
    channel_5 <= channel_4;
    unused_select_5 <= unused_4 ? select_4 : 12'd0;
    active_select_5 <= unused_4 ? 12'd0 : select_4;
    interval_index_5 <= interval_index_4;
    frame_5 <= frame_4;
    offset_5 <= 15'({5'd0, distance_intervals_4} << cpm_log2_4);
    symbols_5 <= symbols_4;
    threshold_5 <= threshold_4;
    hit_limit_5 <= hit_limit_4;
    burst_tag_5 <= burst_tag_4;
    modulation_5 <= modulation_4;
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_valid <= 1'b0;
      minislot_valid <= 1'b0;
    end else begin
      interval_valid <= interval_5;
      minislot_valid <= minislot_5;
    end
  end

  always_ff @(posedge clk) begin
    interval_channel <= channel_5;
    interval_frame <= frame_5;
    interval_index <= interval_index_5;
    interval_envelope <= envelope_5;
    minislot_channel <= channel_5;
    minislot_burst_tag <= burst_tag_5;
    minislot_offset <= offset_5;
    minislot_symbols <= symbols_5;
    minislot_modulation <= modulation_5;
    minislot_threshold <= threshold_5;
    minislot_hit_limit <= hit_limit_5;
  end

endmodule
