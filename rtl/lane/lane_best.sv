module lane_best (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              compare,
  input  logic              use_candidate,
  input  logic              first,
  input  logic              last,
  input  logic              bank,
  input  logic [6:0]        x,
  input  logic [6:0]        y,
  input  logic [20:0][16:0] cost,
  input  logic [20:0][8:0]  length,
  input  logic [20:0][5:0]  string_bits,
  output logic              res_valid,
  input  logic              res_ready,
  output logic [31:0]       res_data
);

  logic [1:0]  found;
  logic [1:0]  found_next;
  logic [1:0]  full;
  logic        read_bank;
  logic [5:0]  word;
  logic [5:0]  following;
  logic        take;
  logic        last_word;
  logic [1:0][31:0] first_word_next;

  // the word counter never passes 41, so entries 21 to 31 only fill the index range
  logic [1:0][31:0][31:0] block_word;
  logic [1:0][31:0][31:0] string_word;

  // bank state
  assign res_valid = full[read_bank];
  assign take = res_valid && res_ready;
  assign last_word = (word == 6'd41);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      read_bank <= 1'b0;
      word <= 6'd0;
    end else begin
      if (compare && last) begin
        full[bank] <= 1'b1;
      end
      if (take) begin
        word <= last_word ? 6'd0 : word + 6'd1;
      end
      if (take && last_word) begin
        full[read_bank] <= 1'b0;
        read_bank <= !read_bank;
      end
    end
  end

  // a block vector is found for every sub-block once any candidate is used,
  // so one flag a bank serves all 21 words
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      found_next[index] = (compare && (bank == 1'(index)) && (use_candidate || first)) ? use_candidate : found[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 2'b00;
    end else begin
      found <= found_next;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic selected;

    assign selected = compare && (bank == 1'(index));

    for (genvar sub_block = 0; sub_block < 21; sub_block++) begin : g_sub_block
      localparam int COST_WIDTH = (sub_block < 16) ? 14 : (sub_block < 20) ? 15 : 17;
      localparam int LENGTH_WIDTH = (sub_block < 16) ? 5 : (sub_block < 20) ? 7 : 9;

      logic [COST_WIDTH-1:0]   best_cost;
      logic [6:0]              block_x;
      logic [6:0]              block_y;
      logic [LENGTH_WIDTH-1:0] best_length;
      logic [5:0]              best_bits;
      logic [6:0]              string_x;
      logic [6:0]              string_y;

      logic [COST_WIDTH-1:0]   new_cost;
      logic [LENGTH_WIDTH-1:0] new_length;
      logic                    block_better;
      logic                    string_better;
      logic                    block_enable;
      logic                    string_enable;
      logic                    block_clk;
      logic                    string_clk;

      // compare
      assign new_cost = cost[sub_block][COST_WIDTH-1:0];
      assign new_length = length[sub_block][LENGTH_WIDTH-1:0];
      assign block_better = first || !found[index] || (new_cost < best_cost);
      assign string_better = (new_length > best_length)
                          || ((new_length == best_length) && (string_bits[sub_block] < best_bits));
      assign block_enable = selected && use_candidate && block_better;
      assign string_enable = selected && (first || (use_candidate && string_better));

      clock_gate u_block_gate (
        .clk       (clk),
        .enable    (block_enable),
        .scan_en   (scan_en),
        .gated_clk (block_clk)
      );

      clock_gate u_string_gate (
        .clk       (clk),
        .enable    (string_enable),
        .scan_en   (scan_en),
        .gated_clk (string_clk)
      );

      always_ff @(posedge block_clk) begin
        best_cost <= new_cost;
        block_x <= x;
        block_y <= y;
      end

      // an empty command that opens a block clears the string to length 0
      always_ff @(posedge string_clk) begin
        best_length <= use_candidate ? new_length : '0;
        best_bits <= string_bits[sub_block];
        string_x <= x;
        string_y <= y;
      end

      // words
      logic string_found;

      assign string_found = (best_length != '0);
      assign block_word[index][sub_block] = found[index] ? {1'b1, 17'(best_cost), block_y, block_x} : 32'd0;
      assign string_word[index][sub_block] = string_found ? {1'b1, 9'(best_length), 8'(best_bits), string_y, string_x} : 32'd0;
    end

    // word 0 of a bank is offered on the edge that writes its last compare,
    // so the output register takes it from the next state of that bank
    logic [13:0]            first_cost;
    logic [6:0]             first_x;
    logic [6:0]             first_y;

    assign first_cost = g_sub_block[0].block_enable ? g_sub_block[0].new_cost : g_sub_block[0].best_cost;
    assign first_x = g_sub_block[0].block_enable ? x : g_sub_block[0].block_x;
    assign first_y = g_sub_block[0].block_enable ? y : g_sub_block[0].block_y;
    assign first_word_next[index] = found_next[index] ? {1'b1, 17'(first_cost), first_y, first_x} : 32'd0;

    for (genvar unused = 21; unused < 32; unused++) begin : g_unused
      assign block_word[index][unused] = 32'd0;
      assign string_word[index][unused] = 32'd0;
    end
  end

  // output register
  logic [31:0] following_word;

  assign following = word + 6'd1;
  assign following_word = following[0] ? string_word[read_bank][following[5:1]] : block_word[read_bank][following[5:1]];

  // no reset: it reloads while res_valid is low, so it is zero two cycles into reset
  always_ff @(posedge clk) begin
    if (take) begin
      res_data <= last_word ? first_word_next[!read_bank] : following_word;
    end else if (!res_valid) begin
      res_data <= first_word_next[read_bank];
    end
  end

endmodule
