module cur_buffer #(
  parameter int PIXELS_PER_CYCLE = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  input  logic                          cur_valid,
  output logic                          cur_ready,
  input  logic [127:0]                  cur_data,
  input  logic                          clear_busy,

  input  logic [3:0]                    cfg_control,
  input  logic [13:0]                   cfg_width,
  input  logic [13:0]                   cfg_height,
  input  logic [7:0]                    cfg_lambda,
  input  logic [5:0]                    cfg_rounds,

  output logic                          next_lcu_valid,
  output logic                          next_half1_full,
  output logic [125:0]                  current_predictors,
  output logic                          current_picture_start,
  output logic [7:0]                    current_lambda,
  output logic [5:0]                    current_rounds,
  output logic [3:0]                    current_control,
  output logic [13:0]                   current_width,
  output logic [13:0]                   current_height,
  output logic [6:0]                    current_column,
  output logic [7:0]                    current_row,
  input  logic                          lcu_advance,
  input  logic                          half1_take,
  input  logic [1:0]                    release_half,
  output logic                          surplus_load,

  input  logic                          bcast_valid,
  input  logic [5:0]                    bcast_block,
  input  logic [4:0]                    bcast_slice,
  output logic [8*PIXELS_PER_CYCLE-1:0] bcast_data,

  input  logic                          ahead_request,
  input  logic [5:0]                    ahead_block,
  input  logic [2:0]                    ahead_word,
  output logic                          ahead_grant,
  output logic [255:0]                  ahead_data,
  output logic                          ahead_data_valid
);

  localparam int SLICE_BITS = 8 * PIXELS_PER_CYCLE;
  localparam int POSITION_BITS = $clog2(256 / SLICE_BITS);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    LOADING = 2'd1,
    FULL    = 2'd2,
    IN_USE  = 2'd3
  } half_state_t;

  half_state_t half_state [2];

  // input stream
  logic         expect_header;
  logic [9:0]   beat_index;
  logic         beat_half;
  logic         beat_fire;
  logic         header_fire;
  logic         block_fire;
  logic [1:0]   loadable;
  logic         next_lcu_present;

  assign beat_half = beat_index[9];
  assign loadable[0] = (half_state[0] == EMPTY) | (half_state[0] == LOADING);
  assign loadable[1] = (half_state[1] == EMPTY) | (half_state[1] == LOADING);

  // the port is gated with the synchronizer output, which falls without a
  // clock, so it is low from the start of a reset.
  always_comb begin
    if (expect_header) begin
      cur_ready = port_rst_n & ~clear_busy & ~next_lcu_present;
    end else begin
      cur_ready = port_rst_n & ~clear_busy & loadable[beat_half];
    end
  end

  assign beat_fire = cur_valid & cur_ready;
  assign header_fire = beat_fire & expect_header;
  assign block_fire = beat_fire & ~expect_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      beat_index <= 10'd0;
    end else if (header_fire) begin
      expect_header <= 1'b0;
    end else if (block_fire) begin
      beat_index <= beat_index + 10'd1;
      expect_header <= &beat_index;
    end
  end

  // two beats make one word
  logic [127:0] write_low;
  logic [127:0] write_high;
  logic         write_pending;
  logic         write_macro;
  logic [7:0]   write_address;
  logic         write_last;

  always_ff @(posedge clk) begin
    if (block_fire & ~beat_index[0]) begin
      write_low <= cur_data;
    end
    if (block_fire & beat_index[0]) begin
      write_high <= cur_data;
      write_macro <= beat_index[9];
      write_address <= beat_index[8:1];
      write_last <= &beat_index[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= block_fire & beat_index[0];
    end
  end

  // half states
  logic [1:0] take;

  assign take[0] = lcu_advance;
  assign take[1] = half1_take;

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_state[h] <= EMPTY;
      end else begin
        case (half_state[h])
          EMPTY: begin
            if (block_fire & (beat_half == h)) begin
              half_state[h] <= LOADING;
            end
          end
          LOADING: begin
            if (write_pending & write_last & (write_macro == h)) begin
              half_state[h] <= FULL;
            end
          end
          FULL: begin
            if (take[h]) begin
              half_state[h] <= IN_USE;
            end
          end
          IN_USE: begin
            if (release_half[h]) begin
              half_state[h] <= EMPTY;
            end
          end
        endcase
      end
    end
  end

  // lcu headers
  logic [125:0] next_predictors;
  logic         next_picture_start;
  logic [7:0]   next_lambda;
  logic [5:0]   next_rounds;
  logic [3:0]   next_control;
  logic [13:0]  next_width;
  logic [13:0]  next_height;
  logic [6:0]   next_column;
  logic [7:0]   next_row;
  logic [7:0]   columns_per_row;
  logic [7:0]   column_after;
  logic         picture_start;

  assign next_lcu_valid = next_lcu_present & (half_state[0] == FULL);
  assign next_half1_full = half_state[1] == FULL;

  assign picture_start = cur_data[126];
  assign columns_per_row = 8'((15'(next_width) + 15'd127) >> 7);
  assign column_after = {1'b0, next_column} + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lcu_present <= 1'b0;
    end else if (header_fire) begin
      next_lcu_present <= 1'b1;
    end else if (lcu_advance) begin
      next_lcu_present <= 1'b0;
    end
  end

  // settings are sampled from the register file, whose clock is synchronous,
  // so these are plain timed paths. the picture size is taken only at a
  // picture start and carried otherwise.
  always_ff @(posedge clk) begin
    if (header_fire) begin
      next_predictors <= cur_data[125:0];
      next_picture_start <= picture_start;
      next_lambda <= cfg_lambda;
      next_rounds <= cfg_rounds;
      next_control <= cfg_control;
      if (picture_start) begin
        next_width <= cfg_width;
        next_height <= cfg_height;
        next_column <= 7'd0;
        next_row <= 8'd0;
      end else if (column_after >= columns_per_row) begin
        next_column <= 7'd0;
        next_row <= {next_row[7] | (&next_row[6:0]), next_row[6:0] + 7'd1};
      end else begin
        next_column <= column_after[6:0];
      end
    end
  end

  // surplus LCUs
  // an LCU is judged from its registered header, three cycles after the header
  // beat, and the flag is set in the cycle after. the slot's rise marks the
  // header without its input path. the row's top bit is set from row 128 on,
  // which lies below every picture.
  logic header_present;
  logic header_taken;
  logic row_below;

  always_ff @(posedge clk) begin
    header_present <= next_lcu_present;
    row_below <= {next_row, 7'd0} >= {1'b0, next_height};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_taken <= 1'b0;
      surplus_load <= 1'b0;
    end else begin
      header_taken <= next_lcu_present & ~header_present;
      surplus_load <= header_taken & row_below;
    end
  end

  always_ff @(posedge clk) begin
    if (lcu_advance) begin
      current_predictors <= next_predictors;
      current_picture_start <= next_picture_start;
      current_lambda <= next_lambda;
      current_rounds <= next_rounds;
      current_control <= next_control;
      current_width <= next_width;
      current_height <= next_height;
      current_column <= next_column;
      current_row <= next_row;
    end
  end

  // macro requests
  logic [POSITION_BITS-1:0] bcast_position;
  logic                     bcast_read;
  logic                     bcast_macro;
  logic [7:0]               bcast_address;
  logic [1:0]               readable;
  logic                     ahead_macro;
  logic [7:0]               ahead_address;

  assign bcast_position = bcast_slice[POSITION_BITS-1:0];
  assign bcast_read = bcast_valid & (bcast_position == '0);
  assign bcast_macro = bcast_block[5];
  assign bcast_address = {bcast_block[4:0], bcast_slice[POSITION_BITS+2:POSITION_BITS]};

  assign readable[0] = (half_state[0] == FULL) | (half_state[0] == IN_USE);
  assign readable[1] = (half_state[1] == FULL) | (half_state[1] == IN_USE);
  assign ahead_macro = ahead_block[5];
  assign ahead_address = {ahead_block[4:0], ahead_word};
  assign ahead_grant = ahead_request & readable[ahead_macro] & ~(bcast_read & (bcast_macro == ahead_macro));

  logic [255:0] read_data [2];

  for (genvar h = 0; h < 2; h++) begin : g_macro
    logic       write_here;
    logic       bcast_here;
    logic       ahead_here;
    logic [7:0] address;

    assign write_here = write_pending & (write_macro == h);
    assign bcast_here = bcast_read & (bcast_macro == h);
    assign ahead_here = ahead_grant & (ahead_macro == h);

    always_comb begin
      if (write_here) begin
        address = write_address;
      end else if (bcast_here) begin
        address = bcast_address;
      end else begin
        address = ahead_address;
      end
    end

    cur_buffer_ram u_ram (
      .clk          (clk),
      .chip_enable  (write_here | bcast_here | ahead_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   ({write_high, write_low}),
      .read_data    (read_data[h])
    );
  end

  // broadcast data
  // only the first slice of a word reads the macro and the rest of the word is
  // held here, which leaves the other cycles to the look-ahead port.
  logic                     bcast_valid_q;
  logic                     bcast_read_q;
  logic                     bcast_macro_q;
  logic [POSITION_BITS-1:0] bcast_position_q;
  logic [255-SLICE_BITS:0]  bcast_held;
  logic [255:0]             bcast_macro_data;
  logic [255:0]             bcast_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    bcast_read_q <= bcast_read;
    bcast_macro_q <= bcast_macro;
    bcast_position_q <= bcast_position;
  end

  assign bcast_macro_data = bcast_macro_q ? read_data[1] : read_data[0];
  assign bcast_word = bcast_read_q ? bcast_macro_data : {bcast_held, bcast_macro_data[SLICE_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (bcast_valid_q) begin
      bcast_data <= bcast_word[bcast_position_q*SLICE_BITS +: SLICE_BITS];
    end
    if (bcast_valid_q & bcast_read_q) begin
      bcast_held <= bcast_macro_data[255:SLICE_BITS];
    end
  end

  // look-ahead data
  logic ahead_read_q;
  logic ahead_macro_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_read_q <= 1'b0;
      ahead_data_valid <= 1'b0;
    end else begin
      ahead_read_q <= ahead_grant;
      ahead_data_valid <= ahead_read_q;
    end
  end

  always_ff @(posedge clk) begin
    ahead_macro_q <= ahead_macro;
    if (ahead_read_q) begin
      ahead_data <= ahead_macro_q ? read_data[1] : read_data[0];
    end
  end

endmodule
