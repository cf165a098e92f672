module merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,

  input  logic [3:0]      lane_res_valid,
  output logic [3:0]      lane_res_ready,
  input  logic [3:0][31:0] lane_res_data,

  input  logic            desc_valid,
  output logic            desc_ready,
  input  logic [5:0]      desc_block,
  input  logic [5:0]      desc_lcu_column,
  input  logic [4:0]      desc_lcu_row,
  input  logic [7:0]      desc_lambda,
  input  logic            desc_last_of_lcu,

  output logic            res_valid,
  input  logic            res_ready,
  output logic [95:0]     res_data,

  output logic            lcu_done,
  output logic            fifo_empty
);

  localparam int WORDS_PER_BLOCK = 42;
  localparam int FIFO_DEPTH = 8;

  typedef struct packed {
    logic       last_of_lcu;
    logic [7:0] lambda;
    logic [4:0] row;
    logic [5:0] column;
    logic [5:0] block;
  } descriptor_t;

  // block descriptors
  // two entries cover the block being merged and the block being searched
  descriptor_t desc_entries [2];
  descriptor_t desc_incoming;
  descriptor_t desc_head;
  logic [1:0]  desc_count;
  logic [1:0]  desc_count_next;
  logic        desc_push;
  logic        desc_pop;

  assign desc_incoming = '{
    last_of_lcu: desc_last_of_lcu,
    lambda: desc_lambda,
    row: desc_lcu_row,
    column: desc_lcu_column,
    block: desc_block
  };
  assign desc_ready = ~desc_count[1];
  assign desc_push = desc_valid & desc_ready;
  assign desc_head = desc_entries[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= 2'd0;
    end else begin
      desc_count <= desc_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      desc_entries[0] <= desc_entries[1];
    end
    if (desc_push & (desc_count == {1'b0, desc_pop})) begin
      desc_entries[0] <= desc_incoming;
    end
    if (desc_push & (desc_count == 2'd1) & ~desc_pop) begin
      desc_entries[1] <= desc_incoming;
    end
  end

  // pull from the lanes
  // lane_res_ready leaves a register that holds the pull condition of the
  // cycle, worked out a cycle ahead from the next counts. a word that leaves
  // the FIFO in this cycle is not counted, because res_ready comes from the
  // far port, so the room is underestimated by at most one word. the lanes
  // run in step, so a ready that does not wait for res_valid takes the same
  // words.
  logic       pull_ready;
  logic       pull;
  logic [5:0] word_index;
  logic       last_word;
  logic       a_valid;
  logic       b_valid;
  logic       pop;
  logic [$clog2(FIFO_DEPTH):0] fifo_count;
  logic [$clog2(FIFO_DEPTH):0] fifo_used_next;

  assign pull = (&lane_res_valid) & pull_ready;
  assign lane_res_ready = {4{pull_ready}};
  assign last_word = word_index == 6'(WORDS_PER_BLOCK - 1);
  assign desc_pop = pull & last_word;

  assign desc_count_next = desc_count + {1'b0, desc_push} - {1'b0, desc_pop};
  assign fifo_used_next = fifo_count + {3'd0, b_valid} + {3'd0, pull} + {3'd0, a_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_ready <= 1'b0;
    end else begin
      pull_ready <= (desc_count_next != 2'd0) & (fifo_used_next < 4'(FIFO_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 6'd0;
    end else if (pull) begin
      word_index <= last_word ? 6'd0 : word_index + 6'd1;
    end
  end

  // stage a, lane words
  // loaded every cycle and used only under a_valid, so the lane words need
  // no enable from the pull
  logic [3:0][31:0] a_words;
  logic [5:0]       a_index;
  descriptor_t      a_desc;
  logic             a_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= pull;
    end
  end

  always_ff @(posedge clk) begin
    a_words <= lane_res_data;
    a_index <= word_index;
    a_desc <= desc_head;
    a_last <= desc_head.last_of_lcu & last_word;
  end

  // best of four, the lower lane on a tie
  function automatic logic better(input logic [31:0] challenger, input logic [31:0] holder, input logic is_string);
    logic [16:0] challenger_cost;
    logic [16:0] holder_cost;
    logic [8:0]  challenger_length;
    logic [8:0]  holder_length;
    logic [7:0]  challenger_bits;
    logic [7:0]  holder_bits;
    logic        wins;
    challenger_cost = challenger[30:14];
    holder_cost = holder[30:14];
    challenger_length = challenger[30:22];
    holder_length = holder[30:22];
    challenger_bits = challenger[21:14];
    holder_bits = holder[21:14];
    if (is_string) begin
      wins = (challenger_length > holder_length) | ((challenger_length == holder_length) & (challenger_bits < holder_bits));
    end else begin
      wins = challenger_cost < holder_cost;
    end
    return challenger[31] & (~holder[31] | wins);
  endfunction

  logic        is_string;
  logic [31:0] low_pair;
  logic [31:0] high_pair;
  logic [31:0] a_best;

  assign is_string = a_index[0];
  assign low_pair = better(a_words[1], a_words[0], is_string) ? a_words[1] : a_words[0];
  assign high_pair = better(a_words[3], a_words[2], is_string) ? a_words[3] : a_words[2];
  assign a_best = better(high_pair, low_pair, is_string) ? high_pair : low_pair;

  // stage b, best word
  logic [31:0] b_word;
  logic [5:0]  b_index;
  descriptor_t b_desc;
  logic        b_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_word <= a_best;
      b_index <= a_index;
      b_desc <= a_desc;
      b_last <= a_last;
    end
  end

  // result word
  logic        found;
  logic        kind;
  logic [4:0]  sub_block;
  logic [1:0]  size;
  logic [3:0]  position;
  logic [6:0]  ring_x;
  logic [6:0]  ring_y;
  logic [1:0]  quadrant;
  logic        in_current;
  logic [6:0]  block_x;
  logic [6:0]  block_y;
  logic [8:0]  dx;
  logic [7:0]  dy;
  logic [17:0] cost;
  logic [8:0]  length;
  logic [43:0] found_fields;
  logic [68:0] result;

  assign found = b_word[31];
  assign kind = b_index[0];
  assign sub_block = b_index[5:1];

  always_comb begin
    if (sub_block[4] & sub_block[2]) begin
      size = 2'd2;
      position = 4'd0;
    end else if (sub_block[4]) begin
      size = 2'd1;
      position = {2'd0, sub_block[1:0]};
    end else begin
      size = 2'd0;
      position = sub_block[3:0];
    end
  end

  // ring position back to the picture, relative to the block
  assign ring_x = b_word[6:0];
  assign ring_y = b_word[13:7];
  assign quadrant = b_desc.block[5:4];
  assign in_current = (quadrant == 2'd3) | ((quadrant == 2'd2) & ~ring_y[6]);
  assign block_x = {b_desc.block[4], b_desc.block[2], b_desc.block[0], 4'd0};
  assign block_y = {b_desc.block[5], b_desc.block[3], b_desc.block[1], 4'd0};
  assign dx = {2'd0, ring_x} - {2'd0, block_x} - {~in_current, 7'd0};
  assign dy = {1'b0, ring_y} - {1'b0, block_y};

  always_comb begin
    if (kind) begin
      cost = 18'(b_desc.lambda * b_word[21:14]);
      length = b_word[30:22];
    end else begin
      cost = {1'b0, b_word[30:14]};
      length = 9'd0;
    end
  end

  assign found_fields = found ? {dx, dy, cost, length} : 44'd0;
  assign result = {found, kind, size, position, b_desc.block, b_desc.column, b_desc.row, found_fields};

  // output fifo
  logic [69:0] head;
  logic        fifo_filled;

  assign pop = res_valid & res_ready;

  output_fifo #(
    .WIDTH (70),
    .DEPTH (FIFO_DEPTH)
  ) u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (b_valid),
    .push_data ({b_last, result}),
    .pop       (pop),
    .head_data (head),
    .count     (fifo_count),
    .filled    (fifo_filled)
  );

  // gated with a synchronizer output, which falls without a clock
  assign res_valid = fifo_filled & port_rst_n;
  assign res_data = {head[68:0], 27'd0};
  assign fifo_empty = (fifo_count == '0) & ~a_valid & ~b_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcu_done <= 1'b0;
    end else begin
      lcu_done <= pop & head[69];
    end
  end

endmodule
