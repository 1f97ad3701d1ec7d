// Per-channel settings, pending copies, burst descriptors and their lookup.
module bnd_config (
  input  logic             clk,
  input  logic             rst_n,                     // core reset
  input  logic             queue_rst_n,               // either reset, for packets not yet pending
  input  logic             scan_en,

  // CHIP SETTINGS
  input  logic [1:0]       chip_event_valid,
  input  logic [1:0][3:0]  chip_event_channel,
  input  logic [1:0]       chip_event_first,
  input  logic [1:0][2:0]  chip_event_interval,
  output logic [1:0][15:0] chip_env_prod,
  output logic [1:0][2:0]  chip_window_log2,

  // CODE SETTINGS
  input  logic [1:0]       code_event_valid,
  input  logic [1:0][3:0]  code_event_channel,
  input  logic [1:0]       code_event_first,
  input  logic [1:0]       code_event_frame_first,
  input  logic [1:0][2:0]  code_event_interval,
  output logic [1:0][13:0] code_unused_prod,
  output logic [1:0][13:0] code_active_base,
  output logic [1:0][2:0]  code_cpm_log2,
  output logic [1:0][4:0]  code_intervals,
  output logic [1:0][23:0] code_ms_threshold,
  output logic [1:0][7:0]  code_ms_hits,

  // BURST LOOKUP
  input  logic [1:0]       lookup_valid,
  input  logic [1:0][3:0]  lookup_channel,
  input  logic [1:0][5:0]  lookup_minislot,
  input  logic [1:0]       lookup_restart,
  input  logic [1:0]       lookup_parity,
  output logic [1:0]       burst_valid,
  output logic [1:0][7:0]  burst_tag,
  output logic [1:0][5:0]  burst_first_minislot,
  output logic [1:0][2:0]  burst_modulation,
  input  logic [1:0]       frame_start_valid,
  input  logic [1:0][3:0]  frame_start_channel,
  input  logic [1:0]       frame_start_parity,

  // DESCRIPTOR WRITE
  input  logic             descriptor_write,
  input  logic [4:0]       descriptor_channel,
  input  logic             descriptor_parity,
  input  logic [1:0]       descriptor_slot,
  input  logic [7:0]       descriptor_tag,
  input  logic [5:0]       descriptor_first,
  input  logic [5:0]       descriptor_last,
  input  logic [2:0]       descriptor_modulation,

  // SETTINGS PACKETS
  input  logic [4:0]       settings_channel,
  input  logic [2:0]       settings_activation,
  input  logic             interval_settings_valid,
  output logic             interval_settings_ready,
  input  logic [11:0]      env_floor,
  input  logic [7:0]       k_env,
  input  logic [2:0]       window_log2,
  input  logic [11:0]      code_floor,
  input  logic [7:0]       k_unused,
  input  logic [7:0]       k_active,
  input  logic             frame_settings_valid,      // always taken
  input  logic [2:0]       cpm_log2,
  input  logic [3:0]       intervals_minus_one,
  input  logic [23:0]      ms_threshold,
  input  logic [7:0]       ms_hits,

  // SETTINGS READ
  input  logic [4:0]       read_channel,
  output logic [15:0]      read_env_prod,
  output logic [2:0]       read_window_log2,
  output logic [13:0]      read_unused_prod,
  output logic [13:0]      read_active_base,
  output logic [2:0]       read_cpm_log2,
  output logic [3:0]       read_intervals_minus_one,
  output logic [23:0]      read_ms_threshold,
  output logic [7:0]       read_ms_hits
);

  // Fields whose reset value is not zero are held XOR that value, because every flop resets to 0.
  localparam logic [15:0] ENV_PROD_RESET = 16'hffff;
  localparam logic [13:0] UNUSED_PROD_RESET = 14'h3fff;
  localparam logic [13:0] ACTIVE_BASE_RESET = 14'h3fff;
  localparam logic [2:0]  CPM_LOG2_RESET = 3'd1;
  localparam logic [23:0] MS_THRESHOLD_RESET = 24'hffffff;

  // Channels are held at position 16 * lane + local channel, so positions 12 to 15 of each lane stay empty.
  localparam int POSITIONS = 32;

  // PER-CHANNEL VIEWS
  logic [15:0] chip_env_choice [POSITIONS];
  logic [2:0]  chip_window_choice [POSITIONS];
  logic [13:0] code_unused_choice [POSITIONS];
  logic [13:0] code_active_base_choice [POSITIONS];
  logic [2:0]  code_cpm_choice [POSITIONS];
  logic [3:0]  code_intervals_choice [POSITIONS];
  logic [23:0] code_threshold_choice [POSITIONS];
  logic [7:0]  code_hits_choice [POSITIONS];
  logic [15:0] active_env_prod [POSITIONS];
  logic [2:0]  active_window [POSITIONS];
  logic [13:0] active_unused_prod [POSITIONS];
  logic [13:0] active_active_base [POSITIONS];
  logic [2:0]  active_cpm [POSITIONS];
  logic [3:0]  active_intervals [POSITIONS];
  logic [23:0] active_threshold [POSITIONS];
  logic [7:0]  active_hits [POSITIONS];
  logic [7:0]  slot_valid [POSITIONS];
  logic [7:0]  slot_tag [POSITIONS][8];
  logic [5:0]  slot_first [POSITIONS][8];
  logic [5:0]  slot_last [POSITIONS][8];
  logic [2:0]  slot_modulation [POSITIONS][8];
  logic [1:0]  burst_pointer [POSITIONS];
  logic [1:0]  burst_pointer_next [2];

  // PRODUCTS
  // One multiplier serves the three products of an interval settings packet in turn. Each
  // product is split into two partial products, registered, and added in the next step.
  logic        product_busy_q;
  logic [1:0]  product_step_q;
  logic [4:0]  product_position_q;
  logic [2:0]  product_activation_q;
  logic [11:0] multiplicand_q;
  logic [7:0]  multiplier_q;
  logic [2:0]  product_window_q;
  logic [11:0] product_code_floor_q;
  logic [7:0]  product_k_unused_q;
  logic [7:0]  product_k_active_q;
  logic [15:0] partial_low_q;                        // multiplicand times multiplier bits 3..0
  logic [15:0] partial_high_q;                       // multiplicand times multiplier bits 7..4
  logic [15:0] product_env_prod_q;
  logic [13:0] product_unused_prod_q;
  logic [19:0] product;
  logic [22:0] env_scaled;
  logic [15:0] env_saturated;
  logic [13:0] code_saturated;
  logic        product_write;
  logic        product_start;
  logic [4:0]  settings_position;
  logic [4:0]  descriptor_position;

  assign interval_settings_ready = !product_busy_q;
  assign product_start = interval_settings_valid && !product_busy_q;
  assign product_write = product_busy_q && product_step_q == 2'd3;
  assign settings_position = settings_channel >= 5'd12 ? settings_channel + 5'd4 : settings_channel;
  assign descriptor_position = descriptor_channel >= 5'd12 ? descriptor_channel + 5'd4 : descriptor_channel;

  assign product = {4'd0, partial_low_q} + {partial_high_q, 4'd0};
  assign env_scaled = 23'(({7'd0, product} << product_window_q) >> 4);
  assign env_saturated = |env_scaled[22:16] ? 16'hffff : env_scaled[15:0];
  assign code_saturated = |product[19:18] ? 14'h3fff : product[17:4];

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      product_busy_q <= 1'b0;
      product_step_q <= 2'd0;
      product_position_q <= '0;
      product_activation_q <= '0;
      multiplicand_q <= '0;
      multiplier_q <= '0;
      product_window_q <= '0;
      product_code_floor_q <= '0;
      product_k_unused_q <= '0;
      product_k_active_q <= '0;
      partial_low_q <= '0;
      partial_high_q <= '0;
      product_env_prod_q <= '0;
      product_unused_prod_q <= '0;
    end else if (product_start) begin
      product_busy_q <= 1'b1;
      product_step_q <= 2'd0;
      product_position_q <= settings_position;
      product_activation_q <= settings_activation;
      multiplicand_q <= env_floor;
      multiplier_q <= k_env;
      product_window_q <= window_log2;
      product_code_floor_q <= code_floor;
      product_k_unused_q <= k_unused;
      product_k_active_q <= k_active;
    end else if (product_busy_q) begin
      product_step_q <= product_step_q + 2'd1;
      partial_low_q <= {4'd0, multiplicand_q} * {12'd0, multiplier_q[3:0]};
      partial_high_q <= {4'd0, multiplicand_q} * {12'd0, multiplier_q[7:4]};
      multiplicand_q <= product_code_floor_q;
      multiplier_q <= product_step_q == 2'd0 ? product_k_unused_q : product_k_active_q;
      if (product_step_q == 2'd1) begin
        product_env_prod_q <= env_saturated;
      end
      if (product_step_q == 2'd2) begin
        product_unused_prod_q <= code_saturated;
      end
      if (product_write) begin
        product_busy_q <= 1'b0;
      end
    end
  end

  // CHANNEL STORAGE
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    localparam int LANE = position / 16;
    localparam int LOCAL = position % 16;

    if (LOCAL < 12) begin : g_channel
      logic        chip_select;
      logic        code_select;
      logic        chip_take_answer;
      logic        code_take_answer;
      logic        frame_arm_answer;
      logic        frame_apply_answer;
      logic        chip_take;
      logic        code_take;
      logic        frame_arm;
      logic        frame_apply;
      logic        frame_start_hit;
      logic        descriptor_hit;
      logic        interval_pending_write;
      logic        frame_pending_write;
      logic        lookup_hit;

      logic [15:0] env_prod_coded_q;
      logic [2:0]  window_q;
      logic [13:0] unused_prod_coded_q;
      logic [13:0] active_base_coded_q;
      logic [2:0]  cpm_coded_q;
      logic [3:0]  intervals_q;                          // K - 1
      logic [23:0] threshold_coded_q;
      logic [7:0]  hits_q;
      logic [15:0] pending_env_prod_coded_q;
      logic [2:0]  pending_window_q;
      logic [13:0] pending_unused_prod_coded_q;
      logic [13:0] pending_active_base_coded_q;
      logic [2:0]  interval_activation_q;
      logic        chip_pending_q;
      logic        code_pending_q;
      logic [2:0]  pending_cpm_coded_q;
      logic [3:0]  pending_intervals_q;
      logic [23:0] pending_threshold_coded_q;
      logic [7:0]  pending_hits_q;
      logic [2:0]  frame_activation_q;
      logic        frame_pending_q;
      logic        frame_armed_q;
      logic [7:0]  slot_valid_q;                         // index is parity * 4 + slot
      logic [1:0]  burst_pointer_q;

      // EVENTS OF THIS CHANNEL
      assign chip_select = chip_event_valid[LANE] && chip_event_channel[LANE] == 4'(LOCAL);
      assign code_select = code_event_valid[LANE] && code_event_channel[LANE] == 4'(LOCAL);
      assign chip_take_answer = chip_event_first[LANE] && chip_pending_q && chip_event_interval[LANE] == interval_activation_q;
      assign code_take_answer = code_event_first[LANE] && code_pending_q && code_event_interval[LANE] == interval_activation_q;
      assign frame_arm_answer = code_event_first[LANE] && frame_pending_q && code_event_interval[LANE] == frame_activation_q;
      assign frame_apply_answer = code_event_first[LANE] && code_event_frame_first[LANE] && frame_pending_q && (frame_armed_q || frame_arm_answer);
      assign chip_take = chip_select && chip_take_answer;
      assign code_take = code_select && code_take_answer;
      assign frame_arm = code_select && frame_arm_answer;
      assign frame_apply = code_select && frame_apply_answer;
      assign frame_start_hit = frame_start_valid[LANE] && frame_start_channel[LANE] == 4'(LOCAL);
      assign descriptor_hit = descriptor_write && descriptor_position == 5'(position);
      assign interval_pending_write = product_write && product_position_q == 5'(position);
      assign frame_pending_write = frame_settings_valid && settings_position == 5'(position);
      assign lookup_hit = lookup_valid[LANE] && lookup_channel[LANE] == 4'(LOCAL);

      // CLOCK GATES
      // Each group of fields has one source, so a gate of its own replaces the hold multiplexers.
      logic chip_clk;
      logic code_clk;
      logic frame_clk;
      logic interval_pending_clk;
      logic frame_pending_clk;
      logic [7:0] slot_clk;

      // Every gate also opens while the core reset is asserted, so the gated flops are cleared by a
      // clock edge too. A simulation that starts with the reset already low sees no falling edge.
      bnd_clock_gate u_chip_gate (
        .clk       (clk),
        .enable    (chip_take || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (chip_clk)
      );

      bnd_clock_gate u_code_gate (
        .clk       (clk),
        .enable    (code_take || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (code_clk)
      );

      bnd_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_apply || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
      );

      bnd_clock_gate u_interval_pending_gate (
        .clk       (clk),
        .enable    (interval_pending_write || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (interval_pending_clk)
      );

      bnd_clock_gate u_frame_pending_gate (
        .clk       (clk),
        .enable    (frame_pending_write || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (frame_pending_clk)
      );

      for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        bnd_clock_gate u_slot_gate (
          .clk       (clk),
          .enable    (descriptor_hit && {descriptor_parity, descriptor_slot} == 3'(slot) || !rst_n),
          .scan_en   (scan_en),
          .gated_clk (slot_clk[slot])
        );

        logic [7:0] tag_q;
        logic [5:0] first_q;
        logic [5:0] last_q;
        logic [2:0] modulation_q;

        always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
          if (!rst_n) begin
            tag_q <= '0;
            first_q <= '0;
            last_q <= '0;
            modulation_q <= '0;
          end else begin
            tag_q <= descriptor_tag;
            first_q <= descriptor_first;
            last_q <= descriptor_last;
            modulation_q <= descriptor_modulation;
          end
        end

        assign slot_tag[position][slot] = tag_q;
        assign slot_first[position][slot] = first_q;
        assign slot_last[position][slot] = last_q;
        assign slot_modulation[position][slot] = modulation_q;
      end

      // ACTIVE SETTINGS
      always_ff @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
          env_prod_coded_q <= '0;
          window_q <= '0;
        end else begin
          env_prod_coded_q <= pending_env_prod_coded_q;
          window_q <= pending_window_q;
        end
      end

      always_ff @(posedge code_clk or negedge rst_n) begin
        if (!rst_n) begin
          unused_prod_coded_q <= '0;
          active_base_coded_q <= '0;
        end else begin
          unused_prod_coded_q <= pending_unused_prod_coded_q;
          active_base_coded_q <= pending_active_base_coded_q;
        end
      end

      always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
          cpm_coded_q <= '0;
          intervals_q <= '0;
          threshold_coded_q <= '0;
          hits_q <= '0;
        end else begin
          cpm_coded_q <= pending_cpm_coded_q;
          intervals_q <= pending_intervals_q;
          threshold_coded_q <= pending_threshold_coded_q;
          hits_q <= pending_hits_q;
        end
      end

      // PENDING COPIES
      always_ff @(posedge interval_pending_clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_env_prod_coded_q <= '0;
          pending_window_q <= '0;
          pending_unused_prod_coded_q <= '0;
          pending_active_base_coded_q <= '0;
          interval_activation_q <= '0;
        end else begin
          pending_env_prod_coded_q <= product_env_prod_q ^ ENV_PROD_RESET;
          pending_window_q <= product_window_q;
          pending_unused_prod_coded_q <= product_unused_prod_q ^ UNUSED_PROD_RESET;
          pending_active_base_coded_q <= code_saturated ^ ACTIVE_BASE_RESET;
          interval_activation_q <= product_activation_q;
        end
      end

      always_ff @(posedge frame_pending_clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_cpm_coded_q <= '0;
          pending_intervals_q <= '0;
          pending_threshold_coded_q <= '0;
          pending_hits_q <= '0;
          frame_activation_q <= '0;
        end else begin
          pending_cpm_coded_q <= clamp_cpm(cpm_log2) ^ CPM_LOG2_RESET;
          pending_intervals_q <= intervals_minus_one;
          pending_threshold_coded_q <= ms_threshold ^ MS_THRESHOLD_RESET;
          pending_hits_q <= ms_hits;
          frame_activation_q <= settings_activation;
        end
      end

      // FLAGS
      // A new packet replaces the pending copy even when the old one is taken at this edge.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          chip_pending_q <= 1'b0;
          code_pending_q <= 1'b0;
          frame_pending_q <= 1'b0;
          frame_armed_q <= 1'b0;
        end else begin
          if (interval_pending_write) begin
            chip_pending_q <= 1'b1;
            code_pending_q <= 1'b1;
          end else begin
            if (chip_take) begin
              chip_pending_q <= 1'b0;
            end
            if (code_take) begin
              code_pending_q <= 1'b0;
            end
          end
          if (frame_pending_write) begin
            frame_pending_q <= 1'b1;
            frame_armed_q <= 1'b0;
          end else if (frame_apply) begin
            frame_pending_q <= 1'b0;
            frame_armed_q <= 1'b0;
          end else if (frame_arm) begin
            frame_armed_q <= 1'b1;
          end
        end
      end

      // SLOT VALID BITS
      // A descriptor written at the edge that ends a frame keeps its slot valid.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_valid_q <= '0;
        end else begin
          if (frame_start_hit) begin
            if (frame_start_parity[LANE]) begin
              slot_valid_q[7:4] <= 4'd0;
            end else begin
              slot_valid_q[3:0] <= 4'd0;
            end
          end
          if (descriptor_hit) begin
            slot_valid_q[{descriptor_parity, descriptor_slot}] <= 1'b1;
          end
        end
      end

      // BURST POINTER
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          burst_pointer_q <= 2'd0;
        end else if (lookup_hit) begin
          burst_pointer_q <= burst_pointer_next[LANE];
        end
      end

      // VIEWS
      assign chip_env_choice[position] = chip_take_answer ? pending_env_prod_coded_q : env_prod_coded_q;
      assign chip_window_choice[position] = chip_take_answer ? pending_window_q : window_q;
      assign code_unused_choice[position] = code_take_answer ? pending_unused_prod_coded_q : unused_prod_coded_q;
      assign code_active_base_choice[position] = code_take_answer ? pending_active_base_coded_q : active_base_coded_q;
      assign code_cpm_choice[position] = frame_apply_answer ? pending_cpm_coded_q : cpm_coded_q;
      assign code_intervals_choice[position] = frame_apply_answer ? pending_intervals_q : intervals_q;
      assign code_threshold_choice[position] = frame_apply_answer ? pending_threshold_coded_q : threshold_coded_q;
      assign code_hits_choice[position] = frame_apply_answer ? pending_hits_q : hits_q;
      assign active_env_prod[position] = env_prod_coded_q;
      assign active_window[position] = window_q;
      assign active_unused_prod[position] = unused_prod_coded_q;
      assign active_active_base[position] = active_base_coded_q;
      assign active_cpm[position] = cpm_coded_q;
      assign active_intervals[position] = intervals_q;
      assign active_threshold[position] = threshold_coded_q;
      assign active_hits[position] = hits_q;
      assign slot_valid[position] = slot_valid_q;
      assign burst_pointer[position] = burst_pointer_q;
    end else begin : g_empty
      assign chip_env_choice[position] = '0;
      assign chip_window_choice[position] = '0;
      assign code_unused_choice[position] = '0;
      assign code_active_base_choice[position] = '0;
      assign code_cpm_choice[position] = '0;
      assign code_intervals_choice[position] = '0;
      assign code_threshold_choice[position] = '0;
      assign code_hits_choice[position] = '0;
      assign active_env_prod[position] = '0;
      assign active_window[position] = '0;
      assign active_unused_prod[position] = '0;
      assign active_active_base[position] = '0;
      assign active_cpm[position] = '0;
      assign active_intervals[position] = '0;
      assign active_threshold[position] = '0;
      assign active_hits[position] = '0;
      assign slot_valid[position] = '0;
      assign slot_tag[position] = '{default: '0};
      assign slot_first[position] = '{default: '0};
      assign slot_last[position] = '{default: '0};
      assign slot_modulation[position] = '{default: '0};
      assign burst_pointer[position] = '0;
    end
  end

  // ANSWERS TO THE LANES
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      chip_env_prod[lane] = chip_env_choice[{lane[0], chip_event_channel[lane]}] ^ ENV_PROD_RESET;
      chip_window_log2[lane] = chip_window_choice[{lane[0], chip_event_channel[lane]}];
      code_unused_prod[lane] = code_unused_choice[{lane[0], code_event_channel[lane]}] ^ UNUSED_PROD_RESET;
      code_active_base[lane] = code_active_base_choice[{lane[0], code_event_channel[lane]}] ^ ACTIVE_BASE_RESET;
      code_cpm_log2[lane] = code_cpm_choice[{lane[0], code_event_channel[lane]}] ^ CPM_LOG2_RESET;
      code_intervals[lane] = {1'b0, code_intervals_choice[{lane[0], code_event_channel[lane]}]} + 5'd1;
      code_ms_threshold[lane] = code_threshold_choice[{lane[0], code_event_channel[lane]}] ^ MS_THRESHOLD_RESET;
      code_ms_hits[lane] = code_hits_choice[{lane[0], code_event_channel[lane]}];
    end
  end

  // BURST LOOKUP
  for (genvar lane = 0; lane < 2; lane++) begin : g_lookup
    logic [4:0] position;
    logic [3:0] group_valid;
    logic [7:0] group_tag [4];
    logic [5:0] group_first [4];
    logic [5:0] group_last [4];
    logic [2:0] group_modulation [4];
    logic [3:0] beyond_last;
    logic [3:0] before_first;
    logic [1:0] start;
    logic       advance;
    logic [1:0] pointer;

    assign position = {1'(lane), lookup_channel[lane]};

    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        group_valid[slot] = slot_valid[position][{lookup_parity[lane], 2'(slot)}];
        group_tag[slot] = slot_tag[position][{lookup_parity[lane], 2'(slot)}];
        group_first[slot] = slot_first[position][{lookup_parity[lane], 2'(slot)}];
        group_last[slot] = slot_last[position][{lookup_parity[lane], 2'(slot)}];
        group_modulation[slot] = slot_modulation[position][{lookup_parity[lane], 2'(slot)}];
        beyond_last[slot] = lookup_minislot[lane] > group_last[slot];
        before_first[slot] = lookup_minislot[lane] < group_first[slot];
      end
    end

    assign start = lookup_restart[lane] ? 2'd0 : burst_pointer[position];
    assign advance = group_valid[start] && beyond_last[start] && start != 2'd3 && group_valid[start+2'd1];
    assign pointer = start + {1'b0, advance};
    assign burst_pointer_next[lane] = pointer;
    assign burst_valid[lane] = group_valid[pointer] && !before_first[pointer] && !beyond_last[pointer];
    assign burst_tag[lane] = group_tag[pointer];
    assign burst_first_minislot[lane] = group_first[pointer];
    assign burst_modulation[lane] = group_modulation[pointer];
  end

  // SETTINGS READ
  logic [4:0] read_position;

  assign read_position = read_channel >= 5'd12 ? read_channel + 5'd4 : read_channel;
  assign read_env_prod = active_env_prod[read_position] ^ ENV_PROD_RESET;
  assign read_window_log2 = active_window[read_position];
  assign read_unused_prod = active_unused_prod[read_position] ^ UNUSED_PROD_RESET;
  assign read_active_base = active_active_base[read_position] ^ ACTIVE_BASE_RESET;
  assign read_cpm_log2 = active_cpm[read_position] ^ CPM_LOG2_RESET;
  assign read_intervals_minus_one = active_intervals[read_position];
  assign read_ms_threshold = active_threshold[read_position] ^ MS_THRESHOLD_RESET;
  assign read_ms_hits = active_hits[read_position];

  // Codes per minislot of 1 and 32 bound the values 0, 6 and 7.
  function automatic logic [2:0] clamp_cpm(input logic [2:0] value);
    if (value == 3'd0) begin
      return 3'd1;
    end
    if (value > 3'd5) begin
      return 3'd5;
    end
    return value;
  endfunction

endmodule
