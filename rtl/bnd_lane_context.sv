// Running state of the twelve channels of one lane.
module bnd_lane_context (
  input  logic               clk,
  input  logic               rst_n,
  // code position, read and written at stage 0
  input  logic [3:0]         code_channel,
  output logic [7:0]         code_index,          // 128 while idle
  output logic [3:0]         interval_index,
  output logic [1:0]         frame_tag,
  output logic               code_in_step,
  output logic               code_frame_done,
  input  logic               code_write,
  input  logic [7:0]         code_index_new,
  input  logic [3:0]         interval_index_new,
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
  logic [3:0]         interval_index_stored [12];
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

  // CODE POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 12; channel++) begin
        code_index_stored[channel] <= '0;
        interval_index_stored[channel] <= '0;
        frame_tag_stored[channel] <= '0;
      end
      in_step_stored <= '0;
      frame_done_stored <= '0;
    end else begin
      for (int channel = 0; channel < 12; channel++) begin
        if (code_write && code_channel == 4'(channel)) begin
          code_index_stored[channel] <= code_index_new ^ 8'h80;
          interval_index_stored[channel] <= interval_index_new;
          frame_tag_stored[channel] <= ~frame_tag_new;
          in_step_stored[channel] <= code_in_step_new;
          frame_done_stored[channel] <= code_frame_done_new;
        end
      end
    end
  end

  assign code_index = code_index_stored[code_channel] ^ 8'h80;
  assign interval_index = interval_index_stored[code_channel];
  assign frame_tag = ~frame_tag_stored[code_channel];
  assign code_in_step = in_step_stored[code_channel];
  assign code_frame_done = frame_done_stored[code_channel];

  // MARGINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 12; channel++) begin
        unused_margin_stored[channel] <= '0;
        active_margin_stored[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < 12; channel++) begin
        if (margin_write && unused_select[channel]) begin
          unused_margin_stored[channel] <= own_margin_new;
          if (margin_restart) begin
            active_margin_stored[channel] <= '0;
          end
        end
        if (margin_write && active_select[channel]) begin
          active_margin_stored[channel] <= own_margin_new;
          if (margin_restart) begin
            unused_margin_stored[channel] <= '0;
          end
        end
      end
    end
  end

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

  // CHIP POSITION AND WINDOW SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 12; channel++) begin
        chip_index_stored[channel] <= '0;
        window_sum_stored[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < 12; channel++) begin
        if (chip_write && chip_channel == 4'(channel)) begin
          chip_index_stored[channel] <= chip_index_new ^ 8'h80;
        end
        if (window_write && window_select[channel]) begin
          window_sum_stored[channel] <= window_sum_new;
        end
      end
    end
  end

  assign chip_index = chip_index_stored[chip_channel] ^ 8'h80;
  always_comb begin
    window_sum = '0;
    for (int channel = 0; channel < 12; channel++) begin
      if (window_select[channel]) begin
        window_sum |= window_sum_stored[channel];
      end
    end
  end

  // ENVELOPE RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_envelope_stored <= '0;
      for (int channel = 0; channel < 12; channel++) begin
        result_valid_stored[channel] <= '0;
        result_value_stored[channel] <= '0;
        result_tags_stored[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < 12; channel++) begin
        if (envelope_write && envelope_select[channel]) begin
          interval_envelope_stored[channel] <= interval_envelope_new;
          if (result_store) begin
            result_valid_stored[channel] <= {result_valid_stored[channel][0], 1'b1};
            result_value_stored[channel] <= {result_value_stored[channel][0], interval_envelope_new};
            result_tags_stored[channel] <= {result_tags_stored[channel][2:0], result_tag};
          end
        end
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
