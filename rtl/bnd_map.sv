// Minislot map of one lane: read-modify-write of four SRAM banks with a bypass, and MAC map reads.
module bnd_map (
  input  logic        clk,
  input  logic        rst_n,
  // code at stage 0
  input  logic        code_read,        // the code reads its word
  input  logic        code_update,      // the code also writes the word back
  input  logic        code_parity,
  input  logic [3:0]  code_channel,
  input  logic [5:0]  code_minislot,
  // code at stage 5
  input  logic        code_store,       // first code of the minislot in interval 0
  input  logic [13:0] code_energy,
  input  logic        code_hit,
  output logic [31:0] word,             // updated word, loaded at edge 6
  // channel state for map reads
  input  logic [23:0] frame_tags,
  input  logic [11:0] frame_done,
  // map reads
  input  logic        read_valid,
  input  logic [3:0]  read_channel,
  input  logic [5:0]  read_minislot,
  output logic        read_ack,
  output logic        read_response_valid,
  output logic [31:0] read_response_data,
  output logic [1:0]  read_response_frame,
  output logic        read_response_nodata
);

  // A key {parity, channel, minislot} names one word of the lane: bits 10..9 are the bank.
  function automatic logic [8:0] bank_address(input logic [9:0] channel_minislot);
    return channel_minislot[9] ? {1'b0, channel_minislot[7:0]} : channel_minislot[8:0];
  endfunction

  localparam int LAST = 10;             // oldest stage kept for the bypass

  logic [LAST:1] valid;                 // the code at this stage writes its word
  logic [10:0] key [1:LAST];
  logic [31:0] sum [7:LAST];            // older sums, after the loop register
  logic [31:0] bank_data [4];
  logic [10:0] code_key;
  logic [1:0]  code_bank;

  assign code_key = {code_parity, code_channel, code_minislot};
  assign code_bank = code_key[10:9];

  // MAP READ ISSUE
  // A read waits while a code reads the same bank, and while a code up to the write register holds
  // the same word, because the macro does not order a read and a write of one word at one edge.
  logic        read_done;
  logic [1:0]  read_frame;
  logic [10:0] read_key;
  logic        read_bank_busy;
  logic        read_pending;
  logic        read_issue;

  assign read_done = read_channel < 4'd12 && frame_done[read_channel];
  assign read_frame = frame_tags[2*read_channel +: 2] - 2'd1;
  assign read_key = {read_frame[0], read_channel, read_minislot};
  assign read_bank_busy = code_read && code_bank == read_key[10:9];

  always_comb begin
    read_pending = 1'b0;
    for (int stage = 1; stage <= 7; stage++) begin
      if (valid[stage] && key[stage] == read_key) begin
        read_pending = 1'b1;
      end
    end
  end

  assign read_issue = read_valid && read_done && !read_bank_busy && !read_pending;
  assign read_ack = read_valid && (!read_done || read_issue);

  // BANKS
  logic [3:0]  bank_read;
  logic [8:0]  bank_read_address [4];
  logic [3:0]  bank_write;
  logic [8:0]  write_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = 1'b0;
      bank_read_address[bank] = bank_address(read_key[9:0]);
      if (code_read && code_bank == 2'(bank)) begin
        bank_read[bank] = 1'b1;
        bank_read_address[bank] = bank_address(code_key[9:0]);
      end else if (read_issue && read_key[10:9] == 2'(bank)) begin
        bank_read[bank] = 1'b1;
      end
      bank_write[bank] = valid[6] && key[6][10:9] == 2'(bank);
    end
  end

  assign write_address = bank_address(key[6][9:0]);

  bnd_sram_2p u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (bank_read[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_data[0]),
    .write_enable  (bank_write[0]),
    .write_address (write_address),
    .write_data    (word)
  );

  bnd_sram_2p u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (bank_read[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_data[1]),
    .write_enable  (bank_write[1]),
    .write_address (write_address),
    .write_data    (word)
  );

  bnd_sram_2p u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (bank_read[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_data[2]),
    .write_enable  (bank_write[2]),
    .write_address (write_address),
    .write_data    (word)
  );

  bnd_sram_2p u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (bank_read[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_data[3]),
    .write_enable  (bank_write[3]),
    .write_address (write_address),
    .write_data    (word)
  );

  // WORD PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= code_update;
      for (int stage = 2; stage <= LAST; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    key[1] <= code_key;
    for (int stage = 2; stage <= LAST; stage++) begin
      key[stage] <= key[stage-1];
    end
    sum[7] <= word;
    for (int stage = 8; stage <= LAST; stage++) begin
      sum[stage] <= sum[stage-1];
    end
  end

  // GATHER
  logic [31:0] gathered;                // read word of the code at stage 4

  always_ff @(posedge clk) begin
    gathered <= bank_data[key[3][10:9]];
  end

  // BYPASS SELECT
  // Codes two to six ahead already hold their sums, so the nearest of them is chosen here, one cycle
  // early, and the loop below only has to choose between it and the code just ahead.
  logic        near_match;
  logic [31:0] far_word;
  logic        near_match_next;
  logic [31:0] far_word_next;

  always_comb begin
    near_match_next = valid[5] && key[5] == key[4];
    far_word_next = gathered;
    for (int stage = LAST; stage >= 7; stage--) begin
      if (valid[stage] && key[stage] == key[4]) begin
        far_word_next = sum[stage];
      end
    end
    if (valid[6] && key[6] == key[4]) begin
      far_word_next = word;
    end
  end

  always_ff @(posedge clk) begin
    near_match <= near_match_next;
    far_word <= far_word_next;
  end

  // UPDATE LOOP
  logic [31:0] base;
  logic [24:0] energy_sum;
  logic [8:0]  count_sum;
  logic [31:0] updated;

  assign base = near_match ? word : far_word;
  assign energy_sum = {1'b0, base[31:8]} + 25'(code_energy);
  assign count_sum = {1'b0, base[7:0]} + 9'(code_hit);

  always_comb begin
    if (code_store) begin
      updated = {10'd0, code_energy, 7'd0, code_hit};
    end else begin
      updated[31:8] = energy_sum[24] ? 24'hFFFFFF : energy_sum[23:0];
      updated[7:0] = count_sum[8] ? 8'hFF : count_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    word <= updated;
  end

  // MAP READ ANSWER
  // The answer follows the read through the bank and its read data register, then one more register.
  logic [2:0]  response_valid;
  logic [2:0]  response_nodata;
  logic [1:0]  response_frame [3];
  logic [1:0]  response_bank [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      read_response_valid <= 1'b0;
    end else begin
      response_valid <= {response_valid[1:0], read_ack};
      read_response_valid <= response_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    response_nodata <= {response_nodata[1:0], !read_done};
    response_frame[0] <= read_frame;
    response_bank[0] <= read_key[10:9];
    for (int stage = 1; stage < 3; stage++) begin
      response_frame[stage] <= response_frame[stage-1];
      response_bank[stage] <= response_bank[stage-1];
    end
    read_response_nodata <= response_nodata[2];
    read_response_frame <= response_nodata[2] ? 2'd0 : response_frame[2];
    read_response_data <= response_nodata[2] ? 32'd0 : bank_data[response_bank[2]];
  end

endmodule
