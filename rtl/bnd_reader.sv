// Read queue, answers to read requests and the block's counters.
// From release 1.1 a counters read clears the counters at its capture edge, and the counters
// share the reset of the queue and the answer state.
module bnd_reader (
  input  logic             clk,
  input  logic             queue_rst_n,             // either reset, for the queue, the answer and the counters
  input  logic             scan_en,

  // REQUESTS
  input  logic             request_valid,
  input  logic [1:0]       request_what,
  input  logic [4:0]       request_channel,
  input  logic [5:0]       request_minislot,
  input  logic [1:0]       request_selector,
  input  logic [7:0]       request_tag,

  // EVENTS TO COUNT
  input  logic             refused,
  input  logic [2:0]       lost_words,

  // SETTINGS
  output logic [4:0]       settings_channel,
  input  logic [15:0]      settings_env_prod,
  input  logic [2:0]       settings_window_log2,
  input  logic [13:0]      settings_unused_prod,
  input  logic [13:0]      settings_active_base,
  input  logic [2:0]       settings_cpm_log2,
  input  logic [3:0]       settings_intervals_minus_one,
  input  logic [23:0]      settings_ms_threshold,
  input  logic [7:0]       settings_ms_hits,

  // LANE STATE
  input  logic [1:0][23:0] frame_tags,
  input  logic [1:0][11:0] in_step,
  input  logic [1:0][11:0] frame_done,

  // MAP READS
  output logic [1:0]       map_read_valid,
  output logic [1:0][3:0]  map_read_channel,
  output logic [1:0][5:0]  map_read_minislot,
  input  logic [1:0]       map_read_ack,
  input  logic [1:0]       map_response_valid,
  input  logic [1:0][31:0] map_response_data,
  input  logic [1:0][1:0]  map_response_frame,
  input  logic [1:0]       map_response_nodata,

  // STATUS QUEUE
  output logic             status_write,
  output logic [15:0]      status_data,
  input  logic [4:0]       status_free
);

  localparam logic [1:0] WHAT_MAP = 2'd0;
  localparam logic [1:0] WHAT_SETTINGS = 2'd1;
  localparam logic [1:0] WHAT_COUNTERS = 2'd2;
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_NO_DATA = 2'd1;
  localparam logic [1:0] STATUS_BAD_REQUEST = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    MAP_ISSUE,
    MAP_WAIT,
    HEADER,
    DATA_HIGH,
    DATA_LOW
  } state_t;

  state_t      state_q;
  logic [1:0]  what_q [4];
  logic [4:0]  channel_q [4];
  logic [5:0]  minislot_q [4];
  logic [1:0]  selector_q [4];
  logic [7:0]  tag_q [4];
  logic [1:0]  head_q;
  logic [2:0]  count_q;
  logic [15:0] header_q;
  logic [31:0] data_q;
  logic [15:0] lost_q;
  logic [7:0]  refused_q;
  logic [7:0]  dropped_q;

  logic        full;
  logic        push;
  logic        pop;
  logic [1:0]  tail;
  logic [1:0]  head_what;
  logic [4:0]  head_channel;
  logic [1:0]  head_selector;
  logic [7:0]  head_tag;
  logic        head_lane;
  logic [3:0]  head_local;
  logic [1:0]  lane_frame_tag [32];                 // position 16 * lane + local channel
  logic        lane_in_step [32];
  logic        lane_frame_done [32];
  logic [1:0]  channel_frame_tag;
  logic        channel_in_step;
  logic        channel_frame_done;
  logic [31:0] settings_data;
  logic [31:0] immediate_data;
  logic [1:0]  immediate_status;
  logic        response_valid;
  logic [31:0] response_data;
  logic [1:0]  response_frame;
  logic        response_nodata;
  logic [16:0] lost_sum;
  logic        capture;
  logic [15:0] lost_base;
  logic [7:0]  refused_base;
  logic [7:0]  dropped_base;

  // READ QUEUE
  assign full = count_q == 3'd4;
  assign push = request_valid && !full;
  assign pop = state_q == DATA_LOW;
  assign tail = head_q + count_q[1:0];

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      head_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + {1'b0, pop};
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // Each entry has a gate of its own, open while the queue reset is asserted.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [1:0] what_entry_q;
    logic [4:0] channel_entry_q;
    logic [5:0] minislot_entry_q;
    logic [1:0] selector_entry_q;
    logic [7:0] tag_entry_q;

    assign load = push && tail == 2'(entry);

    bnd_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || !queue_rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge queue_rst_n) begin
      if (!queue_rst_n) begin
        what_entry_q <= '0;
        channel_entry_q <= '0;
        minislot_entry_q <= '0;
        selector_entry_q <= '0;
        tag_entry_q <= '0;
      end else begin
        what_entry_q <= request_what;
        channel_entry_q <= request_channel;
        minislot_entry_q <= request_minislot;
        selector_entry_q <= request_selector;
        tag_entry_q <= request_tag;
      end
    end

    assign what_q[entry] = what_entry_q;
    assign channel_q[entry] = channel_entry_q;
    assign minislot_q[entry] = minislot_entry_q;
    assign selector_q[entry] = selector_entry_q;
    assign tag_q[entry] = tag_entry_q;
  end

  // HEAD REQUEST
  assign head_what = what_q[head_q];
  assign head_channel = channel_q[head_q];
  assign head_selector = selector_q[head_q];
  assign head_tag = tag_q[head_q];
  assign head_lane = head_channel >= 5'd12;
  assign head_local = head_lane ? 4'(head_channel - 5'd12) : head_channel[3:0];
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      lane_frame_tag[position] = 2'd0;
      lane_in_step[position] = 1'b0;
      lane_frame_done[position] = 1'b0;
    end
    for (int local_channel = 0; local_channel < 12; local_channel++) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_frame_tag[16 * lane + local_channel] = frame_tags[lane][2 * local_channel +: 2];
        lane_in_step[16 * lane + local_channel] = in_step[lane][local_channel];
        lane_frame_done[16 * lane + local_channel] = frame_done[lane][local_channel];
      end
    end
  end

  assign channel_frame_tag = lane_frame_tag[{head_lane, head_local}];
  assign channel_in_step = lane_in_step[{head_lane, head_local}];
  assign channel_frame_done = lane_frame_done[{head_lane, head_local}];
  assign settings_channel = head_channel;

  // IMMEDIATE ANSWERS
  always_comb begin
    case (head_selector)
      2'd0: settings_data = {settings_env_prod, settings_unused_prod, 2'd0};
      2'd1: settings_data = {settings_active_base, 2'd0, settings_window_log2, settings_cpm_log2, settings_intervals_minus_one, 6'd0};
      2'd2: settings_data = {settings_ms_threshold, settings_ms_hits};
      default: settings_data = {channel_frame_tag, channel_in_step, channel_frame_done, 28'd0};
    endcase
  end

  always_comb begin
    case (head_what)
      WHAT_SETTINGS: begin
        immediate_status = STATUS_GOOD;
        immediate_data = settings_data;
      end
      WHAT_COUNTERS: begin
        immediate_status = STATUS_GOOD;
        immediate_data = {lost_q, refused_q, dropped_q};
      end
      default: begin
        immediate_status = STATUS_BAD_REQUEST;
        immediate_data = 32'd0;
      end
    endcase
  end

  // MAP READ
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      map_read_valid[lane] = state_q == MAP_ISSUE && head_lane == 1'(lane);
      map_read_channel[lane] = head_local;
      map_read_minislot[lane] = minislot_q[head_q];
    end
  end

  assign response_valid = map_response_valid[head_lane];
  assign response_data = map_response_data[head_lane];
  assign response_frame = map_response_frame[head_lane];
  assign response_nodata = map_response_nodata[head_lane];

  // ANSWER
  // A map answer may arrive with the acknowledge, so both map states take it.
  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      state_q <= IDLE;
      header_q <= '0;
      data_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (count_q != 3'd0) begin
            if (head_what == WHAT_MAP) begin
              state_q <= MAP_ISSUE;
            end else begin
              header_q <= {head_what, immediate_status, head_tag, 4'd0};
              data_q <= immediate_data;
              state_q <= HEADER;
            end
          end
        end
        MAP_ISSUE, MAP_WAIT: begin
          if (response_valid && (state_q == MAP_WAIT || map_read_ack[head_lane])) begin
            header_q <= {WHAT_MAP, response_nodata ? STATUS_NO_DATA : STATUS_GOOD, head_tag, response_nodata ? 2'd0 : response_frame, 2'd0};
            data_q <= response_nodata ? 32'd0 : response_data;
            state_q <= HEADER;
          end else if (state_q == MAP_ISSUE && map_read_ack[head_lane]) begin
            state_q <= MAP_WAIT;
          end
        end
        HEADER: begin
          if (status_free >= 5'd3) begin
            state_q <= DATA_HIGH;
          end
        end
        DATA_HIGH: begin
          state_q <= DATA_LOW;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // STATUS WORDS
  always_comb begin
    case (state_q)
      DATA_HIGH: status_data = data_q[31:16];
      DATA_LOW: status_data = data_q[15:0];
      default: status_data = header_q;
    endcase
  end

  assign status_write = (state_q == HEADER && status_free >= 5'd3) || state_q == DATA_HIGH || state_q == DATA_LOW;

  // COUNTERS
  // The capture edge is the edge at which the answer registers load a counters answer. At that
  // edge each counter restarts from 0 and takes only the events of that same edge.
  assign capture = state_q == IDLE && count_q != 3'd0 && head_what == WHAT_COUNTERS;
  assign lost_base = capture ? 16'd0 : lost_q;
  assign refused_base = capture ? 8'd0 : refused_q;
  assign dropped_base = capture ? 8'd0 : dropped_q;
  assign lost_sum = {1'b0, lost_base} + {14'd0, lost_words};

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      lost_q <= '0;
      refused_q <= '0;
      dropped_q <= '0;
    end else begin
      lost_q <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
      if (refused && refused_base != 8'hff) begin
        refused_q <= refused_base + 8'd1;
      end else begin
        refused_q <= refused_base;
      end
      if (request_valid && full && dropped_base != 8'hff) begin
        dropped_q <= dropped_base + 8'd1;
      end else begin
        dropped_q <= dropped_base;
      end
    end
  end

endmodule
