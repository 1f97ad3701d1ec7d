// Code energy, contribution and the per-channel margin loop of one lane.
module bnd_residual (
  input  logic               clk,
  // code at stage 2
  input  logic               unused,
  input  logic signed [11:0] code_i,
  input  logic signed [11:0] code_q,
  input  logic [2:0]         modulation,      // the burst's, 0 to 5, QPSK without a burst
  input  logic [13:0]        unused_prod,
  input  logic [13:0]        active_base,
  // code at stage 5
  input  logic               restart,         // code index 0
  output logic [13:0]        energy,          // loaded at edge 5
  output logic               hit,
  // context margins of the stage-5 code's channel, the own one written back at edge 6
  input  logic signed [13:0] own_margin_old,
  input  logic signed [13:0] other_margin_old,
  output logic signed [13:0] own_margin_new,
  // margins after the stage-5 code, loaded at edge 6
  output logic signed [13:0] unused_margin,
  output logic signed [13:0] active_margin
);

  // SLICE
  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic signed [11:0] value_i;              // stage 3
  logic signed [11:0] value_q;
  logic               unused_3;
  logic [2:0]         modulation_3;
  logic [13:0]        unused_prod_3;
  logic [13:0]        active_base_3;

  bnd_slicer u_slicer_i (
    .quadrature (1'b0),
    .modulation (modulation),
    .value      (code_i),
    .error      (error_i)
  );

  bnd_slicer u_slicer_q (
    .quadrature (1'b1),
    .modulation (modulation),
    .value      (code_q),
    .error      (error_q)
  );

  always_ff @(posedge clk) begin
    value_i <= unused ? code_i : error_i;
    value_q <= unused ? code_q : error_q;
    unused_3 <= unused;
    modulation_3 <= modulation;
    unused_prod_3 <= unused_prod;
    active_base_3 <= active_base;
  end

  // ACTIVE PRODUCT
  // The active product (active_base * w) >> 4 is built from shifts, since w is 16, 14, 12 or 10.
  logic [17:0] base_16;
  logic [17:0] weighted;
  logic [13:0] prod;                        // stage 4
  logic        unused_4;

  assign base_16 = {active_base_3, 4'd0};

  always_comb begin
    case (modulation_3)
      3'd3: weighted = base_16 - {3'd0, active_base_3, 1'b0};
      3'd4: weighted = {1'b0, active_base_3, 3'd0} + {2'd0, active_base_3, 2'd0};
      3'd5: weighted = {1'b0, active_base_3, 3'd0} + {3'd0, active_base_3, 1'b0};
      default: weighted = base_16;
    endcase
  end

  always_ff @(posedge clk) begin
    unused_4 <= unused_3;
    prod <= unused_3 ? unused_prod_3 : 14'(weighted >> 4);
  end

  // SQUARE, FIRST HALF
  // A value is split into high * 64 + low, so that its square is {high^2, low^2} + high * low * 128
  // and takes two stages.
  logic signed [5:0]  high_i;
  logic signed [5:0]  high_q;
  logic signed [6:0]  low_i;
  logic signed [6:0]  low_q;
  logic [10:0]        high_square_i;
  logic [10:0]        high_square_q;
  logic [11:0]        low_square_i;
  logic [11:0]        low_square_q;
  logic [22:0]        outer_i;              // stage 4
  logic [22:0]        outer_q;
  logic signed [12:0] cross_i;
  logic signed [12:0] cross_q;

  assign high_i = value_i[11:6];
  assign high_q = value_q[11:6];
  assign low_i = $signed({1'b0, value_i[5:0]});
  assign low_q = $signed({1'b0, value_q[5:0]});
  assign high_square_i = 11'(high_i * high_i);
  assign high_square_q = 11'(high_q * high_q);
  assign low_square_i = 12'(low_i * low_i);
  assign low_square_q = 12'(low_q * low_q);

  always_ff @(posedge clk) begin
    outer_i <= {high_square_i, low_square_i};
    outer_q <= {high_square_q, low_square_q};
    cross_i <= 13'(high_i * low_i);
    cross_q <= 13'(high_q * low_q);
  end

  // SQUARE, SECOND HALF, AND CONTRIBUTION
  // The contribution floor(power / 1024) - prod is one sum with prod * 1024, beside the energy.
  logic signed [25:0] power;
  logic signed [25:0] excess;
  logic signed [14:0] contribution;         // stage 5

  assign power = $signed({3'd0, outer_i}) + $signed({3'd0, outer_q}) + 26'(cross_i <<< 7) + 26'(cross_q <<< 7);
  assign excess = power - $signed({2'd0, prod, 10'd0});

  always_ff @(posedge clk) begin
    energy <= 14'(power >>> 10);
    hit <= excess >= 26'sd1024;
    contribution <= 15'(excess >>> 10);
  end

  // MARGIN LOOP
  // At code index 0 the code's own margin starts from its contribution and the other from 0.
  logic               unused_5;
  logic signed [15:0] own_sum;

  always_ff @(posedge clk) begin
    unused_5 <= unused_4;
  end

  assign own_sum = (restart ? 16'sd0 : 16'(own_margin_old)) + 16'(contribution);

  always_comb begin
    if (own_sum > 16'sd8191) begin
      own_margin_new = 14'sd8191;
    end else if (own_sum < -16'sd8192) begin
      own_margin_new = -14'sd8192;
    end else begin
      own_margin_new = own_sum[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (unused_5) begin
      unused_margin <= own_margin_new;
      active_margin <= restart ? 14'sd0 : other_margin_old;
    end else begin
      unused_margin <= restart ? 14'sd0 : other_margin_old;
      active_margin <= own_margin_new;
    end
  end

endmodule
