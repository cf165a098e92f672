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
  logic [11:0] run_hash [4];
  logic [11:0] segment_hash [4];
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

  logic [11:0] carry;
  logic [11:0] accumulator_a [15];
  logic [11:0] accumulator_b [15];

  logic        string_busy;
  logic [1:0]  string_slot;
  logic [11:0] string_hash [4];
  logic [2:0]  string_column;
  logic [4:0]  string_y;
  logic        string_parity;

  logic        block_busy;
  logic [1:0]  block_slot;
  logic [11:0] block_hash [4];
  logic [2:0]  block_column;
  logic [4:0]  block_y;
  logic        block_parity;

  assign ins_ready = !clear_busy && !string_busy && !block_busy;
  assign accept = ins_valid && ins_ready;

  // runs of the beat, x = 16k + 4j
  for (genvar j = 0; j < 4; j++) begin : g_run
    crc12 #(.BYTES(4)) u_run (
      .state (12'h000),
      .data  (ins_data[32*j+31:32*j]),
      .crc   (run_hash[j])
    );
  end

  // 8-pixel segments ending in the beat, x = 16k - 4 + 4j
  crc12 #(.BYTES(4)) u_segment_first (
    .state (carry),
    .data  (ins_data[31:0]),
    .crc   (segment_hash[0])
  );

  for (genvar j = 1; j < 4; j++) begin : g_segment
    crc12 #(.BYTES(8)) u_segment (
      .state (12'h000),
      .data  (ins_data[32*j+31:32*j-32]),
      .crc   (segment_hash[j])
    );
  end

  // two partial block hashes per grid column, for blocks starting on rows
  // 0 mod 8 (a) and 4 mod 8 (b)
  assign restart_a = (ins_row[2:0] == 3'd0);
  assign restart_b = (ins_row[2:0] == 3'd4);

  // the first segment of beat 0 lies left of the quadrant and has no column
  always_comb begin
    case (ins_beat)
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

  assign column[0] = {ins_beat - 2'd1, 2'd3};

  for (genvar j = 1; j < 4; j++) begin : g_stored
    assign column[j] = {ins_beat, 2'(j - 1)};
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
    if (accept) begin
      carry <= run_hash[3];
    end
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
  assign load_string = accept && (ins_row[1:0] == 2'd0);
  assign load_block = accept && (ins_row[1:0] == 2'd3) && (ins_row[5:2] != 4'd0);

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
      string_hash <= run_hash;
      string_column <= {ins_quadrant[0], ins_beat};
      string_y <= {ins_quadrant[1], ins_row[5:2]};
      string_parity <= ins_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
    end else if (load_block) begin
      block_busy <= 1'b1;
    end else if (block_insert_ready && (block_slot == 2'd3)) begin
      block_busy <= 1'b0;
    end
  end

  // beat 0 completes three blocks only
  always_ff @(posedge clk) begin
    if (load_block) begin
      block_slot <= {1'b0, (ins_beat == 2'd0)};
    end else if (block_insert_valid && block_insert_ready) begin
      block_slot <= block_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      block_hash <= ins_row[2] ? next_a : next_b;
      block_column <= {ins_quadrant[0], ins_beat};
      block_y <= {ins_quadrant[1], ins_row[5:2] - 4'd1};
      block_parity <= ins_parity;
    end
  end

  // entries: valid, parity, check, yr / 4, xr / 4
  assign string_insert_valid = string_busy;
  assign string_insert_index = string_hash[string_slot][10:0];
  assign string_insert_entry = {1'b1, string_parity, string_hash[string_slot][11], string_y, string_column, string_slot};

  assign block_insert_valid = block_busy;
  assign block_insert_index = block_hash[block_slot][10:0];
  assign block_insert_entry = {1'b1, block_parity, block_hash[block_slot][11], block_y, {block_column, block_slot} - 5'd1};

  assign groups_empty = !string_busy && !block_busy;

endmodule
