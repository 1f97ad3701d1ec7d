// One minislot map bank: the two-port SRAM macro with its input and read data registers.
module bnd_sram_2p (
  input  logic        clk,
  input  logic        rst_n,            // used as a synchronous reset
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,        // loaded at the third edge after the request
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic        write_enable_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_read_data;
  logic [31:0] unused_write_port_data;

  // PORT REGISTERS
  // The reset is synchronous so that an asynchronous assertion never moves a macro input close to its clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
    end else begin
      read_enable_q <= read_enable;
      read_address_q <= read_address;
      write_enable_q <= write_enable;
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  // READ DATA REGISTER
  // Clock to A_DOUT leaves little of the cycle, so the flops sit under the pins with no logic in front.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable_q),
    .A_WEN       (1'b0),
    .A_REN       (read_enable_q),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable_q),
    .B_WEN       (write_enable_q),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
