// Netlist that instantiates the withdrawn SRAM shape, for the release check.
module withdrawn_shape (input clk, output [31:0] dout);
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (.A_CLK(clk), .B_CLK(clk), .B_DOUT(dout));
endmodule
