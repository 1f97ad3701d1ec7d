// Burst-noise detector for 24 upstream channels in two lanes.
module bnd (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_mac,
  input  logic         rst_mac_n,

  // DEMODULATOR AND ERASURE STREAMS
  input  logic         demod_valid,
  input  logic [127:0] demod_data,
  output logic         erase_valid,
  output logic [47:0]  erase_data,

  // MAC AND STATUS STREAMS
  input  logic         mac_valid,
  input  logic [63:0]  mac_data,
  output logic         mac_ready,
  output logic         stat_valid,
  output logic [15:0]  stat_data,
  input  logic         stat_ready,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic mac_in_core_rst_n;
  logic mac_rst_n;
  logic core_in_mac_rst_n;
  logic core_queue_rst_n;
  logic mac_queue_rst_n;

  bnd_reset_sync u_reset_core (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  // The MAC reset is sampled in each clock, so it clears nothing between edges: a register that only
  // the core reset clears never sees logic that the MAC reset clears asynchronously.
  bnd_reset_sync #(
    .SAMPLED (1'b1)
  ) u_reset_mac_in_core (
    .clk         (clk_core),
    .reset_in_n  (rst_mac_n),
    .scan_mode   (scan_mode),
    .reset_out_n (mac_in_core_rst_n)
  );

  bnd_reset_sync #(
    .SAMPLED (1'b1)
  ) u_reset_mac (
    .clk         (clk_mac),
    .reset_in_n  (rst_mac_n),
    .scan_mode   (scan_mode),
    .reset_out_n (mac_rst_n)
  );

  bnd_reset_sync u_reset_core_in_mac (
    .clk         (clk_mac),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_in_mac_rst_n)
  );

  // The read queue, the reader, the counters, the settings products and the MAC side restart on either
  // reset. The queues between the clocks restart on the core reset, which clears both sides at once,
  // and a MAC reset flushes their read sides instead, one entry an edge.
  assign core_queue_rst_n = core_rst_n && mac_in_core_rst_n;
  assign mac_queue_rst_n = mac_rst_n && core_in_mac_rst_n;

  // SCAN
  // The chains are stitched in the layout.
  logic [5:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 6'd0;

  // LANE SIGNALS
  logic [1:0]       chip_event_valid;
  logic [1:0][3:0]  chip_event_channel;
  logic [1:0]       chip_event_first;
  logic [1:0][2:0]  chip_event_interval;
  logic [1:0]       code_event_valid;
  logic [1:0][3:0]  code_event_channel;
  logic [1:0]       code_event_first;
  logic [1:0]       code_event_frame_first;
  logic [1:0][2:0]  code_event_interval;
  logic [1:0][15:0] chip_env_prod;
  logic [1:0][2:0]  chip_window_log2;
  logic [1:0][13:0] code_unused_prod;
  logic [1:0][13:0] code_active_base;
  logic [1:0][2:0]  code_cpm_log2;
  logic [1:0][4:0]  code_intervals;
  logic [1:0][23:0] code_ms_threshold;
  logic [1:0][7:0]  code_ms_hits;
  logic [1:0]       lookup_valid;
  logic [1:0][3:0]  lookup_channel;
  logic [1:0][5:0]  lookup_minislot;
  logic [1:0]       lookup_restart;
  logic [1:0]       lookup_parity;
  logic [1:0]       frame_start_valid;
  logic [1:0][3:0]  frame_start_channel;
  logic [1:0]       frame_start_parity;
  logic [1:0]       burst_valid;
  logic [1:0][7:0]  burst_tag;
  logic [1:0][5:0]  burst_first_minislot;
  logic [1:0][2:0]  burst_modulation;
  logic [1:0][23:0] frame_tags;
  logic [1:0][11:0] in_step;
  logic [1:0][11:0] frame_done;
  logic [1:0]       interval_valid;
  logic [1:0][3:0]  interval_channel;
  logic [1:0][1:0]  interval_frame;
  logic [1:0][3:0]  interval_index;
  logic [1:0]       interval_envelope;
  logic [1:0][13:0] interval_unused_margin;
  logic [1:0][13:0] interval_active_margin;
  logic [1:0]       minislot_valid;
  logic [1:0][3:0]  minislot_channel;
  logic [1:0][7:0]  minislot_burst_tag;
  logic [1:0][14:0] minislot_offset;
  logic [1:0][9:0]  minislot_symbols;
  logic [1:0][2:0]  minislot_modulation;
  logic [1:0][23:0] minislot_energy;
  logic [1:0][7:0]  minislot_hits;
  logic [1:0][23:0] minislot_threshold;
  logic [1:0][7:0]  minislot_hit_limit;
  logic [1:0]       map_read_valid;
  logic [1:0][3:0]  map_read_channel;
  logic [1:0][5:0]  map_read_minislot;
  logic [1:0]       map_read_ack;
  logic [1:0]       map_response_valid;
  logic [1:0][31:0] map_response_data;
  logic [1:0][1:0]  map_response_frame;
  logic [1:0]       map_response_nodata;

  // LANES
  bnd_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .demod_valid            (demod_valid),
    .lane_word              (demod_data[63:0]),
    .chip_event_valid       (chip_event_valid[0]),
    .chip_event_channel     (chip_event_channel[0]),
    .chip_event_first       (chip_event_first[0]),
    .chip_event_interval    (chip_event_interval[0]),
    .code_event_valid       (code_event_valid[0]),
    .code_event_channel     (code_event_channel[0]),
    .code_event_first       (code_event_first[0]),
    .code_event_frame_first (code_event_frame_first[0]),
    .code_event_interval    (code_event_interval[0]),
    .chip_env_prod          (chip_env_prod[0]),
    .chip_window_log2       (chip_window_log2[0]),
    .code_unused_prod       (code_unused_prod[0]),
    .code_active_base       (code_active_base[0]),
    .code_cpm_log2          (code_cpm_log2[0]),
    .code_intervals         (code_intervals[0]),
    .code_ms_threshold      (code_ms_threshold[0]),
    .code_ms_hits           (code_ms_hits[0]),
    .lookup_valid           (lookup_valid[0]),
    .lookup_channel         (lookup_channel[0]),
    .lookup_minislot        (lookup_minislot[0]),
    .lookup_restart         (lookup_restart[0]),
    .lookup_parity          (lookup_parity[0]),
    .frame_start_valid      (frame_start_valid[0]),
    .frame_start_channel    (frame_start_channel[0]),
    .frame_start_parity     (frame_start_parity[0]),
    .burst_valid            (burst_valid[0]),
    .burst_tag              (burst_tag[0]),
    .burst_first_minislot   (burst_first_minislot[0]),
    .burst_modulation       (burst_modulation[0]),
    .frame_tags             (frame_tags[0]),
    .in_step                (in_step[0]),
    .frame_done             (frame_done[0]),
    .interval_valid         (interval_valid[0]),
    .interval_channel       (interval_channel[0]),
    .interval_frame         (interval_frame[0]),
    .interval_index         (interval_index[0]),
    .interval_envelope      (interval_envelope[0]),
    .interval_unused_margin (interval_unused_margin[0]),
    .interval_active_margin (interval_active_margin[0]),
    .minislot_valid         (minislot_valid[0]),
    .minislot_channel       (minislot_channel[0]),
    .minislot_burst_tag     (minislot_burst_tag[0]),
    .minislot_offset        (minislot_offset[0]),
    .minislot_symbols       (minislot_symbols[0]),
    .minislot_modulation    (minislot_modulation[0]),
    .minislot_energy        (minislot_energy[0]),
    .minislot_hits          (minislot_hits[0]),
    .minislot_threshold     (minislot_threshold[0]),
    .minislot_hit_limit     (minislot_hit_limit[0]),
    .read_valid             (map_read_valid[0]),
    .read_channel           (map_read_channel[0]),
    .read_minislot          (map_read_minislot[0]),
    .read_ack               (map_read_ack[0]),
    .read_response_valid    (map_response_valid[0]),
    .read_response_data     (map_response_data[0]),
    .read_response_frame    (map_response_frame[0]),
    .read_response_nodata   (map_response_nodata[0])
  );

  bnd_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .demod_valid            (demod_valid),
    .lane_word              (demod_data[127:64]),
    .chip_event_valid       (chip_event_valid[1]),
    .chip_event_channel     (chip_event_channel[1]),
    .chip_event_first       (chip_event_first[1]),
    .chip_event_interval    (chip_event_interval[1]),
    .code_event_valid       (code_event_valid[1]),
    .code_event_channel     (code_event_channel[1]),
    .code_event_first       (code_event_first[1]),
    .code_event_frame_first (code_event_frame_first[1]),
    .code_event_interval    (code_event_interval[1]),
    .chip_env_prod          (chip_env_prod[1]),
    .chip_window_log2       (chip_window_log2[1]),
    .code_unused_prod       (code_unused_prod[1]),
    .code_active_base       (code_active_base[1]),
    .code_cpm_log2          (code_cpm_log2[1]),
    .code_intervals         (code_intervals[1]),
    .code_ms_threshold      (code_ms_threshold[1]),
    .code_ms_hits           (code_ms_hits[1]),
    .lookup_valid           (lookup_valid[1]),
    .lookup_channel         (lookup_channel[1]),
    .lookup_minislot        (lookup_minislot[1]),
    .lookup_restart         (lookup_restart[1]),
    .lookup_parity          (lookup_parity[1]),
    .frame_start_valid      (frame_start_valid[1]),
    .frame_start_channel    (frame_start_channel[1]),
    .frame_start_parity     (frame_start_parity[1]),
    .burst_valid            (burst_valid[1]),
    .burst_tag              (burst_tag[1]),
    .burst_first_minislot   (burst_first_minislot[1]),
    .burst_modulation       (burst_modulation[1]),
    .frame_tags             (frame_tags[1]),
    .in_step                (in_step[1]),
    .frame_done             (frame_done[1]),
    .interval_valid         (interval_valid[1]),
    .interval_channel       (interval_channel[1]),
    .interval_frame         (interval_frame[1]),
    .interval_index         (interval_index[1]),
    .interval_envelope      (interval_envelope[1]),
    .interval_unused_margin (interval_unused_margin[1]),
    .interval_active_margin (interval_active_margin[1]),
    .minislot_valid         (minislot_valid[1]),
    .minislot_channel       (minislot_channel[1]),
    .minislot_burst_tag     (minislot_burst_tag[1]),
    .minislot_offset        (minislot_offset[1]),
    .minislot_symbols       (minislot_symbols[1]),
    .minislot_modulation    (minislot_modulation[1]),
    .minislot_energy        (minislot_energy[1]),
    .minislot_hits          (minislot_hits[1]),
    .minislot_threshold     (minislot_threshold[1]),
    .minislot_hit_limit     (minislot_hit_limit[1]),
    .read_valid             (map_read_valid[1]),
    .read_channel           (map_read_channel[1]),
    .read_minislot          (map_read_minislot[1]),
    .read_ack               (map_read_ack[1]),
    .read_response_valid    (map_response_valid[1]),
    .read_response_data     (map_response_data[1]),
    .read_response_frame    (map_response_frame[1]),
    .read_response_nodata   (map_response_nodata[1])
  );

  // MAC PACKETS
  logic        packet_write;
  logic [63:0] packet_write_data;
  logic        packet_full;
  logic [3:0]  packet_free_unused;
  logic        packet_read;
  logic [63:0] packet_data;
  logic        packet_empty;
  logic        status_write;
  logic [15:0] status_write_data;
  logic [4:0]  status_free;
  logic        status_full_unused;
  logic        status_read;
  logic [15:0] status_data;
  logic        status_empty;

  bnd_parser_mac u_parser_mac (
    .rst_n        (mac_queue_rst_n),
    .mac_valid    (mac_valid),
    .mac_data     (mac_data),
    .mac_ready    (mac_ready),
    .packet_write (packet_write),
    .packet_data  (packet_write_data),
    .packet_full  (packet_full),
    .stat_valid   (stat_valid),
    .stat_data    (stat_data),
    .stat_ready   (stat_ready),
    .status_read  (status_read),
    .status_data  (status_data),
    .status_empty (status_empty)
  );

  bnd_async_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_packet_fifo (
    .write_clk   (clk_mac),
    .write_rst_n (core_in_mac_rst_n),
    .scan_en     (scan_en),
    .write_valid (packet_write),
    .write_data  (packet_write_data),
    .full        (packet_full),
    .free        (packet_free_unused),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .read_flush  (!mac_in_core_rst_n),
    .read_ready  (packet_read),
    .read_data   (packet_data),
    .empty       (packet_empty)
  );

  bnd_async_fifo #(
    .WIDTH (16),
    .DEPTH (16)
  ) u_status_fifo (
    .write_clk   (clk_core),
    .write_rst_n (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (status_write),
    .write_data  (status_write_data),
    .full        (status_full_unused),
    .free        (status_free),
    .read_clk    (clk_mac),
    .read_rst_n  (core_in_mac_rst_n),
    .read_flush  (!mac_rst_n),
    .read_ready  (status_read),
    .read_data   (status_data),
    .empty       (status_empty)
  );

  // DISPATCH
  logic        descriptor_write;
  logic [4:0]  descriptor_channel;
  logic        descriptor_parity;
  logic [1:0]  descriptor_slot;
  logic [7:0]  descriptor_tag;
  logic [5:0]  descriptor_first;
  logic [5:0]  descriptor_last;
  logic [2:0]  descriptor_modulation;
  logic [4:0]  settings_channel;
  logic [2:0]  settings_activation;
  logic        interval_settings_valid;
  logic        interval_settings_ready;
  logic [11:0] env_floor;
  logic [7:0]  k_env;
  logic [2:0]  window_log2;
  logic [11:0] code_floor;
  logic [7:0]  k_unused;
  logic [7:0]  k_active;
  logic        frame_settings_valid;
  logic [2:0]  cpm_log2;
  logic [3:0]  intervals_minus_one;
  logic [23:0] ms_threshold;
  logic [7:0]  ms_hits;
  logic        request_valid;
  logic [1:0]  request_what;
  logic [4:0]  request_channel;
  logic [5:0]  request_minislot;
  logic [1:0]  request_selector;
  logic [7:0]  request_tag;
  logic        refused;

  bnd_parser u_parser (
    .packet_data             (packet_data),
    .packet_empty            (packet_empty),
    .packet_read             (packet_read),
    .frame_tags              (frame_tags),
    .descriptor_write        (descriptor_write),
    .descriptor_channel      (descriptor_channel),
    .descriptor_parity       (descriptor_parity),
    .descriptor_slot         (descriptor_slot),
    .descriptor_tag          (descriptor_tag),
    .descriptor_first        (descriptor_first),
    .descriptor_last         (descriptor_last),
    .descriptor_modulation   (descriptor_modulation),
    .settings_channel        (settings_channel),
    .settings_activation     (settings_activation),
    .interval_settings_valid (interval_settings_valid),
    .interval_settings_ready (interval_settings_ready),
    .env_floor               (env_floor),
    .k_env                   (k_env),
    .window_log2             (window_log2),
    .code_floor              (code_floor),
    .k_unused                (k_unused),
    .k_active                (k_active),
    .frame_settings_valid    (frame_settings_valid),
    .cpm_log2                (cpm_log2),
    .intervals_minus_one     (intervals_minus_one),
    .ms_threshold            (ms_threshold),
    .ms_hits                 (ms_hits),
    .request_valid           (request_valid),
    .request_what            (request_what),
    .request_channel         (request_channel),
    .request_minislot        (request_minislot),
    .request_selector        (request_selector),
    .request_tag             (request_tag),
    .refused                 (refused)
  );

  // CONFIGURATION
  logic [4:0]  settings_read_channel;
  logic [15:0] settings_env_prod;
  logic [2:0]  settings_window_log2;
  logic [13:0] settings_unused_prod;
  logic [13:0] settings_active_base;
  logic [2:0]  settings_cpm_log2;
  logic [3:0]  settings_intervals_minus_one;
  logic [23:0] settings_ms_threshold;
  logic [7:0]  settings_ms_hits;

  bnd_config u_config (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .queue_rst_n              (core_queue_rst_n),
    .scan_en                  (scan_en),
    .chip_event_valid         (chip_event_valid),
    .chip_event_channel       (chip_event_channel),
    .chip_event_first         (chip_event_first),
    .chip_event_interval      (chip_event_interval),
    .chip_env_prod            (chip_env_prod),
    .chip_window_log2         (chip_window_log2),
    .code_event_valid         (code_event_valid),
    .code_event_channel       (code_event_channel),
    .code_event_first         (code_event_first),
    .code_event_frame_first   (code_event_frame_first),
    .code_event_interval      (code_event_interval),
    .code_unused_prod         (code_unused_prod),
    .code_active_base         (code_active_base),
    .code_cpm_log2            (code_cpm_log2),
    .code_intervals           (code_intervals),
    .code_ms_threshold        (code_ms_threshold),
    .code_ms_hits             (code_ms_hits),
    .lookup_valid             (lookup_valid),
    .lookup_channel           (lookup_channel),
    .lookup_minislot          (lookup_minislot),
    .lookup_restart           (lookup_restart),
    .lookup_parity            (lookup_parity),
    .burst_valid              (burst_valid),
    .burst_tag                (burst_tag),
    .burst_first_minislot     (burst_first_minislot),
    .burst_modulation         (burst_modulation),
    .frame_start_valid        (frame_start_valid),
    .frame_start_channel      (frame_start_channel),
    .frame_start_parity       (frame_start_parity),
    .descriptor_write         (descriptor_write),
    .descriptor_channel       (descriptor_channel),
    .descriptor_parity        (descriptor_parity),
    .descriptor_slot          (descriptor_slot),
    .descriptor_tag           (descriptor_tag),
    .descriptor_first         (descriptor_first),
    .descriptor_last          (descriptor_last),
    .descriptor_modulation    (descriptor_modulation),
    .settings_channel         (settings_channel),
    .settings_activation      (settings_activation),
    .interval_settings_valid  (interval_settings_valid),
    .interval_settings_ready  (interval_settings_ready),
    .env_floor                (env_floor),
    .k_env                    (k_env),
    .window_log2              (window_log2),
    .code_floor               (code_floor),
    .k_unused                 (k_unused),
    .k_active                 (k_active),
    .frame_settings_valid     (frame_settings_valid),
    .cpm_log2                 (cpm_log2),
    .intervals_minus_one      (intervals_minus_one),
    .ms_threshold             (ms_threshold),
    .ms_hits                  (ms_hits),
    .read_channel             (settings_read_channel),
    .read_env_prod            (settings_env_prod),
    .read_window_log2         (settings_window_log2),
    .read_unused_prod         (settings_unused_prod),
    .read_active_base         (settings_active_base),
    .read_cpm_log2            (settings_cpm_log2),
    .read_intervals_minus_one (settings_intervals_minus_one),
    .read_ms_threshold        (settings_ms_threshold),
    .read_ms_hits             (settings_ms_hits)
  );

  // READ REQUESTS
  logic [2:0] lost_words;

  bnd_reader u_reader (
    .clk                          (clk_core),
    .queue_rst_n                  (core_queue_rst_n),
    .scan_en                      (scan_en),
    .request_valid                (request_valid),
    .request_what                 (request_what),
    .request_channel              (request_channel),
    .request_minislot             (request_minislot),
    .request_selector             (request_selector),
    .request_tag                  (request_tag),
    .refused                      (refused),
    .lost_words                   (lost_words),
    .settings_channel             (settings_read_channel),
    .settings_env_prod            (settings_env_prod),
    .settings_window_log2         (settings_window_log2),
    .settings_unused_prod         (settings_unused_prod),
    .settings_active_base         (settings_active_base),
    .settings_cpm_log2            (settings_cpm_log2),
    .settings_intervals_minus_one (settings_intervals_minus_one),
    .settings_ms_threshold        (settings_ms_threshold),
    .settings_ms_hits             (settings_ms_hits),
    .frame_tags                   (frame_tags),
    .in_step                      (in_step),
    .frame_done                   (frame_done),
    .map_read_valid               (map_read_valid),
    .map_read_channel             (map_read_channel),
    .map_read_minislot            (map_read_minislot),
    .map_read_ack                 (map_read_ack),
    .map_response_valid           (map_response_valid),
    .map_response_data            (map_response_data),
    .map_response_frame           (map_response_frame),
    .map_response_nodata          (map_response_nodata),
    .status_write                 (status_write),
    .status_data                  (status_write_data),
    .status_free                  (status_free)
  );

  // DECISIONS AND ERASURE WORDS
  logic [1:0]       trellis_valid;
  logic [1:0][4:0]  trellis_channel;
  logic [1:0][1:0]  trellis_frame;
  logic [1:0][3:0]  trellis_index;
  logic [1:0][2:0]  trellis_causes;
  logic [1:0]       rs_valid;
  logic [1:0][4:0]  rs_channel;
  logic [1:0][7:0]  rs_tag;
  logic [1:0][14:0] rs_offset;
  logic [1:0][15:0] rs_end;
  logic [1:0][2:0]  rs_bits;
  logic [1:0]       trellis_word_valid;
  logic [1:0][47:0] trellis_word;
  logic [1:0]       rs_word_valid;
  logic [1:0][47:0] rs_word;
  logic [1:0]       rs_word_parity;

  bnd_judge u_judge (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .interval_valid         (interval_valid),
    .interval_channel       (interval_channel),
    .interval_frame         (interval_frame),
    .interval_index         (interval_index),
    .interval_envelope      (interval_envelope),
    .interval_unused_margin (interval_unused_margin),
    .interval_active_margin (interval_active_margin),
    .minislot_valid         (minislot_valid),
    .minislot_channel       (minislot_channel),
    .minislot_burst_tag     (minislot_burst_tag),
    .minislot_offset        (minislot_offset),
    .minislot_symbols       (minislot_symbols),
    .minislot_modulation    (minislot_modulation),
    .minislot_energy        (minislot_energy),
    .minislot_hits          (minislot_hits),
    .minislot_threshold     (minislot_threshold),
    .minislot_hit_limit     (minislot_hit_limit),
    .trellis_valid          (trellis_valid),
    .trellis_channel        (trellis_channel),
    .trellis_frame          (trellis_frame),
    .trellis_index          (trellis_index),
    .trellis_causes         (trellis_causes),
    .rs_valid               (rs_valid),
    .rs_channel             (rs_channel),
    .rs_tag                 (rs_tag),
    .rs_offset              (rs_offset),
    .rs_end                 (rs_end),
    .rs_bits                (rs_bits)
  );

  bnd_formatter u_formatter (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .trellis_valid      (trellis_valid),
    .trellis_channel    (trellis_channel),
    .trellis_frame      (trellis_frame),
    .trellis_index      (trellis_index),
    .trellis_causes     (trellis_causes),
    .rs_valid           (rs_valid),
    .rs_channel         (rs_channel),
    .rs_tag             (rs_tag),
    .rs_offset          (rs_offset),
    .rs_end             (rs_end),
    .rs_bits            (rs_bits),
    .trellis_word_valid (trellis_word_valid),
    .trellis_word       (trellis_word),
    .rs_word_valid      (rs_word_valid),
    .rs_word            (rs_word),
    .rs_word_parity     (rs_word_parity)
  );

  bnd_output_queue u_output_queue (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .trellis_word_valid (trellis_word_valid),
    .trellis_word       (trellis_word),
    .rs_word_valid      (rs_word_valid),
    .rs_word            (rs_word),
    .rs_word_parity     (rs_word_parity),
    .erase_valid        (erase_valid),
    .erase_data         (erase_data),
    .lost_words         (lost_words)
  );

endmodule
