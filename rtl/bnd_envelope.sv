// Chip power, window sums and window test of one lane.
module bnd_envelope (
  input  logic               clk,
  input  logic               rst_n,
  // chip at stage 0
  input  logic               chip_valid,          // a chip of channel 0 to 11
  input  logic [3:0]         chip_channel,
  input  logic               chip_first,
  input  logic [2:0]         chip_interval,
  input  logic signed [9:0]  chip_i,
  input  logic signed [9:0]  chip_q,
  input  logic [15:0]        env_prod,            // settings for this chip
  input  logic [2:0]         window_log2,
  // context: chip position at stage 0
  output logic [3:0]         index_channel,
  input  logic [7:0]         index_old,
  output logic               index_write,
  output logic [7:0]         index_new,
  // context: window sum at stage 3, channel one-hot
  output logic [11:0]        window_select,
  input  logic [15:0]        window_sum_old,
  output logic               window_write,
  output logic [15:0]        window_sum_new,
  // context: interval result at stage 4, channel one-hot
  output logic [11:0]        envelope_select,
  input  logic               interval_envelope_old,
  output logic               envelope_write,
  output logic               interval_envelope_new,
  output logic               result_store,
  output logic [2:0]         result_tag
);

  // CHIP INDEX
  // Index 128 means idle: after a reset, and after chip 127 until the next first chip.
  logic taken;

  assign index_channel = chip_channel;
  assign index_write = chip_valid;

  always_comb begin
    if (chip_first) begin
      index_new = 8'd0;
    end else if (index_old[7]) begin
      index_new = 8'd128;
    end else begin
      index_new = index_old + 8'd1;
    end
  end

  assign taken = chip_valid && !index_new[7];

  // STAGE 1
  logic               valid_1;
  logic [3:0]         channel_1;
  logic [6:0]         index_1;
  logic [2:0]         tag_1;
  logic signed [9:0]  chip_i_1;
  logic signed [9:0]  chip_q_1;
  logic [15:0]        env_prod_1;
  logic [2:0]         window_log2_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= taken;
    end
  end

  always_ff @(posedge clk) begin
    channel_1 <= chip_channel;
    index_1 <= index_new[6:0];
    tag_1 <= chip_interval;
    chip_i_1 <= chip_i;
    chip_q_1 <= chip_q;
    env_prod_1 <= env_prod;
    window_log2_1 <= window_log2;
  end

  // CHIP POWER, FIRST HALF
  // A value is split into high * 32 + low, so that its square is {high^2, low^2} + high * low * 64
  // and takes two stages.
  logic signed [4:0]  high_i;
  logic signed [4:0]  high_q;
  logic signed [5:0]  low_i;
  logic signed [5:0]  low_q;
  logic [8:0]         high_square_i;
  logic [8:0]         high_square_q;
  logic [9:0]         low_square_i;
  logic [9:0]         low_square_q;
  logic [6:0]         window_mask;
  logic [6:0]         window_position;

  assign high_i = chip_i_1[9:5];
  assign high_q = chip_q_1[9:5];
  assign low_i = $signed({1'b0, chip_i_1[4:0]});
  assign low_q = $signed({1'b0, chip_q_1[4:0]});
  assign high_square_i = 9'(high_i * high_i);
  assign high_square_q = 9'(high_q * high_q);
  assign low_square_i = 10'(low_i * low_i);
  assign low_square_q = 10'(low_q * low_q);
  assign window_mask = 7'((8'd1 << window_log2_1) - 8'd1);
  assign window_position = index_1 & window_mask;

  logic               valid_2;
  logic [3:0]         channel_2;
  logic [18:0]        outer_i_2;
  logic [18:0]        outer_q_2;
  logic signed [10:0] cross_i_2;
  logic signed [10:0] cross_q_2;
  logic               window_first_2;
  logic               window_last_2;
  logic               interval_first_2;
  logic               interval_last_2;
  logic [2:0]         tag_2;
  logic [15:0]        env_prod_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    channel_2 <= channel_1;
    outer_i_2 <= {high_square_i, low_square_i};
    outer_q_2 <= {high_square_q, low_square_q};
    cross_i_2 <= 11'(high_i * low_i);
    cross_q_2 <= 11'(high_q * low_q);
    window_first_2 <= window_position == 7'd0;
    window_last_2 <= window_position == window_mask;
    interval_first_2 <= index_1 == 7'd0;
    interval_last_2 <= index_1 == 7'd127;
    tag_2 <= tag_1;
    env_prod_2 <= env_prod_1;
  end

  // CHIP POWER, SECOND HALF
  logic signed [20:0] power_full;
  logic [11:0]        select_2;

  assign power_full = $signed({2'd0, outer_i_2}) + $signed({2'd0, outer_q_2}) + 21'(cross_i_2 <<< 6) + 21'(cross_q_2 <<< 6);

  always_comb begin
    for (int channel = 0; channel < 12; channel++) begin
      select_2[channel] = channel_2 == 4'(channel);
    end
  end

  logic               valid_3;
  logic [11:0]        select_3;
  logic [15:0]        power_3;
  logic               window_first_3;
  logic               window_last_3;
  logic               interval_first_3;
  logic               interval_last_3;
  logic [2:0]         tag_3;
  logic [15:0]        env_prod_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    select_3 <= select_2;
    power_3 <= 16'(power_full >>> 4);
    window_first_3 <= window_first_2;
    window_last_3 <= window_last_2;
    interval_first_3 <= interval_first_2;
    interval_last_3 <= interval_last_2;
    tag_3 <= tag_2;
    env_prod_3 <= env_prod_2;
  end

  // WINDOW SUM LOOP
  logic [16:0]        window_total;

  assign window_select = select_3;
  assign window_write = valid_3;
  assign window_total = (window_first_3 ? 17'd0 : {1'b0, window_sum_old}) + {1'b0, power_3};
  assign window_sum_new = window_total[16] ? 16'hFFFF : window_total[15:0];

  logic               valid_4;
  logic [11:0]        select_4;
  logic [15:0]        window_sum_4;
  logic               window_last_4;
  logic               interval_first_4;
  logic               interval_last_4;
  logic [2:0]         tag_4;
  logic [15:0]        env_prod_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    select_4 <= select_3;
    window_sum_4 <= window_sum_new;
    window_last_4 <= window_last_3;
    interval_first_4 <= interval_first_3;
    interval_last_4 <= interval_last_3;
    tag_4 <= tag_3;
    env_prod_4 <= env_prod_3;
  end

  // WINDOW TEST AND INTERVAL RESULT LOOP
  logic               window_hit;

  assign window_hit = window_last_4 && window_sum_4 > env_prod_4;
  assign envelope_select = select_4;
  assign envelope_write = valid_4;
  assign interval_envelope_new = (interval_envelope_old && !interval_first_4) || window_hit;
  assign result_store = interval_last_4;
  assign result_tag = tag_4;

endmodule
