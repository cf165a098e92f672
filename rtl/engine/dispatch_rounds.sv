module dispatch_rounds #(
  parameter int PIXELS_PER_CYCLE = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  step_valid,
  input  logic                  step_start,
  input  logic                  step_end,
  input  logic                  step_tag,
  input  logic [5:0]            step_block,
  input  logic [1:0]            step_entry,
  input  logic [1:0]            step_centre,
  input  logic [1:0][9:0]       step_x,
  input  logic [1:0][8:0]       step_y,
  input  logic [1:0][9:0]       step_vector_x,
  input  logic [1:0][8:0]       step_vector_y,
  input  logic                  step_predict,
  output logic                  step_taken,
  output logic                  check_busy,
  output logic                  check_start,
  output logic                  check_predict,
  output logic                  list_closed,
  output logic                  list_tag,
  output logic signed [9:0]     centre_x,
  output logic signed [8:0]     centre_y,

  input  logic [7:0]            span_x,
  input  logic [7:0]            span_y,
  input  logic                  left_available,
  input  logic [5:0]            round_budget,
  input  logic [7:0]            lcu_lambda,
  input  logic [5:0]            lcu_column,
  input  logic [4:0]            lcu_row,

  output logic                  cand_valid,
  output logic                  cand_first,
  output logic                  cand_last,
  output logic [3:0]            cand_use,
  output logic [3:0][6:0]       cand_x,
  output logic [3:0][6:0]       cand_y,
  output logic [3:0][4:0]       cand_bits,
  output logic [7:0]            cand_lambda,
  input  logic                  lane_word_taken,

  output logic                  bcast_valid,
  output logic [5:0]            bcast_block,
  output logic [4:0]            bcast_slice,
  output logic [1:0]            release_half,

  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [5:0]            desc_block,
  output logic [5:0]            desc_lcu_column,
  output logic [4:0]            desc_lcu_row,
  output logic [7:0]            desc_lambda,
  output logic                  desc_last_of_lcu
);

  localparam int SLICES = 256 / PIXELS_PER_CYCLE;
  localparam int WORDS_PER_BLOCK = 42;

  // range check and vector bits
  logic [1:0]      in_range;
  logic [1:0][4:0] candidate_bits;

  for (genvar e = 0; e < 2; e++) begin : g_check
    range_check u_range_check (
      .candidate_x    (step_x[e]),
      .candidate_y    (step_y[e]),
      .quadrant       (step_block[5:4]),
      .left_available (left_available),
      .span_x         (span_x),
      .span_y         (span_y),
      .valid          (in_range[e])
    );

    vector_bits u_vector_bits (
      .vector_x (step_vector_x[e]),
      .vector_y (step_vector_y[e]),
      .bits     (candidate_bits[e])
    );
  end

  // check stage
  // the range check and the vector bits are registered before the round
  // slots see a step. a spare entry takes the next step while the slots hold
  // the checked one, so the step register upstream sees a ready from a flop.
  typedef struct packed {
    logic            start;
    logic            last;
    logic            tag;
    logic            predict;
    logic [5:0]      block;
    logic [1:0]      ok;
    logic [1:0]      centre;
    logic [1:0][6:0] x;
    logic [1:0][6:0] y;
    logic [1:0][3:0] bits;
    logic [1:0][9:0] vector_x;
    logic [1:0][8:0] vector_y;
  } checked_step_t;

  checked_step_t incoming;
  checked_step_t checked;
  checked_step_t spare;
  logic          checked_valid;
  logic          spare_valid;
  logic          checked_free;
  logic          checked_taken;

  always_comb begin
    incoming.start = step_start;
    incoming.last = step_end;
    incoming.tag = step_tag;
    incoming.predict = step_predict;
    incoming.block = step_block;
    incoming.ok = step_entry & in_range;
    incoming.centre = step_centre & in_range;
    for (int e = 0; e < 2; e++) begin
      incoming.x[e] = step_x[e][6:0];
      incoming.y[e] = step_y[e][6:0];
      incoming.bits[e] = candidate_bits[e][4:1];
      incoming.vector_x[e] = step_vector_x[e];
      incoming.vector_y[e] = step_vector_y[e];
    end
  end

  assign step_taken = step_valid & ~spare_valid;
  assign checked_free = ~checked_valid | checked_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (checked_free) begin
      checked_valid <= spare_valid | step_valid;
      spare_valid <= 1'b0;
    end else if (step_taken) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checked_free & spare_valid) begin
      checked <= spare;
    end else if (checked_free & step_taken) begin
      checked <= incoming;
    end
    if (~checked_free & step_taken) begin
      spare <= incoming;
    end
  end

  assign check_busy = checked_valid | spare_valid;
  assign check_start = (checked_valid & checked.start) | (spare_valid & spare.start);
  assign check_predict = (checked_valid & checked.predict) | (spare_valid & spare.predict);

  // round slots
  logic [1:0][3:0][6:0] slot_x;
  logic [1:0][3:0][6:0] slot_y;
  logic [1:0][3:0][3:0] slot_bits;
  logic [1:0][2:0]      slot_count;
  logic [1:0]           slot_first;
  logic [1:0]           slot_last;
  logic [1:0][5:0]      slot_block;
  logic [1:0][7:0]      slot_lambda;
  logic [1:0][5:0]      slot_column;
  logic [1:0][4:0]      slot_row;
  logic [1:0]           sealed;
  logic                 head;

  logic       fill;
  logic [2:0] fill_count;
  logic [5:0] rounds_done;
  logic       round_final;
  logic       budget_single;
  logic       closed;
  logic       tag;

  logic            next_fill;
  logic [2:0]      next_count;
  logic [5:0]      next_rounds;
  logic            next_closed;
  logic            next_tag;
  logic [1:0]      seal;
  logic [1:0]      seal_last;
  logic [1:0][2:0] seal_count;
  logic [1:0]      open_slot;
  logic [1:0]      open_first;
  logic [1:0][3:0] write_enable;
  logic [1:0][3:0] write_source;
  logic            closes_list;
  logic            round_filled;
  logic            blocked;
  logic            issue;

  // the round that fills next is the budget's last one. the comparison is
  // kept in a register from the step before, and a step fills at most one
  // round, so the slot logic never counts and compares in one go. the budget
  // is loaded with the LCU at least two cycles before its first step gets
  // here, so its own comparison can be registered as well.
  assign closes_list = checked.start ? budget_single : round_final;

  always_ff @(posedge clk) begin
    budget_single <= round_budget == 6'd1;
  end

  // entries are placed in list order. a full slot stays open until the next
  // valid entry or the end of the list shows whether its round is the last.
  always_comb begin
    next_fill = fill;
    next_count = fill_count;
    next_rounds = rounds_done;
    next_closed = closed;
    next_tag = tag;
    seal = '0;
    seal_last = '0;
    seal_count = '0;
    open_slot = '0;
    open_first = '0;
    write_enable = '0;
    write_source = '0;
    round_filled = 1'b0;

    if (checked.start) begin
      next_rounds = 6'd0;
      next_closed = 1'b0;
      next_tag = checked.tag;
    end

    for (int e = 0; e < 2; e++) begin
      if (checked.ok[e] & ~next_closed) begin
        if (next_count == 3'd4) begin
          seal[next_fill] = 1'b1;
          seal_count[next_fill] = 3'd4;
          next_fill = ~next_fill;
          next_count = 3'd0;
        end

        if (next_count == 3'd0) begin
          open_slot[next_fill] = 1'b1;
          open_first[next_fill] = next_rounds == 6'd0;
        end

        write_enable[next_fill][next_count[1:0]] = 1'b1;
        write_source[next_fill][next_count[1:0]] = e[0];
        next_count = next_count + 3'd1;

        if (next_count == 3'd4) begin
          next_rounds = next_rounds + 6'd1;
          round_filled = 1'b1;
          if (closes_list) begin
            seal[next_fill] = 1'b1;
            seal_last[next_fill] = 1'b1;
            seal_count[next_fill] = 3'd4;
            next_fill = ~next_fill;
            next_count = 3'd0;
            next_closed = 1'b1;
          end
        end
      end
    end

    // end of list, with one round of empty commands when nothing was valid
    if (checked.last & ~next_closed) begin
      if (next_count == 3'd0) begin
        open_slot[next_fill] = 1'b1;
        open_first[next_fill] = 1'b1;
      end
      seal[next_fill] = 1'b1;
      seal_last[next_fill] = 1'b1;
      seal_count[next_fill] = next_count;
      next_fill = ~next_fill;
      next_count = 3'd0;
      next_closed = 1'b1;
    end
  end

  // a step waits while a slot that it would open is still sealed. which
  // slot it opens follows from the count and the entry flags alone, so this
  // is worked out here in a few gates rather than at the end of the placement
  // above, and the check stage learns early whether its step is taken.
  assign blocked = ~(closed & ~checked.start)
                 & (((fill_count == 3'd0) & ((|checked.ok) | checked.last) & sealed[fill])
                  | ((fill_count == 3'd4) & (|checked.ok) & sealed[~fill])
                  | ((fill_count == 3'd3) & (&checked.ok) & ~closes_list & sealed[~fill]));

  assign checked_taken = checked_valid & ~blocked;

  // local pattern centre
  // without a legal predictor the pattern is centred on the block's own
  // position moved into its quadrant's reference area. in quadrant 1 the move
  // down stops at the last candidate row of a partial LCU row, and in quadrant
  // 2 a last column too narrow for a candidate sends it into the left LCU.
  logic              centre_found;
  logic signed [9:0] fallback_x;
  logic signed [8:0] fallback_y;
  logic [6:0]        checked_y;
  logic signed [9:0] room_y;

  assign checked_y = {checked.block[5], checked.block[3], checked.block[1], 4'd0};
  assign room_y = $signed({2'b00, span_y}) - 10'sd16 - $signed({3'b000, checked_y});

  always_comb begin
    case (checked.block[5:4])
      2'd0: begin
        fallback_x = -10'sd64;
        fallback_y = 9'sd0;
      end
      2'd1: begin
        fallback_x = -10'sd128;
        fallback_y = (room_y < 10'sd64) ? room_y[8:0] : 9'sd64;
      end
      2'd2: begin
        fallback_x = (span_x < 8'd16) ? -10'sd64 : 10'sd0;
        fallback_y = (span_x < 8'd16) ? 9'sd0 : -9'sd64;
      end
      default: begin
        fallback_x = 10'sd0;
        fallback_y = -9'sd64;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (checked_taken) begin
      if (checked.start) begin
        centre_found <= |checked.centre;
        centre_x <= checked.centre[0] ? checked.vector_x[0]
                  : (checked.centre[1] ? checked.vector_x[1] : fallback_x);
        centre_y <= checked.centre[0] ? checked.vector_y[0]
                  : (checked.centre[1] ? checked.vector_y[1] : fallback_y);
      end else if (~centre_found & |checked.centre) begin
        centre_found <= 1'b1;
        centre_x <= checked.centre[0] ? checked.vector_x[0] : checked.vector_x[1];
        centre_y <= checked.centre[0] ? checked.vector_y[0] : checked.vector_y[1];
      end
    end
  end
  assign list_closed = closed;
  assign list_tag = tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
      fill_count <= 3'd0;
      rounds_done <= 6'd0;
      round_final <= 1'b0;
      closed <= 1'b1;
      tag <= 1'b0;
    end else if (checked_taken) begin
      fill <= next_fill;
      fill_count <= next_count;
      rounds_done <= next_rounds;
      if (checked.start) begin
        round_final <= round_budget == (round_filled ? 6'd2 : 6'd1);
      end else if (round_filled) begin
        round_final <= rounds_done + 6'd2 == round_budget;
      end
      closed <= next_closed;
      tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sealed <= 2'b00;
      head <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (checked_taken & seal[s]) begin
          sealed[s] <= 1'b1;
        end else if (issue & (head == s[0])) begin
          sealed[s] <= 1'b0;
        end
      end
      if (issue) begin
        head <= ~head;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (checked_taken) begin
        if (open_slot[s]) begin
          slot_first[s] <= open_first[s];
          slot_block[s] <= checked.block;
          slot_lambda[s] <= lcu_lambda;
          slot_column[s] <= lcu_column;
          slot_row[s] <= lcu_row;
        end
        if (seal[s]) begin
          slot_last[s] <= seal_last[s];
          slot_count[s] <= seal_count[s];
        end
        for (int p = 0; p < 4; p++) begin
          if (write_enable[s][p]) begin
            slot_x[s][p] <= checked.x[write_source[s][p]];
            slot_y[s][p] <= checked.y[write_source[s][p]];
            slot_bits[s][p] <= checked.bits[write_source[s][p]];
          end
        end
      end
    end
  end

  // lane result banks
  // a block may start only while the lanes' spare banks are empty. the
  // previous block's words rise S + 9 cycles after its last command, so a
  // block that follows within S + 6 cycles still finds its bank empty.
  logic [1:0] blocks_pending;
  logic [5:0] bank_age;
  logic [5:0] words_taken;
  logic       word_taken_q;
  logic       block_retired;
  logic       bank_free;
  logic [4:0] round_timer;

  assign block_retired = word_taken_q & (words_taken == 6'(WORDS_PER_BLOCK - 1));
  assign bank_free = (blocks_pending == 2'd0) | ((blocks_pending == 2'd1) & (bank_age <= 6'(SLICES + 5)));
  assign issue = sealed[head] & (round_timer == 5'd0) & (~slot_first[head] | (bank_free & ~desc_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_taken_q <= 1'b0;
      words_taken <= 6'd0;
      blocks_pending <= 2'd0;
      bank_age <= 6'd0;
      round_timer <= 5'd0;
    end else begin
      word_taken_q <= lane_word_taken;
      if (block_retired) begin
        words_taken <= 6'd0;
      end else if (word_taken_q) begin
        words_taken <= words_taken + 6'd1;
      end
      blocks_pending <= blocks_pending + 2'(issue & slot_last[head]) - 2'(block_retired);
      if (issue & slot_last[head]) begin
        bank_age <= 6'd0;
      end else if (bank_age != 6'd63) begin
        bank_age <= bank_age + 6'd1;
      end
      if (issue) begin
        round_timer <= 5'(SLICES - 1);
      end else if (round_timer != 5'd0) begin
        round_timer <= round_timer - 5'd1;
      end
    end
  end

  // lane commands
  // vbits is the sum of two odd code lengths, so its low bit is always zero
  // and is not stored.
  logic [3:0][3:0] command_bits;

  for (genvar i = 0; i < 4; i++) begin : g_bits
    assign cand_bits[i] = {command_bits[i], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cand_first <= slot_first[head];
      cand_last <= slot_last[head];
      cand_lambda <= slot_lambda[head];
      for (int i = 0; i < 4; i++) begin
        cand_use[i] <= slot_count[head] > 3'(i);
        cand_x[i] <= slot_x[head][i];
        cand_y[i] <= slot_y[head][i];
        command_bits[i] <= slot_bits[head][i];
      end
    end
  end

  // block descriptors
  // taken from the round registers one cycle after the first round issues,
  // so the descriptor registers, which sit toward the merge, load from flops.
  // the next first round comes at least S cycles later.
  logic [5:0] round_block;
  logic [5:0] round_column;
  logic [4:0] round_row;
  logic       round_last;

  always_ff @(posedge clk) begin
    if (issue) begin
      round_block <= slot_block[head];
      round_column <= slot_column[head];
      round_row <= slot_row[head];
      round_last <= slot_last[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (cand_valid & cand_first) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid & cand_first) begin
      desc_block <= round_block;
      desc_lcu_column <= round_column;
      desc_lcu_row <= round_row;
      desc_lambda <= cand_lambda;
      desc_last_of_lcu <= &round_block;
    end
  end

  // current block broadcast
  // slice k is requested in cycle n + 2 + k for a command at the lane pins
  // in cycle n. the buffer adds two cycles and the lane pipeline register one.
  // commands reach the lane pins through a channel register, one cycle after
  // the command registers here.
  logic [2:0] bcast_delay;
  logic       bcast_release;
  logic       bcast_final;

  assign bcast_final = bcast_valid & (bcast_slice == 5'(SLICES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_delay <= 3'b000;
      bcast_valid <= 1'b0;
      release_half <= 2'b00;
    end else begin
      bcast_delay <= {bcast_delay[1:0], issue};
      if (bcast_delay[2]) begin
        bcast_valid <= 1'b1;
      end else if (bcast_final) begin
        bcast_valid <= 1'b0;
      end
      release_half[0] <= bcast_final & bcast_release & ~bcast_block[5];
      release_half[1] <= bcast_final & bcast_release & bcast_block[5];
    end
  end

  always_ff @(posedge clk) begin
    if (bcast_delay[2]) begin
      bcast_block <= round_block;
      bcast_release <= round_last & (&round_block[4:0]);
      bcast_slice <= 5'd0;
    end else if (bcast_valid) begin
      bcast_slice <= bcast_slice + 5'd1;
    end
  end

endmodule
