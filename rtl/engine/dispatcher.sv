module dispatcher #(
  parameter int PIXELS_PER_CYCLE = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              next_lcu_valid,
  input  logic              next_half1_full,
  input  logic [125:0]      current_predictors,
  input  logic [7:0]        current_lambda,
  input  logic [5:0]        current_rounds,
  input  logic [3:0]        current_control,
  input  logic [13:0]       current_width,
  input  logic [13:0]       current_height,
  input  logic [6:0]        current_column,
  input  logic [7:0]        current_row,
  output logic              lcu_advance,
  output logic              half1_take,
  output logic [1:0]        release_half,

  output logic              bcast_valid,
  output logic [5:0]        bcast_block,
  output logic [4:0]        bcast_slice,

  output logic              lookup_start,
  output logic [5:0]        lookup_block,
  input  logic              lookup_done,
  input  logic [19:0][38:0] lookup_bucket,
  input  logic [19:0]       lookup_check,

  output logic              recon_allowed,
  output logic              recon_parity,
  input  logic              recon_complete,

  output logic              cand_valid,
  output logic              cand_first,
  output logic              cand_last,
  output logic [3:0]        cand_use,
  output logic [3:0][6:0]   cand_x,
  output logic [3:0][6:0]   cand_y,
  output logic [3:0][4:0]   cand_bits,
  output logic [7:0]        cand_lambda,
  input  logic              lane_word_taken,

  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [5:0]        desc_block,
  output logic [5:0]        desc_lcu_column,
  output logic [4:0]        desc_lcu_row,
  output logic [7:0]        desc_lambda,
  output logic              desc_last_of_lcu
);

  typedef enum logic [2:0] {
    ADVANCE = 3'd0,
    LOAD    = 3'd1,
    START   = 3'd2,
    PREDICT = 3'd3,
    HITS    = 3'd4,
    PATTERN = 3'd5,
    FINISH  = 3'd6
  } walk_state_t;

  walk_state_t state;
  logic [5:0] block;
  logic       tag;

  // step register
  logic            held_valid;
  logic            held_start;
  logic            held_end;
  logic            held_tag;
  logic [5:0]      held_block;
  logic [1:0]      held_entry;
  logic [1:0]      held_centre;
  logic            held_predict;
  logic [1:0][9:0] held_x;
  logic [1:0][8:0] held_y;
  logic [1:0][9:0] held_vector_x;
  logic [1:0][8:0] held_vector_y;
  logic            list_closed;
  logic            list_tag;
  logic            check_busy;
  logic            check_start;
  logic            check_predict;

  // LCU settings, taken once the LCU becomes current
  logic [7:0]        span_x;
  logic [7:0]        span_y;
  logic              left_available;
  logic              lcu_parity;
  logic [3:0]        enable;
  logic [5:0]        round_budget;
  logic [7:0]        lcu_lambda;
  logic [5:0]        lcu_column;
  logic [4:0]        lcu_row;

  logic              predictor_valid [8];
  logic signed [8:0] predictor_x [8];
  logic signed [7:0] predictor_y [8];

  for (genvar i = 0; i < 7; i++) begin : g_predictor
    assign predictor_valid[i] = current_predictors[18*i+17];
    assign predictor_x[i] = current_predictors[18*i+16:18*i+8];
    assign predictor_y[i] = current_predictors[18*i+7:18*i];
  end

  // the second entry of the last predictor step
  assign predictor_valid[7] = 1'b0;
  assign predictor_x[7] = 9'sd0;
  assign predictor_y[7] = 8'sd0;

  logic signed [14:0] remaining_x;
  logic signed [15:0] remaining_y;

  assign remaining_x = $signed({1'b0, current_width}) - $signed({1'b0, current_column, 7'd0});
  assign remaining_y = $signed({2'b00, current_height}) - $signed({1'b0, current_row, 7'd0});

  logic advance;
  logic step_taken;

  always_ff @(posedge clk) begin
    if ((state == LOAD) & ~held_valid & ~check_busy) begin
      if (remaining_x > 15'sd128) begin
        span_x <= 8'd128;
      end else begin
        span_x <= remaining_x[7:0];
      end
      if (remaining_y > 16'sd128) begin
        span_y <= 8'd128;
      end else begin
        span_y <= remaining_y[15] ? 8'd0 : remaining_y[7:0];
      end
      left_available <= current_column != 7'd0;
      lcu_parity <= current_column[0];
      enable <= current_control;
      round_budget <= (current_rounds == 6'd0) ? 6'd1 : current_rounds;
      lcu_lambda <= current_lambda;
      lcu_column <= current_column[5:0];
      lcu_row <= current_row[4:0];
    end
  end

  // block position within the LCU
  logic [6:0] block_x;
  logic [6:0] block_y;
  logic       outside;
  logic       first_of_quadrant;
  logic       last_of_quadrant;

  assign block_x = {block[4], block[2], block[0], 4'd0};
  assign block_y = {block[5], block[3], block[1], 4'd0};
  assign outside = ({1'b0, block_x} >= span_x) | ({1'b0, block_y} >= span_y);
  assign first_of_quadrant = block[3:0] == 4'd0;
  assign last_of_quadrant = &block[3:0];

  // quadrant schedule
  // the lead of the search over the reconstruction is 0, 1 or 2 quadrants.
  // rule 1 lets a search start at a lead of 0 or 1, and a reconstruction
  // quadrant is taken only at a lead of 2.
  logic [1:0] quadrant_lead;
  logic [1:0] started_quadrant;
  logic       search_parity;
  logic       previous_parity;
  logic       quadrant_start;

  assign recon_allowed = quadrant_lead == 2'd2;
  assign recon_parity = (started_quadrant == 2'd0) ? previous_parity : search_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant_lead <= 2'd0;
    end else begin
      quadrant_lead <= quadrant_lead + 2'(quadrant_start) - 2'(recon_complete);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_quadrant <= 2'd0;
      search_parity <= 1'b0;
      previous_parity <= 1'b0;
    end else if (quadrant_start) begin
      started_quadrant <= block[5:4];
      if (block[5:4] == 2'd0) begin
        search_parity <= lcu_parity;
        previous_parity <= search_parity;
      end
    end
  end

  // hash lookups
  // a block is looked up once the block before it in its quadrant has used
  // its hits. the first block of a quadrant waits for the quadrant start.
  logic lookup_any;
  logic lookup_idle;
  logic own_issued;
  logic next_issued;
  logic hits_consumed;
  logic hits_ready;
  logic start_ok;
  logic start_lookup;
  logic early_lookup;
  logic in_block;
  logic abandon;
  logic block_done;

  assign lookup_idle = ~lookup_any | (lookup_done & ~lookup_start);
  assign hits_ready = lookup_done & ~lookup_start;
  assign in_block = (state == PREDICT) | (state == HITS) | (state == PATTERN) | (state == FINISH);
  assign start_ok = (~first_of_quadrant | ((quadrant_lead != 2'd2) & (~block[5] | block[4] | next_half1_full)))
                  & (outside | own_issued | lookup_idle);
  assign start_lookup = (state == START) & start_ok & ~outside & ~own_issued;
  assign early_lookup = in_block & hits_consumed & ~next_issued & ~last_of_quadrant & lookup_idle;
  assign quadrant_start = (state == START) & start_ok & first_of_quadrant;
  assign half1_take = quadrant_start & (block[5:4] == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_start <= 1'b0;
      lookup_any <= 1'b0;
    end else begin
      lookup_start <= start_lookup | early_lookup;
      lookup_any <= lookup_any | start_lookup | early_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (start_lookup) begin
      lookup_block <= block;
    end else if (early_lookup) begin
      lookup_block <= block + 6'd1;
    end
  end

  // list walk
  logic [1:0]        predictor_step;
  logic [29:0]       hit_pairs;
  logic [29:0]       hit_pick;
  logic [29:0]       hit_pairs_found;
  logic              hits_loaded;
  logic [8:0]        pattern_step;
  logic signed [4:0] ring_x;
  logic signed [4:0] ring_y;
  logic [4:0]        ring;
  logic signed [4:0] ring_x_second;
  logic signed [4:0] ring_y_second;
  logic signed [4:0] ring_x_next;
  logic signed [4:0] ring_y_next;
  logic [4:0]        ring_next;
  logic signed [9:0] centre_x;
  logic signed [8:0] centre_y;
  logic              centre_pending;
  logic              first_step;
  logic              emit;
  logic              last_step;
  logic              hit_phase;
  walk_state_t        phase_after_predict;
  walk_state_t        phase_after_hits;
  walk_state_t        first_phase;

  assign hit_phase = enable[1] | enable[2];

  // hit pairs without a hit take no step
  // the lowest pair left is kept in a register beside the pairs, so a step
  // starts from a one-hot pick rather than from a priority search.
  function automatic logic [29:0] lowest_pair(input logic [29:0] pairs);
    lowest_pair = 30'd0;
    for (int j = 29; j >= 0; j--) begin
      if (pairs[j]) begin
        lowest_pair = 30'd1 << j;
      end
    end
  endfunction

  assign phase_after_hits = enable[3] ? PATTERN : FINISH;
  assign phase_after_predict = hit_phase ? HITS : phase_after_hits;
  assign first_phase = outside ? FINISH : PREDICT;

  // local pattern walk
  function automatic logic [9:0] ring_step(input logic signed [4:0] x, input logic signed [4:0] y,
                                           input logic [4:0] k);
    logic signed [5:0] size;
    logic signed [5:0] wide_x;
    logic signed [5:0] wide_y;
    size = $signed({1'b0, k});
    wide_x = 6'(x);
    wide_y = 6'(y);
    if ((wide_y == -size) & (wide_x < size)) begin
      ring_step = {x + 5'sd1, y};
    end else if ((wide_x == size) & (wide_y < size)) begin
      ring_step = {x, y + 5'sd1};
    end else if ((wide_y == size) & (wide_x > -size)) begin
      ring_step = {x - 5'sd1, y};
    end else if ((wide_x == -size) & (wide_y > 6'sd1 - size)) begin
      ring_step = {x, y - 5'sd1};
    end else begin
      ring_step = {5'(-size - 6'sd1), 5'(-size - 6'sd1)};
    end
  endfunction

  // two places along the walk in one go, so the walk register does not loop
  // through two single steps. the walk register holds only even places, so on
  // a left edge it never stands one place short of the ring's end.
  function automatic logic [14:0] ring_double_step(input logic signed [4:0] x, input logic signed [4:0] y,
                                                   input logic [4:0] k);
    logic signed [5:0] size;
    logic signed [5:0] wide_x;
    logic signed [5:0] wide_y;
    size = $signed({1'b0, k});
    wide_x = 6'(x);
    wide_y = 6'(y);
    if ((wide_y == -size) & (wide_x < size)) begin
      ring_double_step = (wide_x + 6'sd2 <= size) ? {x + 5'sd2, y, k} : {5'(size), 5'(6'sd1 - size), k};
    end else if ((wide_x == size) & (wide_y < size)) begin
      ring_double_step = (wide_y + 6'sd2 <= size) ? {x, y + 5'sd2, k} : {5'(size - 6'sd1), 5'(size), k};
    end else if ((wide_y == size) & (wide_x > -size)) begin
      ring_double_step = (wide_x - 6'sd2 >= -size) ? {x - 5'sd2, y, k} : {5'(-size), 5'(size - 6'sd1), k};
    end else if ((wide_x == -size) & (wide_y > 6'sd1 - size)) begin
      ring_double_step = {x, y - 5'sd2, k};
    end else begin
      ring_double_step = {5'(-size), 5'(-size - 6'sd1), k + 5'd1};
    end
  endfunction

  assign {ring_x_second, ring_y_second} = ring_step(ring_x, ring_y, ring);
  assign {ring_x_next, ring_y_next, ring_next} = ring_double_step(ring_x, ring_y, ring);

  // a start step still in the step register or the check stage means the
  // rounds logic has not seen this block yet, and its tag may then belong to
  // the block before.
  assign abandon = in_block & list_closed & (list_tag == tag) & ~(held_valid & held_start)
                 & ~check_start;

  always_comb begin
    case (state)
      PREDICT: begin
        emit = ~abandon;
        last_step = predictor_step == 2'd3;
      end
      HITS: begin
        emit = ~abandon & hits_loaded & (hit_pairs != 30'd0);
        last_step = (hit_pairs & ~hit_pick) == 30'd0;
      end
      PATTERN: begin
        emit = ~abandon & ~centre_pending;
        last_step = pattern_step == 9'd480;
      end
      FINISH: begin
        emit = ~abandon;
        last_step = 1'b1;
      end
      default: begin
        emit = 1'b0;
        last_step = 1'b0;
      end
    endcase
  end

  assign block_done = advance & (abandon | ((state == FINISH) & emit));
  assign lcu_advance = (state == ADVANCE) & next_lcu_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ADVANCE;
      block <= 6'd0;
      tag <= 1'b0;
      own_issued <= 1'b0;
      next_issued <= 1'b0;
      hits_consumed <= 1'b0;
      first_step <= 1'b0;
      hits_loaded <= 1'b0;
    end else begin
      if (early_lookup) begin
        next_issued <= 1'b1;
      end

      case (state)
        ADVANCE: begin
          if (next_lcu_valid) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (~held_valid & ~check_busy) begin
            state <= START;
          end
        end
        START: begin
          if (start_ok) begin
            state <= first_phase;
            tag <= ~tag;
            first_step <= 1'b1;
            hits_loaded <= 1'b0;
            own_issued <= 1'b1;
            hits_consumed <= outside | ~hit_phase;
          end
        end
        HITS: begin
          if (~hits_loaded) begin
            hits_loaded <= hits_ready;
          end else if (hit_pairs == 30'd0) begin
            state <= phase_after_hits;
            hits_consumed <= 1'b1;
          end else if (advance & emit) begin
            first_step <= 1'b0;
            if (last_step) begin
              state <= phase_after_hits;
              hits_consumed <= 1'b1;
            end
          end
        end
        default: begin
          if (advance & emit) begin
            first_step <= 1'b0;
            if (last_step) begin
              state <= (state == PREDICT) ? phase_after_predict : FINISH;
            end
          end
        end
      endcase

      if (block_done) begin
        block <= block + 6'd1;
        state <= last_of_quadrant & (&block[5:4]) ? ADVANCE : START;
        own_issued <= next_issued | early_lookup;
        next_issued <= 1'b0;
        hits_consumed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == START) & start_ok) begin
      predictor_step <= 2'd0;
      pattern_step <= 9'd0;
      ring_x <= 5'sd0;
      ring_y <= 5'sd0;
      ring <= 5'd0;
    end else if ((state == HITS) & ~hits_loaded) begin
      hit_pairs <= hit_pairs_found;
      hit_pick <= lowest_pair(hit_pairs_found);
    end else if (advance & emit & (state == PREDICT)) begin
      predictor_step <= predictor_step + 2'd1;
    end else if (advance & emit & (state == HITS)) begin
      hit_pairs <= hit_pairs & ~hit_pick;
      hit_pick <= lowest_pair(hit_pairs & ~hit_pick);
    end else if (advance & emit & (state == PATTERN)) begin
      pattern_step <= pattern_step + 9'd1;
      ring_x <= ring_x_next;
      ring_y <= ring_y_next;
      ring <= ring_next;
    end
  end

  // list entries of the step
  logic [10:0] hit_field [60];
  logic        hit_flag [60];
  logic [3:0]  hit_offset_x [60];
  logic [3:0]  hit_offset_y [60];

  for (genvar k = 0; k < 60; k++) begin : g_hit
    localparam int LOOKUP = k / 3;
    localparam int ENTRY = k % 3;
    logic [12:0] entry;
    assign entry = lookup_bucket[LOOKUP][13*ENTRY+12:13*ENTRY];
    assign hit_flag[k] = entry[12] & (entry[10] == lookup_check[LOOKUP]);
    assign hit_field[k] = {entry[11], entry[9:0]};
    assign hit_offset_x[k] = (LOOKUP < 4) ? 4'(8 * (LOOKUP % 2)) : 4'd0;
    assign hit_offset_y[k] = (LOOKUP < 4) ? 4'(8 * (LOOKUP / 2)) : 4'(LOOKUP - 4);
  end

  logic [1:0][10:0]  pair_field;
  logic [1:0][3:0]   pair_offset_x;
  logic [1:0][3:0]   pair_offset_y;
  logic [1:0]        pair_flag;

  for (genvar j = 0; j < 30; j++) begin : g_pair
    assign hit_pairs_found[j] = (hit_flag[2*j] | hit_flag[2*j+1]) & ((j < 6) ? enable[1] : enable[2]);
  end

  always_comb begin
    pair_field = '0;
    pair_offset_x = '0;
    pair_offset_y = '0;
    pair_flag = '0;
    for (int j = 0; j < 30; j++) begin
      for (int e = 0; e < 2; e++) begin
        pair_field[e] = pair_field[e] | ({11{hit_pick[j]}} & hit_field[2*j+e]);
        pair_offset_x[e] = pair_offset_x[e] | ({4{hit_pick[j]}} & hit_offset_x[2*j+e]);
        pair_offset_y[e] = pair_offset_y[e] | ({4{hit_pick[j]}} & hit_offset_y[2*j+e]);
        pair_flag[e] = pair_flag[e] | (hit_pick[j] & hit_flag[2*j+e]);
      end
    end
  end

  logic [1:0]        step_entry;
  logic [1:0]        step_centre;
  logic [1:0][9:0]   step_x;
  logic [1:0][8:0]   step_y;
  logic [1:0][9:0]   step_vector_x;
  logic [1:0][8:0]   step_vector_y;

  always_comb begin
    logic [2:0]        index;
    logic signed [4:0] offset_x;
    logic signed [4:0] offset_y;
    logic signed [9:0] position_x;
    logic signed [8:0] position_y;
    logic signed [9:0] vector_x;
    logic signed [8:0] vector_y;
    logic signed [9:0] ring_base;
    logic signed [9:0] entry_x;
    logic signed [8:0] entry_y;
    logic              flag;

    for (int e = 0; e < 2; e++) begin
      index = {predictor_step, e[0]};
      offset_x = (e == 0) ? ring_x : ring_x_second;
      offset_y = (e == 0) ? ring_y : ring_y_second;
      flag = 1'b1;
      ring_base = 10'sd0;
      entry_x = 10'sd0;
      entry_y = 9'sd0;
      case (state)
        PREDICT: begin
          vector_x = 10'(predictor_x[index]);
          vector_y = 9'(predictor_y[index]);
          position_x = $signed({3'b000, block_x}) + vector_x;
          position_y = $signed({2'b00, block_y}) + vector_y;
          flag = predictor_valid[index] & enable[0];
        end
        HITS: begin
          ring_base = (pair_field[e][10] == lcu_parity) ? 10'sd0 : -10'sd128;
          entry_x = $signed({3'b000, pair_field[e][4:0], 2'b00}) - $signed({6'd0, pair_offset_x[e]});
          entry_y = $signed({2'b00, pair_field[e][9:5], 2'b00}) - $signed({5'd0, pair_offset_y[e]});
          position_x = ring_base + entry_x;
          position_y = entry_y;
          vector_x = ring_base + entry_x - $signed({3'b000, block_x});
          vector_y = entry_y - $signed({2'b00, block_y});
          flag = pair_flag[e];
        end
        default: begin
          vector_x = centre_x + 10'(offset_x);
          vector_y = centre_y + 9'(offset_y);
          position_x = $signed({3'b000, block_x}) + centre_x + 10'(offset_x);
          position_y = $signed({2'b00, block_y}) + centre_y + 9'(offset_y);
          flag = (e == 0) | (pattern_step != 9'd480);
        end
      endcase
      step_entry[e] = flag & (state != FINISH);
      step_centre[e] = (state == PREDICT) & predictor_valid[index];
      step_x[e] = position_x;
      step_y[e] = position_y;
      step_vector_x[e] = vector_x;
      step_vector_y[e] = vector_y;
    end
  end

  // step register
  assign advance = ~held_valid | step_taken;

  // the pattern centre is the first predictor that passes the range check,
  // so the pattern waits until the rounds logic has seen every predictor.
  assign centre_pending = (held_valid & held_predict) | check_predict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (advance) begin
      held_valid <= in_block & emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & in_block & emit) begin
      held_start <= first_step;
      held_end <= state == FINISH;
      held_tag <= tag;
      held_block <= block;
      held_entry <= step_entry;
      held_centre <= step_centre;
      held_predict <= state == PREDICT;
      held_x <= step_x;
      held_y <= step_y;
      held_vector_x <= step_vector_x;
      held_vector_y <= step_vector_y;
    end
  end

  dispatch_rounds #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_rounds (
    .clk              (clk),
    .rst_n            (rst_n),
    .step_valid       (held_valid),
    .step_start       (held_start),
    .step_end         (held_end),
    .step_tag         (held_tag),
    .step_block       (held_block),
    .step_entry       (held_entry),
    .step_centre      (held_centre),
    .step_x           (held_x),
    .step_y           (held_y),
    .step_vector_x    (held_vector_x),
    .step_vector_y    (held_vector_y),
    .step_predict     (held_predict),
    .step_taken       (step_taken),
    .check_busy       (check_busy),
    .check_start      (check_start),
    .check_predict    (check_predict),
    .list_closed      (list_closed),
    .list_tag         (list_tag),
    .centre_x         (centre_x),
    .centre_y         (centre_y),
    .span_x           (span_x),
    .span_y           (span_y),
    .left_available   (left_available),
    .round_budget     (round_budget),
    .lcu_lambda       (lcu_lambda),
    .lcu_column       (lcu_column),
    .lcu_row          (lcu_row),
    .cand_valid       (cand_valid),
    .cand_first       (cand_first),
    .cand_last        (cand_last),
    .cand_use         (cand_use),
    .cand_x           (cand_x),
    .cand_y           (cand_y),
    .cand_bits        (cand_bits),
    .cand_lambda      (cand_lambda),
    .lane_word_taken  (lane_word_taken),
    .bcast_valid      (bcast_valid),
    .bcast_block      (bcast_block),
    .bcast_slice      (bcast_slice),
    .release_half     (release_half),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_block       (desc_block),
    .desc_lcu_column  (desc_lcu_column),
    .desc_lcu_row     (desc_lcu_row),
    .desc_lambda      (desc_lambda),
    .desc_last_of_lcu (desc_last_of_lcu)
  );

endmodule
