// Queue between two asynchronous clocks with Gray-coded pointers. Both sides restart on the reset of
// the write side; the read side can also be flushed: it then shows the queue empty and drops one
// entry at each edge, so its pointer keeps moving one step at a time.
module bnd_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     scan_en,
  input  logic                     write_valid,   // ignored while full
  input  logic [WIDTH-1:0]         write_data,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   free,          // entries the write side may still fill
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_flush,    // drop the entries and show the queue empty
  input  logic                     read_ready,    // ignored while empty
  output logic [WIDTH-1:0]         read_data,     // entry at the read pointer
  output logic                     empty
);

  localparam int ADDRESS = $clog2(DEPTH);

  logic [ADDRESS:0]   write_binary_q;
  logic [ADDRESS:0]   write_gray_q;
  logic [ADDRESS:0]   write_binary_next;
  logic [ADDRESS:0]   read_binary_q;
  logic [ADDRESS:0]   read_gray_q;
  logic [ADDRESS:0]   read_binary_next;
  logic [ADDRESS:0]   read_gray_in_write;
  logic [ADDRESS:0]   read_binary_in_write;
  logic [ADDRESS:0]   write_gray_in_read;
  logic [ADDRESS:0]   used;
  logic               push;
  logic               stored_empty;
  logic               pop;
  logic [WIDTH-1:0]   memory_q [DEPTH];

  // WRITE SIDE
  assign push = write_valid && !full;
  assign write_binary_next = write_binary_q + {{ADDRESS{1'b0}}, push};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ENTRIES
  // Each entry has a gate of its own, open while the write reset is asserted. The hold multiplexer
  // stays behind the gate, so the write data, which changes between pushes, stays off the entries'
  // D pins.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    assign load = push && write_binary_q[ADDRESS-1:0] == ADDRESS'(entry);

    bnd_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (load || !write_rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        data_q <= '0;
      end else if (load) begin
        data_q <= write_data;
      end
    end

    assign memory_q[entry] = data_q;
  end

  // READ POINTER IN THE WRITE CLOCK
  bnd_sync #(
    .WIDTH (ADDRESS + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray_q),
    .data_out (read_gray_in_write)
  );

  always_comb begin
    read_binary_in_write[ADDRESS] = read_gray_in_write[ADDRESS];
    for (int bit_index = ADDRESS - 1; bit_index >= 0; bit_index--) begin
      read_binary_in_write[bit_index] = read_binary_in_write[bit_index+1] ^ read_gray_in_write[bit_index];
    end
  end

  assign used = write_binary_q - read_binary_in_write;
  assign full = used[ADDRESS];
  assign free = (ADDRESS + 1)'(DEPTH) - used;

  // READ SIDE
  assign pop = (read_ready || read_flush) && !stored_empty;
  assign read_binary_next = read_binary_q + {{ADDRESS{1'b0}}, pop};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // WRITE POINTER IN THE READ CLOCK
  bnd_sync #(
    .WIDTH (ADDRESS + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray_q),
    .data_out (write_gray_in_read)
  );

  assign stored_empty = read_gray_q == write_gray_in_read;
  assign empty = stored_empty || read_flush;
  assign read_data = memory_q[read_binary_q[ADDRESS-1:0]];

endmodule
