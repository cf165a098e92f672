module lane_accumulate #(
  parameter int PIXELS_PER_CYCLE = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               valid,
  input  logic [PIXELS_PER_CYCLE/4-1:0][9:0] sums,
  input  logic [PIXELS_PER_CYCLE/4-1:0][2:0] leads,
  output logic [15:0][11:0]                  sad4,
  output logic [3:0][13:0]                   sad8,
  output logic [15:0]                        sad16,
  output logic [15:0][4:0]                   length4,
  output logic [3:0][6:0]                    length8,
  output logic [8:0]                         length16,
  output logic                               done
);

  localparam int GROUPS = PIXELS_PER_CYCLE / 4;
  localparam int ROW_SLICES = 16 / PIXELS_PER_CYCLE;
  localparam int SLICES = 256 / PIXELS_PER_CYCLE;
  localparam int SLICE_BITS = $clog2(SLICES);

  logic [SLICE_BITS-1:0] slice;
  logic [3:0]            row;
  logic                  half;

  assign row = 4'(slice / SLICE_BITS'(ROW_SLICES));
  assign half = (slice % SLICE_BITS'(ROW_SLICES)) != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice <= '0;
      done <= 1'b0;
    end else begin
      slice <= slice + SLICE_BITS'(valid);
      done <= valid && (slice == SLICE_BITS'(SLICES - 1));
    end
  end

  // a string is still running when its length counts every pixel ahead of
  // this segment, so the length itself replaces a running flag

  // 4x4, z-order index {y[1], x[1], y[0], x[0]}
  for (genvar y = 0; y < 4; y++) begin : g_row4
    for (genvar x = 0; x < 4; x++) begin : g_column4
      localparam int INDEX = 8 * (y / 2) + 4 * (x / 2) + 2 * (y % 2) + (x % 2);
      localparam int GROUP = x % GROUPS;

      logic       hit;
      logic       start;
      logic [4:0] full_run;

      assign hit = valid && (row[3:2] == 2'(y)) && (32'(half) == x / GROUPS);
      assign start = (row[1:0] == 2'd0);
      assign full_run = {1'b0, row[1:0], 2'b00};

      always_ff @(posedge clk) begin
        if (hit) begin
          sad4[INDEX] <= (start ? 12'd0 : sad4[INDEX]) + 12'(sums[GROUP]);
        end
        if (hit && (start || length4[INDEX] == full_run)) begin
          length4[INDEX] <= full_run + 5'(leads[GROUP]);
        end
      end
    end
  end

  // 8x8
  for (genvar y = 0; y < 2; y++) begin : g_row8
    for (genvar x = 0; x < 2; x++) begin : g_column8
      localparam int INDEX = 2 * y + x;
      localparam int GROUP = (2 * x) % GROUPS;

      logic       hit;
      logic       start;
      logic [6:0] full_run;
      logic [3:0] lead;

      assign hit = valid && (row[3] == 1'(y)) && (32'(half) == (2 * x) / GROUPS);
      assign start = (row[2:0] == 3'd0);
      assign full_run = {1'b0, row[2:0], 3'b000};
      assign lead = 4'(leads[GROUP]) + (leads[GROUP][2] ? 4'(leads[GROUP+1]) : 4'd0);

      always_ff @(posedge clk) begin
        if (hit) begin
          sad8[INDEX] <= (start ? 14'd0 : sad8[INDEX]) + 14'(sums[GROUP]) + 14'(sums[GROUP+1]);
        end
        if (hit && (start || length8[INDEX] == full_run)) begin
          length8[INDEX] <= full_run + 7'(lead);
        end
      end
    end
  end

  // 16x16
  // the SAD is kept as two partial sums over half the groups each and added
  // where the cost stage reads it, because all groups and the running total
  // in one cycle were too slow.
  logic             start16;
  logic [8:0]       full_run16;
  logic [1:0][15:0] half_sum16;
  logic [1:0][15:0] half_sad16;
  logic [4:0]       lead16;

  assign start16 = (slice == '0);
  assign full_run16 = 9'(slice) * 9'(PIXELS_PER_CYCLE);

  always_comb begin
    logic running;
    half_sum16 = '0;
    lead16 = '0;
    running = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      half_sum16[(2 * group) / GROUPS] = half_sum16[(2 * group) / GROUPS] + 16'(sums[group]);
      lead16 = lead16 + (running ? 5'(leads[group]) : 5'd0);
      running = running && leads[group][2];
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      for (int h = 0; h < 2; h++) begin
        half_sad16[h] <= (start16 ? 16'd0 : half_sad16[h]) + half_sum16[h];
      end
    end
    if (valid && (start16 || length16 == full_run16)) begin
      length16 <= full_run16 + 9'(lead16);
    end
  end

  assign sad16 = half_sad16[0] + half_sad16[1];

endmodule
