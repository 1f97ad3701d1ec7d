// Erasure word queue with tail merge, overflow words and the output register.
module bnd_output_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CANDIDATES
  input  logic [1:0]       trellis_word_valid,
  input  logic [1:0][47:0] trellis_word,
  input  logic [1:0]       rs_word_valid,
  input  logic [1:0][47:0] rs_word,
  input  logic [1:0]       rs_word_parity,           // frame parity of each RS word

  // ERASURE STREAM
  output logic             erase_valid,
  output logic [47:0]      erase_data,

  // COUNTS
  output logic [2:0]       lost_words                // words lost at this edge
);

  localparam int DEPTH = 8;
  localparam logic [1:0] KIND_RS = 2'b10;
  localparam logic [1:0] KIND_OVERFLOW = 2'b11;

  logic [47:0] entry_q [DEPTH];
  logic [2:0]  head_q;
  logic [3:0]  count_q;
  logic        erase_valid_q;
  logic [47:0] erase_data_q;
  logic [1:0]  tail_kind_q;                          // copy of the tail entry's fields
  logic [12:0] tail_key_q;
  logic [15:0] tail_last_q;
  logic [15:0] tail_first_q;
  logic        tail_parity_q;
  logic        tail_load;
  logic        tail_clk;

  logic [3:0]       candidate_valid;
  logic [47:0]      candidate [4];
  logic             queued;
  logic [1:0]       first_candidate;
  logic [3:0]       remaining;
  logic [2:0]       kept;                            // entries left after the head leaves
  logic [2:0]       head_next;
  logic [2:0]       tail;
  logic [2:0]       write_base;
  logic [1:0]       tail_kind;
  logic [12:0]      tail_key;                        // channel and burst tag
  logic [15:0]      tail_last;
  logic [15:0]      tail_first;
  logic             tail_parity;
  logic             tail_rs;
  logic             tail_overflow;
  logic             fits_low;
  logic             fits_high;
  logic             merge_low;
  logic             merge_high;
  logic [3:0]       append;
  logic [1:0]       rank [4];
  logic [2:0]       appended;
  logic [2:0]       space;
  logic             overflow_full;
  logic [2:0]       stored;
  logic [2:0]       lost;
  logic             overflow_new;
  logic [15:0]      merge_last;
  logic [2:0]       remaining_count;
  logic [16:0]      count_sum;
  logic [15:0]      overflow_count;
  logic [47:0]      entry_next [DEPTH];
  logic [47:0]      last_stored;                     // kind, key, frame parity, first and last byte of the newest entry
  logic [3:0]       candidate_parity;

  // CANDIDATE ORDER
  assign candidate_valid = {rs_word_valid[1], trellis_word_valid[1], rs_word_valid[0], trellis_word_valid[0]};
  assign candidate[0] = trellis_word[0];
  assign candidate[1] = rs_word[0];
  assign candidate[2] = trellis_word[1];
  assign candidate[3] = rs_word[1];
  assign candidate_parity = {rs_word_parity[1], 1'b0, rs_word_parity[0], 1'b0};

  // OUTPUT CHOICE
  assign queued = count_q != 4'd0;

  always_comb begin
    first_candidate = 2'd3;
    for (int index = 2; index >= 0; index--) begin
      if (candidate_valid[index]) begin
        first_candidate = 2'(index);
      end
    end
  end

  always_comb begin
    remaining = candidate_valid;
    if (!queued) begin
      remaining[first_candidate] = 1'b0;
    end
  end

  assign kept = 3'(count_q - {3'd0, queued});
  assign head_next = head_q + {2'd0, queued};
  assign write_base = 3'(head_q + count_q);
  assign tail = 3'(head_q + count_q - 4'd1);

  // TAIL MERGE
  // The tail's fields are kept in flops of their own, so the merge test does not wait for
  // the entry multiplexer. Lane 0 and lane 1 serve different channels, so the lane 1 RS word
  // can merge only into a tail that no earlier candidate has touched. An RS word merges only where
  // it continues the tail's burst in the tail's frame: same channel, burst tag and frame parity, and
  // a first byte from the tail's first byte to one past its last. A tail leaves the queue within
  // eight edges and a frame lasts at least 128 codes of its channel, so the parity tells the frames
  // apart.
  assign tail_kind = tail_kind_q;
  assign tail_key = tail_key_q;
  assign tail_last = tail_last_q;
  assign tail_first = tail_first_q;
  assign tail_parity = tail_parity_q;
  assign tail_rs = kept != 3'd0 && tail_kind == KIND_RS;
  assign tail_overflow = kept != 3'd0 && tail_kind == KIND_OVERFLOW;
  assign fits_low = tail_rs && candidate[1][45:33] == tail_key && rs_word_parity[0] == tail_parity &&
                    candidate[1][31:16] >= tail_first && {1'b0, candidate[1][31:16]} <= {1'b0, tail_last} + 17'd1;
  assign fits_high = tail_rs && candidate[3][45:33] == tail_key && rs_word_parity[1] == tail_parity &&
                     candidate[3][31:16] >= tail_first && {1'b0, candidate[3][31:16]} <= {1'b0, tail_last} + 17'd1;
  assign merge_low = remaining[1] && !remaining[0] && fits_low;
  assign merge_high = remaining[3] && remaining[2:0] == 3'd0 && fits_high;
  assign append = remaining & ~{merge_high, 1'b0, merge_low, 1'b0};

  // APPEND AND OVERFLOW
  always_comb begin
    rank[0] = 2'd0;
    for (int index = 1; index < 4; index++) begin
      rank[index] = rank[index-1] + {1'b0, append[index-1]};
    end
  end

  assign appended = {2'd0, append[0]} + {2'd0, append[1]} + {2'd0, append[2]} + {2'd0, append[3]};
  assign space = 3'd7 - kept;
  assign overflow_full = kept == 3'd7 && tail_overflow;
  assign stored = overflow_full ? 3'd0 : (appended < space ? appended : space);
  assign lost = appended - stored;
  assign overflow_new = !overflow_full && lost != 3'd0;
  assign merge_last = merge_high ? candidate[3][15:0] : candidate[1][15:0];
  // A full queue that ends in an overflow word merges nothing, so every remaining candidate is lost.
  assign remaining_count = {2'd0, remaining[0]} + {2'd0, remaining[1]} + {2'd0, remaining[2]} + {2'd0, remaining[3]};
  assign count_sum = {1'b0, tail_last} + {14'd0, remaining_count};
  assign overflow_count = count_sum[16] ? 16'hffff : count_sum[15:0];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_next[entry] = entry_q[entry];
      if (3'(entry) == tail && (merge_low || merge_high) && merge_last > tail_last) begin
        entry_next[entry][15:0] = merge_last;
      end
      if (3'(entry) == tail && overflow_full) begin
        entry_next[entry][15:0] = overflow_count;
      end
      for (int index = 0; index < 4; index++) begin
        if (append[index] && {1'b0, rank[index]} < space && 3'(entry) - write_base == {1'b0, rank[index]}) begin
          entry_next[entry] = candidate[index];
        end
      end
      if (overflow_new && 3'(entry) == head_next - 3'd1) begin
        entry_next[entry] = {KIND_OVERFLOW, 30'd0, 13'd0, lost};
      end
    end
  end

  // TAIL COPY
  // Bit 32 of an RS word is 0, so the copy keeps the word's frame parity there.
  always_comb begin
    last_stored = {candidate[0][47:33], candidate_parity[0], candidate[0][31:0]};
    for (int index = 1; index < 4; index++) begin
      if (append[index] && {1'b0, rank[index]} == stored - 3'd1) begin
        last_stored = {candidate[index][47:33], candidate_parity[index], candidate[index][31:0]};
      end
    end
  end

  // The copy changes only when a word is stored, merged or lost, so it has a gate of its own, open
  // while the reset is asserted.
  assign tail_load = overflow_new || stored != 3'd0 || merge_low || merge_high || overflow_full;

  bnd_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_kind_q <= '0;
      tail_key_q <= '0;
      tail_parity_q <= 1'b0;
      tail_first_q <= '0;
      tail_last_q <= '0;
    end else if (overflow_new) begin
      tail_kind_q <= KIND_OVERFLOW;
      tail_key_q <= '0;
      tail_last_q <= {13'd0, lost};
    end else if (stored != 3'd0) begin
      tail_kind_q <= last_stored[47:46];
      tail_key_q <= last_stored[45:33];
      tail_parity_q <= last_stored[32];
      tail_first_q <= last_stored[31:16];
      tail_last_q <= last_stored[15:0];
    end else if ((merge_low || merge_high) && merge_last > tail_last) begin
      tail_last_q <= merge_last;
    end else if (overflow_full) begin
      tail_last_q <= overflow_count;
    end
  end

  // QUEUE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_q[entry] <= '0;
      end
    end else begin
      head_q <= head_next;
      count_q <= {1'b0, kept} + {1'b0, stored} + {3'd0, overflow_new};
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_q[entry] <= entry_next[entry];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erase_valid_q <= 1'b0;
      erase_data_q <= '0;
    end else begin
      erase_valid_q <= queued || candidate_valid != 4'd0;
      if (queued) begin
        erase_data_q <= entry_q[head_q];
      end else if (candidate_valid != 4'd0) begin
        erase_data_q <= candidate[first_candidate];
      end else begin
        erase_data_q <= '0;
      end
    end
  end

  assign erase_valid = erase_valid_q;
  assign erase_data = erase_data_q;
  assign lost_words = lost;

endmodule
