module hash_lookup_generator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lookup_start,
  input  logic [5:0]        lookup_block,
  output logic              ahead_request,
  output logic [5:0]        ahead_block,
  output logic [2:0]        ahead_word,
  input  logic              ahead_grant,
  input  logic [255:0]      ahead_data,
  input  logic              ahead_data_valid,
  output logic              block_lookup_valid,
  input  logic              block_lookup_ready,
  output logic [10:0]       block_lookup_index,
  input  logic              block_data_valid,
  input  logic [38:0]       block_data,
  output logic              string_lookup_valid,
  input  logic              string_lookup_ready,
  output logic [10:0]       string_lookup_index,
  input  logic              string_data_valid,
  input  logic [38:0]       string_data,
  output logic              lookup_done,
  output logic [19:0][38:0] lookup_bucket,
  output logic [19:0]       lookup_check
);

  logic [3:0]            words_requested;
  logic [3:0]            words_received;
  logic [2:0]            block_issued;
  logic [4:0]            string_issued;
  logic [2:0]            block_returned;
  logic [4:0]            string_returned;

  logic [2:0]            word;
  logic [127:0]          even_row;
  logic [127:0]          odd_row;
  logic [11:0]           even_run;
  logic [11:0]           odd_run;
  logic [1:0][1:0][11:0] half_data;
  logic                  word_valid;
  logic [11:0]           word_even_run;
  logic [11:0]           word_odd_run;
  logic [1:0][1:0][11:0] word_half;
  logic [1:0][11:0]      word_even_shifted;
  logic                  restart;
  logic [1:0][11:0]      previous;
  logic [1:0][11:0]      shifted;
  logic [1:0][11:0]      next_key;

  // look-ahead reads of the block's eight words
  assign ahead_request = !words_requested[3];
  assign ahead_word = words_requested[2:0];

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      ahead_block <= lookup_block;
    end
  end

  // counters rest at the end of a lookup with nothing returned, so
  // lookup_done stays low from reset to the end of the first lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_requested <= 4'd8;
      words_received <= 4'd8;
      block_issued <= 3'd4;
      string_issued <= 5'd16;
      block_returned <= 3'd0;
      string_returned <= 5'd0;
    end else if (lookup_start) begin
      words_requested <= 4'd0;
      words_received <= 4'd0;
      block_issued <= 3'd0;
      string_issued <= 5'd0;
      block_returned <= 3'd0;
      string_returned <= 5'd0;
    end else begin
      words_requested <= words_requested + 4'(ahead_request && ahead_grant);
      words_received <= words_received + 4'(word_valid);
      block_issued <= block_issued + 3'(block_lookup_valid && block_lookup_ready);
      string_issued <= string_issued + 5'(string_lookup_valid && string_lookup_ready);
      block_returned <= block_returned + 3'(block_data_valid);
      string_returned <= string_returned + 5'(string_data_valid);
    end
  end

  assign lookup_done = block_returned[2] && string_returned[4];

  // keys of one word, rows 2w and 2w + 1
  // the crcs of the word's own pixels are registered first, eight bytes of
  // one row and one sub-block each. the crc is linear, so in the next cycle
  // the sub-block's hash so far is shifted over the 16 bytes, the even row's
  // crc over the odd row's 8, and the three are added.
  assign even_row = ahead_data[127:0];
  assign odd_row = ahead_data[255:128];

  crc12 #(.BYTES(4)) u_even_run (
    .state (12'h000),
    .data  (even_row[31:0]),
    .crc   (even_run)
  );

  crc12 #(.BYTES(4)) u_odd_run (
    .state (12'h000),
    .data  (odd_row[31:0]),
    .crc   (odd_run)
  );

  // sub-block 0 is the left half (side 0), rows even (0) and odd (1)
  for (genvar side = 0; side < 2; side++) begin : g_side
    crc12 #(.BYTES(8)) u_even_data (
      .state (12'h000),
      .data  (even_row[64*side+63:64*side]),
      .crc   (half_data[side][0])
    );

    crc12 #(.BYTES(8)) u_odd_data (
      .state (12'h000),
      .data  (odd_row[64*side+63:64*side]),
      .crc   (half_data[side][1])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ahead_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_data_valid) begin
      word_even_run <= even_run;
      word_odd_run <= odd_run;
      word_half <= half_data;
    end
  end

  // words 0 to 3 build sub-blocks 0 and 1, words 4 to 7 sub-blocks 2 and 3
  assign word = words_received[2:0];
  assign restart = (word[1:0] == 2'd0);

  for (genvar side = 0; side < 2; side++) begin : g_key
    assign previous[side] = restart ? 12'h000 : lookup_bucket[{word[2], side[0]}][11:0];

    crc12 #(.BYTES(16)) u_shift (
      .state (previous[side]),
      .data  (128'd0),
      .crc   (shifted[side])
    );

    crc12 #(.BYTES(8)) u_even_shift (
      .state (word_half[side][0]),
      .data  (64'd0),
      .crc   (word_even_shifted[side])
    );

    assign next_key[side] = shifted[side] ^ word_even_shifted[side] ^ word_half[side][1];
  end

  // each key waits in its own result register until its bucket is read, and
  // the bucket then replaces it
  assign block_lookup_valid = !block_issued[2] && (block_issued[1] ? words_received[3] : (words_received[3] || words_received[2]));
  assign block_lookup_index = lookup_bucket[block_issued[1:0]][10:0];
  assign string_lookup_valid = !string_issued[4] && ({1'b0, string_issued[3:1]} < words_received);
  assign string_lookup_index = lookup_bucket[5'd4 + {1'b0, string_issued[3:0]}][10:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (word_valid && (word[2] == i[1])) begin
        lookup_bucket[i][11:0] <= next_key[i[0]];
        lookup_check[i] <= next_key[i[0]][11];
      end else if (block_data_valid && (block_returned[1:0] == i[1:0])) begin
        lookup_bucket[i] <= block_data;
      end
    end
    for (int r = 0; r < 16; r++) begin
      if (word_valid && (word == r[3:1])) begin
        lookup_bucket[4+r][11:0] <= r[0] ? word_odd_run : word_even_run;
        lookup_check[4+r] <= r[0] ? word_odd_run[11] : word_even_run[11];
      end else if (string_data_valid && (string_returned[3:0] == r[3:0])) begin
        lookup_bucket[4+r] <= string_data;
      end
    end
  end

endmodule
