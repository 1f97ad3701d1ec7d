// Reset synchronizer that releases after two clock edges. With SAMPLED = 0 it asserts at once; with
// SAMPLED = 1 the reset is sampled like any other input, so it also asserts at the second edge and
// clears nothing between edges.
module bnd_reset_sync #(
  parameter bit SAMPLED = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1_q;
  logic stage2_q;

  if (SAMPLED) begin : g_sampled
    always_ff @(posedge clk) begin
      stage1_q <= reset_in_n;
      stage2_q <= stage1_q;
    end
  end else begin : g_immediate
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end
  end

  // SCAN BYPASS
  // The tester drives a reset that asserts at once straight from the pin, so every asynchronous
  // reset is controllable. A sampled reset is held released instead, so that its pin reaches
  // nothing but the first stage.
  if (SAMPLED) begin : g_sampled_out
    assign reset_out_n = stage2_q || scan_mode;
  end else begin : g_immediate_out
    assign reset_out_n = scan_mode ? reset_in_n : stage2_q;
  end

endmodule
