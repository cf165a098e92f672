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

  logic [3:0]   words_requested;
  logic [3:0]   words_received;
  logic [2:0]   block_issued;
  logic [4:0]   string_issued;
  logic [2:0]   block_returned;
  logic [4:0]   string_returned;

  logic [2:0]   word;
  logic [127:0] even_row;
  logic [127:0] odd_row;
  logic [11:0]  even_run;
  logic [11:0]  odd_run;
  logic         restart;
  logic [11:0]  previous_left;
  logic [11:0]  previous_right;
  logic [11:0]  next_left;
  logic [11:0]  next_right;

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
      words_received <= words_received + 4'(ahead_data_valid);
      block_issued <= block_issued + 3'(block_lookup_valid && block_lookup_ready);
      string_issued <= string_issued + 5'(string_lookup_valid && string_lookup_ready);
      block_returned <= block_returned + 3'(block_data_valid);
      string_returned <= string_returned + 5'(string_data_valid);
    end
  end

  assign lookup_done = block_returned[2] && string_returned[4];

  // keys of one word, rows 2w and 2w + 1
  assign word = words_received[2:0];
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

  // words 0 to 3 build sub-blocks 0 and 1, words 4 to 7 sub-blocks 2 and 3
  assign restart = (word[1:0] == 2'd0);
  assign previous_left = restart ? 12'h000 : lookup_bucket[{word[2], 1'b0}][11:0];
  assign previous_right = restart ? 12'h000 : lookup_bucket[{word[2], 1'b1}][11:0];

  crc12 #(.BYTES(16)) u_left (
    .state (previous_left),
    .data  ({odd_row[63:0], even_row[63:0]}),
    .crc   (next_left)
  );

  crc12 #(.BYTES(16)) u_right (
    .state (previous_right),
    .data  ({odd_row[127:64], even_row[127:64]}),
    .crc   (next_right)
  );

  // each key waits in its own result register until its bucket is read, and
  // the bucket then replaces it
  assign block_lookup_valid = !block_issued[2] && (block_issued[1] ? words_received[3] : (words_received[3] || words_received[2]));
  assign block_lookup_index = lookup_bucket[block_issued[1:0]][10:0];
  assign string_lookup_valid = !string_issued[4] && ({1'b0, string_issued[3:1]} < words_received);
  assign string_lookup_index = lookup_bucket[5'd4 + {1'b0, string_issued[3:0]}][10:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (ahead_data_valid && (word[2] == i[1])) begin
        lookup_bucket[i][11:0] <= i[0] ? next_right : next_left;
        lookup_check[i] <= i[0] ? next_right[11] : next_left[11];
      end else if (block_data_valid && (block_returned[1:0] == i[1:0])) begin
        lookup_bucket[i] <= block_data;
      end
    end
    for (int r = 0; r < 16; r++) begin
      if (ahead_data_valid && (word == r[3:1])) begin
        lookup_bucket[4+r][11:0] <= r[0] ? odd_run : even_run;
        lookup_check[4+r] <= r[0] ? odd_run[11] : even_run[11];
      end else if (string_data_valid && (string_returned[3:0] == r[3:0])) begin
        lookup_bucket[4+r] <= string_data;
      end
    end
  end

endmodule
