// Packet intake and status output on the MAC clock.
module bnd_parser_mac (
  input  logic        rst_n,          // either reset, in the MAC clock
  input  logic        mac_valid,
  input  logic [63:0] mac_data,
  output logic        mac_ready,
  output logic        packet_write,
  output logic [63:0] packet_data,
  input  logic        packet_full,
  output logic        stat_valid,
  output logic [15:0] stat_data,
  input  logic        stat_ready,
  output logic        status_read,
  input  logic [15:0] status_data,
  input  logic        status_empty
);

  // PACKET INTAKE
  // The queue's pointers read as empty in reset, so the ready is gated with the reset itself.
  assign mac_ready = rst_n && !packet_full;
  assign packet_write = mac_valid && mac_ready;
  assign packet_data = mac_data;

  // STATUS OUTPUT
  assign stat_valid = !status_empty;
  assign stat_data = status_data;
  assign status_read = stat_ready;

endmodule
