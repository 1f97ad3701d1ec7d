// The same setting and queue entry, with the MAC reset sampled by its synchronizer.
module rdc_case(clk_core, rst_core_n, rst_mac_n, mac_valid, mac_data, scan_en, scan_mode, setting);
  input clk_core;
  input rst_core_n;
  input rst_mac_n;
  input mac_valid;
  input mac_data;
  input scan_en;
  input scan_mode;
  output setting;
  wire one;
  wire \u_reset_core.stage1_q ;
  wire \u_reset_core.stage2_q ;
  wire \u_reset_mac.stage1_q ;
  wire \u_reset_mac.stage2_q ;
  wire core_rst_n;
  wire mac_rst_n;
  wire \u_queue.valid_q ;
  wire \u_queue.data_q ;
  wire setting_next;
  sg13g2_tiehi u_tie (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_reset_core.stage1_q$_DFF_PN0_  (
    .Q(\u_reset_core.stage1_q ),
    .CLK(clk_core),
    .D(one),
    .RESET_B(rst_core_n)
  );
  sg13g2_dfrbpq_1 \u_reset_core.stage2_q$_DFF_PN0_  (
    .Q(\u_reset_core.stage2_q ),
    .CLK(clk_core),
    .D(\u_reset_core.stage1_q ),
    .RESET_B(rst_core_n)
  );
  sg13g2_mux2_1 u_core_bypass (
    .X(core_rst_n),
    .A0(\u_reset_core.stage2_q ),
    .A1(rst_core_n),
    .S(scan_mode)
  );
  sg13g2_dfrbpq_1 \u_reset_mac.stage1_q$_DFF_P_  (
    .Q(\u_reset_mac.stage1_q ),
    .CLK(clk_core),
    .D(rst_mac_n),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \u_reset_mac.stage2_q$_DFF_P_  (
    .Q(\u_reset_mac.stage2_q ),
    .CLK(clk_core),
    .D(\u_reset_mac.stage1_q ),
    .RESET_B(one)
  );
  sg13g2_mux2_1 u_mac_bypass (
    .X(mac_rst_n),
    .A0(\u_reset_mac.stage2_q ),
    .A1(rst_mac_n),
    .S(scan_mode)
  );
  sg13g2_dfrbpq_1 \u_queue.valid_q$_DFF_PN0_  (
    .Q(\u_queue.valid_q ),
    .CLK(clk_core),
    .D(mac_valid),
    .RESET_B(mac_rst_n)
  );
  sg13g2_dfrbpq_1 \u_queue.data_q$_DFF_PN0_  (
    .Q(\u_queue.data_q ),
    .CLK(clk_core),
    .D(mac_data),
    .RESET_B(mac_rst_n)
  );
  sg13g2_mux2_1 u_setting_load (
    .X(setting_next),
    .A0(setting),
    .A1(\u_queue.data_q ),
    .S(\u_queue.valid_q )
  );
  sg13g2_dfrbpq_1 \u_config.setting_q$_DFF_PN0_  (
    .Q(setting),
    .CLK(clk_core),
    .D(setting_next),
    .RESET_B(core_rst_n)
  );
endmodule
