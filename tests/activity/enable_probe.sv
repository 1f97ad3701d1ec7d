// Load counts of the register groups that can hold between writes, bound into the released RTL.

// LANE CONTEXT
module bnd_context_probe (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  code_channel,
  input logic        code_write,
  input logic [11:0] unused_select,
  input logic [11:0] active_select,
  input logic        margin_write,
  input logic        margin_restart,
  input logic [3:0]  chip_channel,
  input logic        chip_write,
  input logic [11:0] window_select,
  input logic        window_write,
  input logic [11:0] envelope_select,
  input logic        envelope_write,
  input logic        result_store,
  input logic [7:0]  code_index_new,
  input logic [3:0]  interval_index_new,
  input logic [1:0]  frame_tag_new,
  input logic        code_in_step_new,
  input logic        code_frame_done_new,
  input logic [13:0] own_margin_new,
  input logic [7:0]  chip_index_new,
  input logic [15:0] window_sum_new,
  input logic        interval_envelope_new,
  input logic [2:0]  result_tag
);

  // Bit transitions between edges on the data side of each group, as a gated flop without its hold
  // multiplexer would see them at D.
  logic [15:0] data_now [GROUPS_DATA];
  logic [15:0] data_before [GROUPS_DATA];
  longint transitions [GROUPS_DATA];

  localparam int GROUPS = 7;
  localparam int GROUPS_DATA = 7;
  localparam string NAMES [GROUPS] = '{"code", "unused_margin", "active_margin", "chip", "window", "envelope",
                                       "results"};
  localparam int FLOPS [GROUPS] = '{16, 14, 14, 8, 16, 1, 10};
  localparam int BITS [GROUPS] = '{16, 14, 14, 8, 16, 1, 4};

  longint edges;
  longint loads [GROUPS][12];
  logic [GROUPS-1:0] enable [12];

  always_comb begin
    for (int channel = 0; channel < 12; channel++) begin
      enable[channel][0] = code_write && code_channel == 4'(channel);
      enable[channel][1] = margin_write && (unused_select[channel] || active_select[channel] && margin_restart);
      enable[channel][2] = margin_write && (active_select[channel] || unused_select[channel] && margin_restart);
      enable[channel][3] = chip_write && chip_channel == 4'(channel);
      enable[channel][4] = window_write && window_select[channel];
      enable[channel][5] = envelope_write && envelope_select[channel];
      enable[channel][6] = envelope_write && envelope_select[channel] && result_store;
    end
  end

  initial begin
    edges = 0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int channel = 0; channel < 12; channel++) loads[group][channel] = 0;
      transitions[group] = 0;
    end
  end

  always_comb begin
    data_now[0] = {code_index_new, interval_index_new, frame_tag_new, code_in_step_new, code_frame_done_new};
    data_now[1] = 16'(own_margin_new);
    data_now[2] = 16'(own_margin_new);
    data_now[3] = 16'(chip_index_new);
    data_now[4] = window_sum_new;
    data_now[5] = 16'(interval_envelope_new);
    data_now[6] = 16'({interval_envelope_new, result_tag});
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int group = 0; group < GROUPS_DATA; group++) begin
        transitions[group] += $countones(data_now[group] ^ data_before[group]);
      end
    end
    data_before <= data_now;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      edges++;
      for (int group = 0; group < GROUPS; group++) begin
        for (int channel = 0; channel < 12; channel++) loads[group][channel] += longint'(enable[channel][group] === 1'b1);
      end
    end
  end

  final begin
    for (int group = 0; group < GROUPS; group++) begin
      automatic longint total = 0;
      for (int channel = 0; channel < 12; channel++) total += loads[group][channel];
      $display("ACTIVITY %m %s gates=12 flops=%0d edges=%0d loads=%0d data_bits=%0d data_transitions=%0d", NAMES[group],
               12 * FLOPS[group], edges, total, BITS[group], transitions[group]);
    end
  end

endmodule

// QUEUE BETWEEN THE CLOCKS
module bnd_fifo_probe #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input logic write_clk,
  input logic write_rst_n,
  input logic push,
  input logic [WIDTH-1:0] write_data
);

  longint edges = 0;
  longint loads = 0;
  longint transitions = 0;
  logic [WIDTH-1:0] data_before;

  always @(posedge write_clk) begin
    if (write_rst_n === 1'b1) begin
      edges++;
      loads += longint'(push === 1'b1);
      transitions += $countones(write_data ^ data_before);
    end
    data_before <= write_data;
  end

  // Each push loads one entry of DEPTH, so an entry's gate opens on loads / DEPTH of the edges.
  final $display("ACTIVITY %m entries gates=%0d flops=%0d edges=%0d loads=%0d data_bits=%0d data_transitions=%0d",
                 DEPTH, WIDTH * DEPTH, edges, loads, WIDTH, transitions);

endmodule

// READER
module bnd_reader_probe (
  input logic clk,
  input logic queue_rst_n,
  input logic push,
  input logic [1:0] request_what,
  input logic [4:0] request_channel,
  input logic [5:0] request_minislot,
  input logic [1:0] request_selector,
  input logic [7:0] request_tag
);

  longint edges = 0;
  longint loads = 0;
  longint transitions = 0;
  logic [22:0] data_now;
  logic [22:0] data_before;

  assign data_now = {request_what, request_channel, request_minislot, request_selector, request_tag};

  always @(posedge clk) begin
    if (queue_rst_n === 1'b1) begin
      edges++;
      loads += longint'(push === 1'b1);
      transitions += $countones(data_now ^ data_before);
    end
    data_before <= data_now;
  end

  final begin
    $display("ACTIVITY %m queue_entries gates=4 flops=92 edges=%0d loads=%0d data_bits=23 data_transitions=%0d", edges,
             loads, transitions);
  end

endmodule

bind bnd_lane_context bnd_context_probe u_probe (.*);
bind bnd_async_fifo bnd_fifo_probe #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_probe (.*);
bind bnd_reader bnd_reader_probe u_probe (.*);
