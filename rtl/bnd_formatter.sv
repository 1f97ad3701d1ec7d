// Trellis words and RS byte ranges and words.
module bnd_formatter (
  input  logic             clk,
  input  logic             rst_n,

  // MARKS
  input  logic [1:0]       trellis_valid,
  input  logic [1:0][4:0]  trellis_channel,
  input  logic [1:0][1:0]  trellis_frame,
  input  logic [1:0][3:0]  trellis_index,
  input  logic [1:0][2:0]  trellis_causes,
  input  logic [1:0]       rs_valid,
  input  logic [1:0][4:0]  rs_channel,
  input  logic [1:0][7:0]  rs_tag,
  input  logic [1:0][14:0] rs_offset,
  input  logic [1:0][15:0] rs_end,
  input  logic [1:0][2:0]  rs_bits,

  // CANDIDATES
  output logic [1:0]       trellis_word_valid,
  output logic [1:0][47:0] trellis_word,
  output logic [1:0]       rs_word_valid,
  output logic [1:0][47:0] rs_word,
  output logic [1:0]       rs_word_parity            // frame parity of the RS word's code
);

  localparam logic [1:0] KIND_TRELLIS = 2'b01;
  localparam logic [1:0] KIND_RS = 2'b10;

  logic [1:0]       trellis_valid_q;
  logic [1:0][13:0] trellis_fields_q;                // channel, frame, index, causes
  logic [1:0]       range_valid_q;
  logic [1:0][4:0]  range_channel_q;
  logic [1:0][7:0]  range_tag_q;
  logic [1:0][17:0] start_bit_q;
  logic [1:0][17:0] end_bit_q;                       // one past the last bit
  logic [1:0][17:0] start_bit;
  logic [1:0][17:0] end_bit;
  logic [1:0][17:0] last_bit;
  logic [1:0]       rs_valid_q;
  logic [1:0][4:0]  rs_channel_q;
  logic [1:0][7:0]  rs_tag_q;
  logic [1:0][15:0] first_byte_q;
  logic [1:0][15:0] last_byte_q;
  logic [1:0]       rs_parity_q;

  // BIT RANGE
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      start_bit[lane] = {3'd0, rs_offset[lane]} * {15'd0, rs_bits[lane]};
      end_bit[lane] = {2'd0, rs_end[lane]} * {15'd0, rs_bits[lane]};
      last_bit[lane] = end_bit_q[lane] - 18'd1;
    end
  end

  // EDGE 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trellis_valid_q <= '0;
      trellis_fields_q <= '0;
      range_valid_q <= '0;
      range_channel_q <= '0;
      range_tag_q <= '0;
      start_bit_q <= '0;
      end_bit_q <= '0;
    end else begin
      trellis_valid_q <= trellis_valid;
      for (int lane = 0; lane < 2; lane++) begin
        trellis_fields_q[lane] <= {trellis_channel[lane], trellis_frame[lane], trellis_index[lane], trellis_causes[lane]};
      end
      range_valid_q <= rs_valid;
      range_channel_q <= rs_channel;
      range_tag_q <= rs_tag;
      start_bit_q <= start_bit;
      end_bit_q <= end_bit;
    end
  end

  // EDGE 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid_q <= '0;
      rs_channel_q <= '0;
      rs_tag_q <= '0;
      first_byte_q <= '0;
      last_byte_q <= '0;
      rs_parity_q <= '0;
    end else begin
      rs_valid_q <= range_valid_q;
      rs_channel_q <= range_channel_q;
      rs_tag_q <= range_tag_q;
      for (int lane = 0; lane < 2; lane++) begin
        // The interval fields of edge 8 belong to the same code as the bit range, so their frame tag
        // gives the RS word's frame parity.
        rs_parity_q[lane] <= trellis_fields_q[lane][7];
        first_byte_q[lane] <= {1'b0, start_bit_q[lane][17:3]};
        last_byte_q[lane] <= {1'b0, last_bit[lane][17:3]};
      end
    end
  end

  // WORDS
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      trellis_word[lane] = {KIND_TRELLIS, trellis_fields_q[lane], 32'd0};
      rs_word[lane] = {KIND_RS, rs_channel_q[lane], rs_tag_q[lane], 1'b0, first_byte_q[lane], last_byte_q[lane]};
    end
  end

  assign trellis_word_valid = trellis_valid_q;
  assign rs_word_valid = rs_valid_q;
  assign rs_word_parity = rs_parity_q;

endmodule
