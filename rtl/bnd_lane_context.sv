// Running state of the twelve channels of one lane.
module bnd_lane_context (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // code position, read and written at stage 0
  input  logic [3:0]         code_channel,
  output logic [7:0]         code_index,          // 128 while idle
  output logic [4:0]         interval_index,      // 0 to 16, 16 past the sixteenth interval
  output logic [1:0]         frame_tag,
  output logic               code_in_step,
  output logic               code_frame_done,
  input  logic               code_write,
  input  logic [7:0]         code_index_new,
  input  logic [4:0]         interval_index_new,
  input  logic [1:0]         frame_tag_new,
  input  logic               code_in_step_new,
  input  logic               code_frame_done_new,
  // margins, read and written at stage 5: the code's own margin is the unused one for an unused code
  input  logic [11:0]        unused_select,       // channel of an unused code, one-hot
  input  logic [11:0]        active_select,       // channel of an active code, one-hot
  output logic signed [13:0] own_margin,
  output logic signed [13:0] other_margin,
  input  logic               margin_write,
  input  logic               margin_restart,      // code index 0: the other margin becomes 0
  input  logic signed [13:0] own_margin_new,
  // chip position, read and written at chip stage 0
  input  logic [3:0]         chip_channel,
  output logic [7:0]         chip_index,          // 128 while idle
  input  logic               chip_write,
  input  logic [7:0]         chip_index_new,
  // window sum, read and written by the envelope's window stage
  input  logic [11:0]        window_select,
  output logic [15:0]        window_sum,
  input  logic               window_write,
  input  logic [15:0]        window_sum_new,
  // interval envelope result and stored results, written by the envelope's last stage
  input  logic [11:0]        envelope_select,
  output logic               interval_envelope,
  input  logic               envelope_write,
  input  logic               interval_envelope_new,
  input  logic               result_store,        // chip index 127: keep the interval's result
  input  logic [2:0]         result_tag,
  // stored results of one channel for the interval decision
  input  logic [3:0]         result_channel,
  output logic [1:0]         result_valid,        // entry 0 is the newer
  output logic [1:0]         result_value,
  output logic [5:0]         result_tags,
  // every channel
  output logic [23:0]        frame_tags,
  output logic [11:0]        in_step,
  output logic [11:0]        frame_done
);

  // Flops reset to 0, so the indices keep bit 7 inverted (idle 128 after reset) and the frame tag is
  // kept inverted (3 after reset).
  logic [7:0]         code_index_stored [12];
  logic [4:0]         interval_index_stored [12];
  logic [1:0]         frame_tag_stored [12];
  logic [11:0]        in_step_stored;
  logic [11:0]        frame_done_stored;
  logic signed [13:0] unused_margin_stored [12];
  logic signed [13:0] active_margin_stored [12];
  logic [7:0]         chip_index_stored [12];
  logic [15:0]        window_sum_stored [12];
  logic [11:0]        interval_envelope_stored;
  logic [1:0]         result_valid_stored [12];
  logic [1:0]         result_value_stored [12];
  logic [5:0]         result_tags_stored [12];

  // CLOCK GATES
  // Stage 0, stage 5, the chip stage and the envelope each write a different channel in one edge, so
  // every field group of a channel has a gate of its own. Each gate also opens while the reset is
  // asserted, so the gated flops are cleared by a clock edge too. The margin and window groups keep
  // their hold multiplexers behind the gate: their buses change on about four edges in ten, and the
  // multiplexer keeps that activity off the flops' D pins between writes.
  for (genvar channel = 0; channel < 12; channel++) begin : g_channel
    logic code_load;
    logic unused_load;
    logic active_load;
    logic chip_load;
    logic window_load;
    logic envelope_load;
    logic result_load;
    logic code_clk;
    logic unused_clk;
    logic active_clk;
    logic chip_clk;
    logic window_clk;
    logic envelope_clk;
    logic result_clk;

    assign code_load = code_write && code_channel == 4'(channel);
    assign unused_load = margin_write && (unused_select[channel] || active_select[channel] && margin_restart);
    assign active_load = margin_write && (active_select[channel] || unused_select[channel] && margin_restart);
    assign chip_load = chip_write && chip_channel == 4'(channel);
    assign window_load = window_write && window_select[channel];
    assign envelope_load = envelope_write && envelope_select[channel];
    assign result_load = envelope_load && result_store;

    bnd_clock_gate u_code_gate (
      .clk       (clk),
      .enable    (code_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (code_clk)
    );

    bnd_clock_gate u_unused_gate (
      .clk       (clk),
      .enable    (unused_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (unused_clk)
    );

    bnd_clock_gate u_active_gate (
      .clk       (clk),
      .enable    (active_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    bnd_clock_gate u_chip_gate (
      .clk       (clk),
      .enable    (chip_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (chip_clk)
    );

    bnd_clock_gate u_window_gate (
      .clk       (clk),
      .enable    (window_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    bnd_clock_gate u_envelope_gate (
      .clk       (clk),
      .enable    (envelope_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (envelope_clk)
    );

    bnd_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    // CODE POSITION
    logic [7:0] code_index_q;
    logic [4:0] interval_index_q;
    logic [1:0] frame_tag_q;
    logic       in_step_q;
    logic       frame_done_q;

    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_index_q <= '0;
        interval_index_q <= '0;
        frame_tag_q <= '0;
        in_step_q <= 1'b0;
        frame_done_q <= 1'b0;
      end else begin
        code_index_q <= code_index_new ^ 8'h80;
        interval_index_q <= interval_index_new;
        frame_tag_q <= ~frame_tag_new;
        in_step_q <= code_in_step_new;
        frame_done_q <= code_frame_done_new;
      end
    end

    assign code_index_stored[channel] = code_index_q;
    assign interval_index_stored[channel] = interval_index_q;
    assign frame_tag_stored[channel] = frame_tag_q;
    assign in_step_stored[channel] = in_step_q;
    assign frame_done_stored[channel] = frame_done_q;

    // MARGINS
    // A restart clears the channel's other margin.
    logic signed [13:0] unused_margin_q;
    logic signed [13:0] active_margin_q;

    always_ff @(posedge unused_clk or negedge rst_n) begin
      if (!rst_n) begin
        unused_margin_q <= '0;
      end else if (unused_load) begin
        unused_margin_q <= active_select[channel] && margin_restart ? '0 : own_margin_new;
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_margin_q <= '0;
      end else if (active_load) begin
        active_margin_q <= active_select[channel] ? own_margin_new : '0;
      end
    end

    assign unused_margin_stored[channel] = unused_margin_q;
    assign active_margin_stored[channel] = active_margin_q;

    // CHIP POSITION AND WINDOW SUM
    logic [7:0]  chip_index_q;
    logic [15:0] window_sum_q;

    always_ff @(posedge chip_clk or negedge rst_n) begin
      if (!rst_n) begin
        chip_index_q <= '0;
      end else begin
        chip_index_q <= chip_index_new ^ 8'h80;
      end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_sum_q <= '0;
      end else if (window_load) begin
        window_sum_q <= window_sum_new;
      end
    end

    assign chip_index_stored[channel] = chip_index_q;
    assign window_sum_stored[channel] = window_sum_q;

    // ENVELOPE RESULTS
    logic       interval_envelope_q;
    logic [1:0] result_valid_q;
    logic [1:0] result_value_q;
    logic [5:0] result_tags_q;

    always_ff @(posedge envelope_clk or negedge rst_n) begin
      if (!rst_n) begin
        interval_envelope_q <= 1'b0;
      end else begin
        interval_envelope_q <= interval_envelope_new;
      end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid_q <= '0;
        result_value_q <= '0;
        result_tags_q <= '0;
      end else begin
        result_valid_q <= {result_valid_q[0], 1'b1};
        result_value_q <= {result_value_q[0], interval_envelope_new};
        result_tags_q <= {result_tags_q[2:0], result_tag};
      end
    end

    assign interval_envelope_stored[channel] = interval_envelope_q;
    assign result_valid_stored[channel] = result_valid_q;
    assign result_value_stored[channel] = result_value_q;
    assign result_tags_stored[channel] = result_tags_q;
  end

  // READ PORTS
  assign code_index = code_index_stored[code_channel] ^ 8'h80;
  assign interval_index = interval_index_stored[code_channel];
  assign frame_tag = ~frame_tag_stored[code_channel];
  assign code_in_step = in_step_stored[code_channel];
  assign code_frame_done = frame_done_stored[code_channel];
  assign chip_index = chip_index_stored[chip_channel] ^ 8'h80;

  always_comb begin
    own_margin = '0;
    other_margin = '0;
    for (int channel = 0; channel < 12; channel++) begin
      if (unused_select[channel]) begin
        own_margin |= unused_margin_stored[channel];
        other_margin |= active_margin_stored[channel];
      end
      if (active_select[channel]) begin
        own_margin |= active_margin_stored[channel];
        other_margin |= unused_margin_stored[channel];
      end
    end
  end

  always_comb begin
    window_sum = '0;
    for (int channel = 0; channel < 12; channel++) begin
      if (window_select[channel]) begin
        window_sum |= window_sum_stored[channel];
      end
    end
  end

  assign interval_envelope = |(interval_envelope_stored & envelope_select);
  assign result_valid = result_valid_stored[result_channel];
  assign result_value = result_value_stored[result_channel];
  assign result_tags = result_tags_stored[result_channel];

  // EVERY CHANNEL
  always_comb begin
    for (int channel = 0; channel < 12; channel++) begin
      frame_tags[2*channel +: 2] = ~frame_tag_stored[channel];
    end
  end

  assign in_step = in_step_stored;
  assign frame_done = frame_done_stored;

endmodule
