// Signed-Rice decoder for one lane's dark or gain substream.
// A start reads the header word and then the block's code words from the lane's store bank into a queue of
// three 64-bit words, loaded straight from the bank's read data register. A 16-bit window at a bit position in
// the first two words is decoded every cycle, and only the position, the leading-zero count and the length add
// sit in that loop. The remainder, zigzag and escape value are formed in the next stage, which writes the FIFO,
// and an escape takes two steps.
module fpn_map_decoder #(
  parameter int MAP = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        dec_start,
  input  logic [6:0]  dec_g0,
  input  logic [5:0]  dec_groups,
  input  logic        dec_flush,
  output logic        rd_req,
  output logic [7:0]  rd_row,
  input  logic [63:0] rd_data,
  input  logic        rd_valid,
  output logic        val_valid,
  output logic [11:0] val_data,
  input  logic        val_ready,
  output logic        busy
);

  // Three queue words keep up with a run of 16-bit codes while a word reaches the queue at most 8 cycles
  // after its request is issued, which is the store's worst slot wait. That holds only because a request
  // is issued one cycle ahead of the word drop that makes room for it.
  localparam int QUEUE_WORDS = 3;
  localparam logic [9:0] BLOCK_VALUES = 10'd512;

  logic clear;

  assign clear = dec_start | dec_flush;

  // Requests in flight
  // A flush leaves earlier requests with the store. Their words still come back in order, so we count
  // them as stale and drop that many words before taking new ones.
  logic       issue;
  logic [2:0] requests_open;
  logic [2:0] requests_stale;
  logic [2:0] requests_fresh;
  logic       read_fresh;

  assign requests_fresh = requests_open - requests_stale;
  assign read_fresh = rd_valid && requests_stale == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      requests_open <= 3'd0;
      requests_stale <= 3'd0;
    end else begin
      requests_open <= requests_open + {2'd0, issue} - {2'd0, rd_valid};
      if (clear) begin
        requests_stale <= requests_open - {2'd0, rd_valid};
      end else if (rd_valid && requests_stale != 3'd0) begin
        requests_stale <= requests_stale - 3'd1;
      end
    end
  end

  // Block state
  logic [9:0] values_left;
  logic [5:0] words_to_read;
  logic [6:0] read_group;
  logic       header_wait;
  logic [3:0] rice_k;
  logic       step;
  logic       step_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      values_left <= 10'd0;
      words_to_read <= 6'd0;
      header_wait <= 1'b0;
    end else if (dec_start) begin
      values_left <= BLOCK_VALUES;
      words_to_read <= dec_groups;
      header_wait <= 1'b1;
    end else if (dec_flush) begin
      values_left <= 10'd0;
      words_to_read <= 6'd0;
      header_wait <= 1'b0;
    end else begin
      if (step_value) begin
        values_left <= values_left - 10'd1;
      end
      if (issue) begin
        words_to_read <= words_to_read - 6'd1;
      end
      if (read_fresh) begin
        header_wait <= 1'b0;
      end
    end
  end

  // read_group holds the group of the last request, so it is also the row sent with rd_req
  always_ff @(posedge clk) begin
    if (dec_start) begin
      read_group <= dec_g0 - 7'd1;
    end else if (issue) begin
      read_group <= read_group + 7'd1;
    end
    if (read_fresh && header_wait) begin
      rice_k <= rd_data[63:60];
    end
  end

  // Word queue
  logic [63:0] queue_word [QUEUE_WORDS];
  logic [2:0]  words_held;
  logic [6:0]  bit_position;
  logic        word_done;
  logic        word_drop;
  logic        word_load;
  logic [2:0]  load_slot;

  assign word_done = bit_position[6];
  assign word_drop = word_done && words_held != 3'd0;
  assign word_load = read_fresh && !header_wait;
  assign load_slot = words_held - {2'd0, word_drop};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_WORDS; slot++) begin
      if (word_load && load_slot == 3'(slot)) begin
        queue_word[slot] <= rd_data;
      end else if (word_done && slot < QUEUE_WORDS - 1) begin
        queue_word[slot] <= queue_word[slot + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      words_held <= 3'd0;
    end else begin
      words_held <= words_held - {2'd0, word_drop} + {2'd0, word_load};
    end
  end

  // Read requests
  // A word is requested only when it will find a free queue slot, counting every fresh word in flight.
  // A drop that the position update makes certain for the next cycle frees its slot already, since no
  // word can arrive sooner than four cycles after its request.
  logic [1:0] request_gap;
  logic [3:0] words_claimed;
  logic       drop_next;

  assign words_claimed = {1'b0, words_held} + {1'b0, requests_fresh} - {3'd0, word_drop} - {3'd0, drop_next};
  assign issue = values_left != 10'd0 && words_to_read != 6'd0 && request_gap == 2'd0
                 && words_claimed < 4'(QUEUE_WORDS) && !clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
      request_gap <= 2'd0;
    end else begin
      rd_req <= issue;
      if (issue) begin
        request_gap <= 2'd3;
      end else if (request_gap != 2'd0) begin
        request_gap <= request_gap - 2'd1;
      end
    end
  end

  assign rd_row = {read_group, 1'(MAP)};

  // Window and leading zeros
  logic [30:0] window_next;
  logic [94:0] window_source;
  logic [15:0] window;
  logic        window_zero;
  logic [3:0]  leading_zeros;
  logic [2:0]  nibble_nonzero;
  logic [1:0]  nibble_zeros [4];

  assign window_next = queue_word[1][63:33];
  assign window_source = {queue_word[0], window_next};
  assign window = 16'((window_source << bit_position) >> 79);
  assign window_zero = window == 16'd0;
  assign nibble_nonzero[0] = |window[15:12];
  assign nibble_nonzero[1] = |window[11:8];
  assign nibble_nonzero[2] = |window[7:4];

  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      if (window[15 - 4 * nibble]) begin
        nibble_zeros[nibble] = 2'd0;
      end else if (window[14 - 4 * nibble]) begin
        nibble_zeros[nibble] = 2'd1;
      end else if (window[13 - 4 * nibble]) begin
        nibble_zeros[nibble] = 2'd2;
      end else begin
        nibble_zeros[nibble] = 2'd3;
      end
    end
    if (nibble_nonzero[0]) begin
      leading_zeros = {2'd0, nibble_zeros[0]};
    end else if (nibble_nonzero[1]) begin
      leading_zeros = {2'd1, nibble_zeros[1]};
    end else if (nibble_nonzero[2]) begin
      leading_zeros = {2'd2, nibble_zeros[2]};
    end else begin
      leading_zeros = {2'd3, nibble_zeros[3]};
    end
  end

  // Decode step
  // The window needs 16 valid bits. At the end of a block no more words come, and the last codes are
  // decoded with whatever follows them in the queue, which only pads past the final code.
  logic       escape_next;
  logic       stream_drained;
  logic       window_ready;
  logic       stage_room;
  logic       code_valid;

  assign stream_drained = words_to_read == 6'd0 && requests_fresh == 3'd0 && !header_wait;
  assign window_ready = stream_drained || words_held >= 3'd2
                        || (words_held == 3'd1 && bit_position <= 7'd48);
  assign stage_room = !code_valid || val_ready;
  assign step = values_left != 10'd0 && !header_wait && window_ready && stage_room;
  assign step_value = step && (escape_next || !window_zero);

  // Position update
  // The sums that do not wait for the leading-zero count are formed beside the window.
  logic [6:0] sum_code_base;
  logic [6:0] sum_code;
  logic [6:0] sum_escape_prefix;
  logic [6:0] sum_escape_value;
  logic [6:0] sum_next;

  assign sum_code_base = bit_position + {3'd0, rice_k} + 7'd1;
  assign sum_code = sum_code_base + {3'd0, leading_zeros};
  assign sum_escape_prefix = bit_position + 7'd16;
  assign sum_escape_value = bit_position + 7'd12;

  always_comb begin
    if (!step) begin
      sum_next = bit_position;
    end else if (escape_next) begin
      sum_next = sum_escape_value;
    end else if (window_zero) begin
      sum_next = sum_escape_prefix;
    end else begin
      sum_next = sum_code;
    end
  end

  assign drop_next = sum_next[6] & ~bit_position[6];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bit_position <= 7'd0;
      escape_next <= 1'b0;
    end else begin
      bit_position <= {sum_next[6] & ~bit_position[6], sum_next[5:0]};
      if (step) begin
        escape_next <= !escape_next && window_zero;
      end
    end
  end

  // Code register
  logic [15:0] code_bits;
  logic [3:0]  code_zeros;
  logic        code_escape;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      code_valid <= 1'b0;
    end else if (stage_room) begin
      code_valid <= step_value;
    end
    if (stage_room) begin
      code_bits <= window;
      code_zeros <= leading_zeros;
      code_escape <= escape_next;
    end
  end

  // Remainder, zigzag and escape value
  logic [3:0]  tail_shift;
  logic [11:0] code_tail;
  logic [11:0] remainder_mask;
  logic [11:0] zigzag;
  logic [11:0] value;

  assign tail_shift = 4'd15 - code_zeros - rice_k;
  assign code_tail = 12'(code_bits >> tail_shift);
  assign remainder_mask = ~(12'hFFF << rice_k);
  assign zigzag = ({8'd0, code_zeros} << rice_k) | (code_tail & remainder_mask);
  assign value = code_escape ? code_bits[15:4] : {zigzag[0], zigzag[11:1] ^ {11{zigzag[0]}}};

  assign val_valid = code_valid;
  assign val_data = value;

  assign busy = values_left != 10'd0 || requests_open != 3'd0 || code_valid;

endmodule
