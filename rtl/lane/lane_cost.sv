module lane_cost (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [12:0]        vector_cost,
  input  logic [4:0]         vector_bits,
  input  logic [15:0][11:0]  sad4,
  input  logic [3:0][13:0]   sad8,
  input  logic [15:0]        sad16,
  input  logic [15:0][4:0]   length4,
  input  logic [3:0][6:0]    length8,
  input  logic [8:0]         length16,
  output logic [20:0][16:0]  cost,
  output logic [20:0][8:0]   length,
  output logic [20:0][5:0]   string_bits,
  output logic               ready
);

  // 2 * floor(log2(value + 1)) + 1
  function automatic logic [4:0] golomb_bits(input logic [8:0] value);
    logic [9:0] plus_one;
    logic [4:0] bits;
    plus_one = 10'(value) + 10'd1;
    bits = 5'd1;
    for (int position = 1; position < 10; position++) begin
      if (plus_one[position]) begin
        bits = 5'(2 * position + 1);
      end
    end
    return bits;
  endfunction

  logic [20:0][15:0] sad;
  logic [20:0][8:0]  run;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      sad[index] = 16'(sad4[index]);
      run[index] = 9'(length4[index]);
    end
    for (int index = 0; index < 4; index++) begin
      sad[16+index] = 16'(sad8[index]);
      run[16+index] = 9'(length8[index]);
    end
    sad[20] = sad16;
    run[20] = length16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= load;
    end
  end

  // widths follow the largest SAD of each size plus 255 x 31
  for (genvar index = 0; index < 21; index++) begin : g_sub_block
    localparam int COST_WIDTH = (index < 16) ? 14 : (index < 20) ? 15 : 17;
    localparam int LENGTH_WIDTH = (index < 16) ? 5 : (index < 20) ? 7 : 9;
    localparam int LOW_WIDTH = COST_WIDTH / 2;
    localparam int HIGH_WIDTH = COST_WIDTH - LOW_WIDTH;

    logic [COST_WIDTH-1:0]   cost_register;
    logic [LENGTH_WIDTH-1:0] length_register;
    logic [COST_WIDTH-1:0]   sad_term;
    logic [COST_WIDTH-1:0]   vector_term;
    logic [LOW_WIDTH:0]      low_sum;
    logic [HIGH_WIDTH-1:0]   high_sum;
    logic [HIGH_WIDTH-1:0]   high_sum_carry;

    // carry select
    // the upper half is added for both carries, so no carry runs through
    // the whole width. synthesis builds a ripple adder here otherwise.
    assign sad_term = COST_WIDTH'(sad[index]);
    assign vector_term = COST_WIDTH'(vector_cost);
    assign low_sum = (LOW_WIDTH + 1)'(sad_term[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(vector_term[LOW_WIDTH-1:0]);
    assign high_sum = sad_term[COST_WIDTH-1:LOW_WIDTH] + vector_term[COST_WIDTH-1:LOW_WIDTH];
    assign high_sum_carry = sad_term[COST_WIDTH-1:LOW_WIDTH] + vector_term[COST_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(1);

    always_ff @(posedge clk) begin
      if (load) begin
        cost_register <= {low_sum[LOW_WIDTH] ? high_sum_carry : high_sum, low_sum[LOW_WIDTH-1:0]};
        length_register <= LENGTH_WIDTH'(run[index]);
        string_bits[index] <= 6'(vector_bits) + 6'(golomb_bits(run[index]));
      end
    end

    assign cost[index] = 17'(cost_register);
    assign length[index] = 9'(length_register);
  end

endmodule
