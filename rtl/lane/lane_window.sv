module lane_window #(
  parameter int PIXELS_PER_CYCLE = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          read_valid,
  input  logic [6:0]                    read_x,
  input  logic [6:0]                    read_y,
  input  logic                          win_valid,
  output logic                          win_ready,
  input  logic [6:0]                    win_row,
  input  logic [2:0]                    win_col,
  input  logic [127:0]                  win_data,
  output logic                          win_idle,
  input  logic                          test_mode,
  input  logic                          scan_en,
  output logic [8*PIXELS_PER_CYCLE-1:0] pixels
);

  localparam int WORDS = PIXELS_PER_CYCLE / 8 + 1;

  // read map
  logic [3:0] read_column;
  logic [2:0] read_offset;
  logic [2:0] first_bank;
  logic [1:0] word_count;
  logic [7:0] bank_read;
  logic [7:0] read_address [8];

  assign read_column = read_x[6:3];
  assign read_offset = read_x[2:0];
  assign first_bank = read_column[2:0] + {read_y[1:0], 1'b0};
  assign word_count = 2'(PIXELS_PER_CYCLE / 8) + 2'(read_offset != 3'd0);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] distance;
      logic [3:0] column;
      distance = 3'(bank) - first_bank;
      column = read_column + 4'(distance);
      bank_read[bank] = read_valid && (distance < 3'(word_count));
      read_address[bank] = {read_y, column[3]};
    end
  end

  // write queue
  logic [6:0]   queue_row  [4];
  logic [2:0]   queue_col  [4];
  logic [127:0] queue_data [4];
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   count;
  logic         write_pending;

  logic       push;
  logic       pop;
  logic       write_blocked;
  logic [1:0] candidate;
  logic       candidate_valid;
  logic [1:0] write_pair;
  logic [7:0] write_address;
  logic       issue;

  assign win_ready = !count[2];
  assign win_idle = (count == 3'd0);
  assign push = win_valid && win_ready;
  assign write_blocked = test_mode && scan_en;

  // a beat stays at the head until the cycle its banks capture it, so the
  // macros take their write data straight from the queue
  assign pop = write_pending && !write_blocked;
  assign candidate = head + 2'(write_pending);
  assign candidate_valid = count > 3'(write_pending);
  assign write_pair = queue_col[candidate][1:0] + queue_row[candidate][1:0];
  assign write_address = {queue_row[candidate], queue_col[candidate][2]};
  assign issue = candidate_valid && !write_blocked && !bank_read[2*write_pair] && !bank_read[2*write_pair+1];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_row[tail] <= win_row;
      queue_col[tail] <= win_col;
      queue_data[tail] <= win_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      write_pending <= 1'b0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      count <= count + 3'(push) - 3'(pop);
      write_pending <= issue;
    end
  end

  // banks
  logic [63:0] bank_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic bank_write;

    assign bank_write = issue && (write_pair == 2'(bank / 2));

    lane_window_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable_next   (bank_read[bank] || bank_write),
      .write_next    (bank_write),
      .address_next  (bank_read[bank] ? read_address[bank] : write_address),
      .write_data    (queue_data[head][64*(bank%2) +: 64]),
      .write_blocked (write_blocked),
      .read_data     (bank_data[bank])
    );
  end

  // slice position through the bank pipeline
  logic [2:0] first_bank_stage [3];
  logic [2:0] offset_stage     [4];

  always_ff @(posedge clk) begin
    first_bank_stage[0] <= first_bank;
    first_bank_stage[1] <= first_bank_stage[0];
    first_bank_stage[2] <= first_bank_stage[1];
    offset_stage[0] <= read_offset;
    offset_stage[1] <= offset_stage[0];
    offset_stage[2] <= offset_stage[1];
    offset_stage[3] <= offset_stage[2];
  end

  // bank select
  logic [64*WORDS-1:0] selected;

  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      selected[64*word +: 64] <= bank_data[3'(first_bank_stage[2] + 3'(word))];
    end
  end

  // pixel rotate
  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < PIXELS_PER_CYCLE; pixel++) begin
      pixels[8*pixel +: 8] <= selected[8*(5'(offset_stage[3]) + 5'(pixel)) +: 8];
    end
  end

endmodule
