// Interval and minislot decisions of both lanes.
module bnd_judge (
  input  logic             clk,
  input  logic             rst_n,

  // INTERVAL RESULTS
  input  logic [1:0]       interval_valid,
  input  logic [1:0][3:0]  interval_channel,
  input  logic [1:0][1:0]  interval_frame,
  input  logic [1:0][3:0]  interval_index,
  input  logic [1:0]       interval_envelope,
  input  logic [1:0][13:0] interval_unused_margin,
  input  logic [1:0][13:0] interval_active_margin,

  // MINISLOT RESULTS
  input  logic [1:0]       minislot_valid,
  input  logic [1:0][3:0]  minislot_channel,
  input  logic [1:0][7:0]  minislot_burst_tag,
  input  logic [1:0][14:0] minislot_offset,
  input  logic [1:0][9:0]  minislot_symbols,
  input  logic [1:0][2:0]  minislot_modulation,
  input  logic [1:0][23:0] minislot_energy,
  input  logic [1:0][7:0]  minislot_hits,
  input  logic [1:0][23:0] minislot_threshold,
  input  logic [1:0][7:0]  minislot_hit_limit,

  // TRELLIS MARKS
  output logic [1:0]       trellis_valid,
  output logic [1:0][4:0]  trellis_channel,
  output logic [1:0][1:0]  trellis_frame,
  output logic [1:0][3:0]  trellis_index,
  output logic [1:0][2:0]  trellis_causes,           // envelope, unused margin, active margin

  // RS MARKS
  output logic [1:0]       rs_valid,
  output logic [1:0][4:0]  rs_channel,
  output logic [1:0][7:0]  rs_tag,
  output logic [1:0][14:0] rs_offset,
  output logic [1:0][15:0] rs_end,                  // offset plus symbols per minislot
  output logic [1:0][2:0]  rs_bits                   // bits per symbol
);

  logic [1:0][2:0] causes;
  logic [1:0]      erased;
  logic [1:0][2:0] bits_per_symbol;
  logic [1:0][4:0] interval_global;
  logic [1:0][4:0] minislot_global;
  logic [1:0][15:0] symbol_end;

  // DECISIONS
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      causes[lane][2] = interval_envelope[lane];
      causes[lane][1] = !interval_unused_margin[lane][13] && |interval_unused_margin[lane][12:0];
      causes[lane][0] = !interval_active_margin[lane][13] && |interval_active_margin[lane][12:0];
      erased[lane] = minislot_energy[lane] > minislot_threshold[lane] || (minislot_hit_limit[lane] != 8'd0 && minislot_hits[lane] >= minislot_hit_limit[lane]);
      interval_global[lane] = {1'b0, interval_channel[lane]} + (lane == 1 ? 5'd12 : 5'd0);
      minislot_global[lane] = {1'b0, minislot_channel[lane]} + (lane == 1 ? 5'd12 : 5'd0);
      symbol_end[lane] = {1'b0, minislot_offset[lane]} + {6'd0, minislot_symbols[lane]};
      case (minislot_modulation[lane])
        3'd1: bits_per_symbol[lane] = 3'd3;
        3'd2: bits_per_symbol[lane] = 3'd4;
        3'd3: bits_per_symbol[lane] = 3'd5;
        3'd4: bits_per_symbol[lane] = 3'd6;
        3'd5: bits_per_symbol[lane] = 3'd7;
        default: bits_per_symbol[lane] = 3'd2;
      endcase
    end
  end

  // MARK REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trellis_valid <= '0;
      trellis_channel <= '0;
      trellis_frame <= '0;
      trellis_index <= '0;
      trellis_causes <= '0;
      rs_valid <= '0;
      rs_channel <= '0;
      rs_tag <= '0;
      rs_offset <= '0;
      rs_end <= '0;
      rs_bits <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        trellis_valid[lane] <= interval_valid[lane] && |causes[lane];
        rs_valid[lane] <= minislot_valid[lane] && erased[lane];
      end
      trellis_channel <= interval_global;
      trellis_frame <= interval_frame;
      trellis_index <= interval_index;
      trellis_causes <= causes;
      rs_channel <= minislot_global;
      rs_tag <= minislot_burst_tag;
      rs_offset <= minislot_offset;
      rs_end <= symbol_end;
      rs_bits <= bits_per_symbol;
    end
  end

endmodule
