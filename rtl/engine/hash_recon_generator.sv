module hash_recon_generator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_busy,
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [127:0] ins_data,
  input  logic [5:0]   ins_row,
  input  logic [1:0]   ins_beat,
  input  logic [1:0]   ins_quadrant,
  input  logic         ins_parity,
  output logic         string_insert_valid,
  input  logic         string_insert_ready,
  output logic [10:0]  string_insert_index,
  output logic [12:0]  string_insert_entry,
  output logic         block_insert_valid,
  input  logic         block_insert_ready,
  output logic [10:0]  block_insert_index,
  output logic [12:0]  block_insert_entry,
  output logic         groups_empty
);

  logic        accept;
  logic        stage_load;
  logic [11:0] carry;
  logic [11:0] run_hash [4];
  logic [11:0] pair_hash [4];
  logic [11:0] segment_hash [4];
  logic [11:0] carry_shifted;

  logic        staged_valid;
  logic [11:0] staged_run [4];
  logic [11:0] staged_pair [4];
  logic [5:0]  staged_row;
  logic [1:0]  staged_beat;
  logic [1:0]  staged_quadrant;
  logic        staged_parity;

  logic [3:0]  column [4];
  logic [11:0] stored_a [4];
  logic [11:0] stored_b [4];
  logic [11:0] previous_a [4];
  logic [11:0] previous_b [4];
  logic [11:0] shifted_a [4];
  logic [11:0] shifted_b [4];
  logic [11:0] next_a [4];
  logic [11:0] next_b [4];
  logic        restart_a;
  logic        restart_b;
  logic        load_string;
  logic        load_block;

  logic [11:0] accumulator_a [15];
  logic [11:0] accumulator_b [15];

  logic        string_busy;
  logic [1:0]  string_slot;
  logic [11:0] string_hash [4];
  logic [11:0] string_current;
  logic [2:0]  string_column;
  logic [4:0]  string_y;
  logic        string_parity;

  logic        block_loaded;
  logic        block_busy;
  logic [1:0]  block_slot;
  logic [11:0] block_hash [4];
  logic [11:0] block_current;
  logic [2:0]  block_column;
  logic [4:0]  block_y;
  logic        block_parity;

  // beat stage
  // the hashes of the beat's own pixels are registered before they meet the
  // accumulators, which keeps the crc trees and the accumulator update in
  // separate cycles. the beat waits here while the previous inserts drain.
  assign accept = staged_valid && !clear_busy && !string_busy && !block_loaded && !block_busy;
  assign ins_ready = !clear_busy && (!staged_valid || accept);
  assign stage_load = ins_valid && ins_ready;

  // runs of the beat, x = 16k + 4j
  for (genvar j = 0; j < 4; j++) begin : g_run
    crc12 #(.BYTES(4)) u_run (
      .state (12'h000),
      .data  (ins_data[32*j+31:32*j]),
      .crc   (run_hash[j])
    );
  end

  // 8-pixel segments inside the beat, x = 16k - 4 + 4j
  assign pair_hash[0] = 12'h000;

  for (genvar j = 1; j < 4; j++) begin : g_pair
    crc12 #(.BYTES(8)) u_pair (
      .state (12'h000),
      .data  (ins_data[32*j+31:32*j-32]),
      .crc   (pair_hash[j])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (stage_load) begin
      staged_valid <= 1'b1;
    end else if (accept) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      staged_run <= run_hash;
      staged_pair <= pair_hash;
      staged_row <= ins_row;
      staged_beat <= ins_beat;
      staged_quadrant <= ins_quadrant;
      staged_parity <= ins_parity;
    end
  end

  // 8-pixel segments ending in the beat
  // the first one starts with the last run of the previous beat. the crc is
  // linear, so that run is shifted by four zero bytes when it is stored and
  // added to the first run of this beat.
  crc12 #(.BYTES(4)) u_carry_shift (
    .state (staged_run[3]),
    .data  (32'd0),
    .crc   (carry_shifted)
  );

  always_ff @(posedge clk) begin
    if (accept) begin
      carry <= carry_shifted;
    end
  end

  assign segment_hash[0] = carry ^ staged_run[0];

  for (genvar j = 1; j < 4; j++) begin : g_segment
    assign segment_hash[j] = staged_pair[j];
  end

  // two partial block hashes per grid column, for blocks starting on rows
  // 0 mod 8 (a) and 4 mod 8 (b)
  assign restart_a = (staged_row[2:0] == 3'd0);
  assign restart_b = (staged_row[2:0] == 3'd4);

  // the first segment of beat 0 lies left of the quadrant and has no column
  always_comb begin
    case (staged_beat)
      2'd1: begin
        stored_a[0] = accumulator_a[3];
        stored_b[0] = accumulator_b[3];
      end
      2'd2: begin
        stored_a[0] = accumulator_a[7];
        stored_b[0] = accumulator_b[7];
      end
      2'd3: begin
        stored_a[0] = accumulator_a[11];
        stored_b[0] = accumulator_b[11];
      end
      default: begin
        stored_a[0] = 12'h000;
        stored_b[0] = 12'h000;
      end
    endcase
  end

  assign column[0] = {staged_beat - 2'd1, 2'd3};

  for (genvar j = 1; j < 4; j++) begin : g_stored
    assign column[j] = {staged_beat, 2'(j - 1)};
    assign stored_a[j] = accumulator_a[column[j]];
    assign stored_b[j] = accumulator_b[column[j]];
  end

  for (genvar j = 0; j < 4; j++) begin : g_column

    assign previous_a[j] = restart_a ? 12'h000 : stored_a[j];
    assign previous_b[j] = restart_b ? 12'h000 : stored_b[j];

    crc12 #(.BYTES(8)) u_shift_a (
      .state (previous_a[j]),
      .data  (64'd0),
      .crc   (shifted_a[j])
    );

    crc12 #(.BYTES(8)) u_shift_b (
      .state (previous_b[j]),
      .data  (64'd0),
      .crc   (shifted_b[j])
    );

    assign next_a[j] = shifted_a[j] ^ segment_hash[j];
    assign next_b[j] = shifted_b[j] ^ segment_hash[j];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (accept && (column[j] != 4'd15)) begin
        accumulator_a[column[j]] <= next_a[j];
        accumulator_b[column[j]] <= next_b[j];
      end
    end
  end

  // grid rows give runs, rows 3 mod 4 from row 7 on complete blocks
  assign load_string = accept && (staged_row[1:0] == 2'd0);
  assign load_block = accept && (staged_row[1:0] == 2'd3) && (staged_row[5:2] != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      string_busy <= 1'b0;
    end else if (load_string) begin
      string_busy <= 1'b1;
    end else if (string_insert_ready && (string_slot == 2'd3)) begin
      string_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_string) begin
      string_slot <= 2'd0;
    end else if (string_insert_valid && string_insert_ready) begin
      string_slot <= string_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_string) begin
      string_hash <= staged_run;
      string_column <= {staged_quadrant[0], staged_beat};
      string_y <= {staged_quadrant[1], staged_row[5:2]};
      string_parity <= staged_parity;
    end
  end

  // the block hashes come out of the accumulator update late in the cycle,
  // so the first insert starts one cycle after they are stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_loaded <= 1'b0;
      block_busy <= 1'b0;
    end else begin
      block_loaded <= load_block;
      if (block_loaded) begin
        block_busy <= 1'b1;
      end else if (block_insert_ready && (block_slot == 2'd3)) begin
        block_busy <= 1'b0;
      end
    end
  end

  // beat 0 completes three blocks only
  always_ff @(posedge clk) begin
    if (load_block) begin
      block_slot <= {1'b0, (staged_beat == 2'd0)};
    end else if (block_insert_valid && block_insert_ready) begin
      block_slot <= block_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      block_hash <= staged_row[2] ? next_a : next_b;
      block_column <= {staged_quadrant[0], staged_beat};
      block_y <= {staged_quadrant[1], staged_row[5:2] - 4'd1};
      block_parity <= staged_parity;
    end
  end

  // hash of the slot being inserted
  // the slot's hash is registered rather than selected by the slot counter,
  // so the table address leaves a register.
  always_ff @(posedge clk) begin
    if (load_string) begin
      string_current <= staged_run[0];
    end else if (string_insert_valid && string_insert_ready) begin
      string_current <= string_hash[string_slot + 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (block_loaded) begin
      block_current <= block_hash[block_slot];
    end else if (block_insert_valid && block_insert_ready) begin
      block_current <= block_hash[block_slot + 2'd1];
    end
  end

  // entries: valid, parity, check, yr / 4, xr / 4
  assign string_insert_valid = string_busy;
  assign string_insert_index = string_current[10:0];
  assign string_insert_entry = {1'b1, string_parity, string_current[11], string_y, string_column, string_slot};

  assign block_insert_valid = block_busy;
  assign block_insert_index = block_current[10:0];
  assign block_insert_entry = {1'b1, block_parity, block_current[11], block_y, {block_column, block_slot} - 5'd1};

  assign groups_empty = !staged_valid && !string_busy && !block_loaded && !block_busy;

endmodule
