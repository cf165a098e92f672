module lane_match #(
  parameter int PIXELS_PER_CYCLE = 16
) (
  input  logic                                 clk,
  input  logic [8*PIXELS_PER_CYCLE-1:0]        candidate,
  input  logic [8*PIXELS_PER_CYCLE-1:0]        current,
  output logic [PIXELS_PER_CYCLE/4-1:0][9:0]   sums,
  output logic [PIXELS_PER_CYCLE/4-1:0][2:0]   leads
);

  localparam int GROUPS = PIXELS_PER_CYCLE / 4;

  logic [PIXELS_PER_CYCLE-1:0][7:0] difference;
  logic [PIXELS_PER_CYCLE-1:0]      equal;

  always_comb begin
    for (int pixel = 0; pixel < PIXELS_PER_CYCLE; pixel++) begin
      logic [7:0] left;
      logic [7:0] right;
      left = candidate[8*pixel +: 8];
      right = current[8*pixel +: 8];
      difference[pixel] = (left > right) ? left - right : right - left;
      equal[pixel] = (left == right);
    end
  end

  // 4-pixel sums and leading matches
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      sums[group] <= 10'(difference[4*group]) + 10'(difference[4*group+1])
                   + 10'(difference[4*group+2]) + 10'(difference[4*group+3]);
      leads[group] <= 3'(equal[4*group])
                    + 3'(&equal[4*group +: 2])
                    + 3'(&equal[4*group +: 3])
                    + 3'(&equal[4*group +: 4]);
    end
  end

endmodule
