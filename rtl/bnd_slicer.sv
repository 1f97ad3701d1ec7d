// Slicing error of one axis of a code symbol.
module bnd_slicer (
  input  logic               quadrature,   // 1 for the Q axis, which differs for 8-QAM
  input  logic [2:0]         modulation,   // 0 to 5
  input  logic signed [11:0] value,
  output logic signed [11:0] error
);

  // The step is 2^(shift-1) and the level index floor(value / 2^shift) is clamped to -half .. half-1.
  function automatic logic signed [11:0] slice(input logic signed [11:0] x, input int shift, input int half);
    logic signed [11:0] level;
    logic signed [11:0] decision;
    level = x >>> shift;
    if (level > 12'(half - 1)) begin
      level = 12'(half - 1);
    end
    if (level < -12'(half)) begin
      level = -12'(half);
    end
    decision = ((level <<< 1) + 12'sd1) <<< (shift - 1);
    return x - decision;
  endfunction

  always_comb begin
    case (modulation)
      3'd1: error = quadrature ? slice(value, 10, 1) : slice(value, 10, 2);
      3'd2: error = slice(value, 10, 2);
      3'd3: error = slice(value, 9, 3);
      3'd4: error = slice(value, 9, 4);
      3'd5: error = slice(value, 8, 6);
      default: error = slice(value, 11, 1);
    endcase
  end

endmodule
