module ibc_lane #(
  parameter int PIXELS_PER_CYCLE = ibc_pkg::PIXELS_PER_CYCLE
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cand_valid,
  input  logic                          cand_use,
  input  logic                          cand_first,
  input  logic                          cand_last,
  input  logic [6:0]                    cand_x,
  input  logic [6:0]                    cand_y,
  input  logic [4:0]                    cand_bits,
  input  logic [8*PIXELS_PER_CYCLE-1:0] cur_data,
  input  logic                          win_valid,
  output logic                          win_ready,
  input  logic [6:0]                    win_row,
  input  logic [2:0]                    win_col,
  input  logic [127:0]                  win_data,
  output logic                          win_idle,
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [31:0]                   res_data,
  input  logic [7:0]                    cfg_lambda,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out
);

  localparam int GROUPS = PIXELS_PER_CYCLE / 4;
  localparam int ROW_SLICES = 16 / PIXELS_PER_CYCLE;
  localparam int SLICES = 256 / PIXELS_PER_CYCLE;
  localparam int SLICE_BITS = $clog2(SLICES);

  // scan chains are stitched in layout, so scan_in is left unread here
  assign scan_out = 4'd0;

  // command registers
  logic       command_use;
  logic       command_first;
  logic       command_last;
  logic [6:0] command_x;
  logic [6:0] command_y;
  logic [4:0] command_bits;
  logic [7:0] command_lambda;
  logic       block_bank;

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      command_use <= cand_use;
      command_first <= cand_first;
      command_last <= cand_last;
      command_x <= cand_x;
      command_y <= cand_y;
      command_bits <= cand_bits;
      command_lambda <= cfg_lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_bank <= 1'b1;
    end else if (cand_valid && cand_first) begin
      block_bank <= !block_bank;
    end
  end

  // slice fetch
  logic                  fetch_active;
  logic [SLICE_BITS-1:0] fetch_slice;
  logic                  fetch_last;
  logic [6:0]            read_x;
  logic [6:0]            read_y;

  assign fetch_last = (fetch_slice == SLICE_BITS'(SLICES - 1));
  assign read_x = command_x + 7'(PIXELS_PER_CYCLE) * 7'(fetch_slice % SLICE_BITS'(ROW_SLICES));
  assign read_y = command_y + 7'(fetch_slice / SLICE_BITS'(ROW_SLICES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_slice <= '0;
    end else begin
      fetch_active <= cand_valid || (fetch_active && !fetch_last);
      fetch_slice <= fetch_slice + SLICE_BITS'(fetch_active);
    end
  end

  // slice valid through window and match
  logic [5:0] slice_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= {slice_valid[4:0], fetch_active};
    end
  end

  // the next command can be taken on the edge that issues the last slice,
  // so cost and compare read this copy
  logic        tail_use;
  logic        tail_first;
  logic        tail_last;
  logic        tail_bank;
  logic [6:0]  tail_x;
  logic [6:0]  tail_y;
  logic [4:0]  tail_bits;
  logic [12:0] tail_vector_cost;

  always_ff @(posedge clk) begin
    if (fetch_active && fetch_last) begin
      tail_use <= command_use;
      tail_first <= command_first;
      tail_last <= command_last;
      tail_bank <= block_bank;
      tail_x <= command_x;
      tail_y <= command_y;
      tail_bits <= command_bits;
      tail_vector_cost <= 13'(command_lambda) * 13'(command_bits);
    end
  end

  // window
  logic [8*PIXELS_PER_CYCLE-1:0] candidate;

  lane_window #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (fetch_active && command_use),
    .read_x     (read_x),
    .read_y     (read_y),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_row    (win_row),
    .win_col    (win_col),
    .win_data   (win_data),
    .win_idle   (win_idle),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .pixels     (candidate)
  );

  // current slice
  logic [8*PIXELS_PER_CYCLE-1:0] current;

  always_ff @(posedge clk) begin
    current <= cur_data;
  end

  // match and accumulate
  logic [GROUPS-1:0][9:0] sums;
  logic [GROUPS-1:0][2:0] leads;
  logic [15:0][11:0]      sad4;
  logic [3:0][13:0]       sad8;
  logic [15:0]            sad16;
  logic [15:0][4:0]       length4;
  logic [3:0][6:0]        length8;
  logic [8:0]             length16;
  logic                   sums_done;

  lane_match #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_match (
    .clk       (clk),
    .candidate (candidate),
    .current   (current),
    .sums      (sums),
    .leads     (leads)
  );

  lane_accumulate #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_accumulate (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (slice_valid[5]),
    .sums     (sums),
    .leads    (leads),
    .sad4     (sad4),
    .sad8     (sad8),
    .sad16    (sad16),
    .length4  (length4),
    .length8  (length8),
    .length16 (length16),
    .done     (sums_done)
  );

  // cost and compare
  logic [20:0][16:0] cost;
  logic [20:0][8:0]  length;
  logic [20:0][5:0]  string_bits;
  logic              cost_ready;

  lane_cost u_cost (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (sums_done),
    .vector_cost (tail_vector_cost),
    .vector_bits (tail_bits),
    .sad4        (sad4),
    .sad8        (sad8),
    .sad16       (sad16),
    .length4     (length4),
    .length8     (length8),
    .length16    (length16),
    .cost        (cost),
    .length      (length),
    .string_bits (string_bits),
    .ready       (cost_ready)
  );

  lane_best u_best (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .compare       (cost_ready),
    .use_candidate (tail_use),
    .first         (tail_first),
    .last          (tail_last),
    .bank          (tail_bank),
    .x             (tail_x),
    .y             (tail_y),
    .cost          (cost),
    .length        (length),
    .string_bits   (string_bits),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

endmodule
