module range_check (
  input  logic signed [9:0] candidate_x,
  input  logic signed [8:0] candidate_y,
  input  logic [1:0]        quadrant,
  input  logic              left_available,
  input  logic [7:0]        span_x,
  input  logic [7:0]        span_y,
  output logic              valid
);

  logic       inside_x;
  logic       inside_y;
  logic [7:0] left_x;
  logic [7:0] right_x;
  logic [6:0] bottom_y;
  logic [3:0] corner_allowed;

  // picture and LCU row
  // positions are relative to the current LCU, so the left LCU has x < 0
  // and spans are the picture size left from the LCU corner, at most 128.
  assign inside_x = (candidate_x >= -10'sd128) & (candidate_x + 10'sd16 <= $signed({2'b00, span_x}))
                  & (left_available | ~candidate_x[9]);
  assign inside_y = ~candidate_y[8] & ({1'b0, candidate_y} + 10'd16 <= {2'b00, span_y});

  // quadrant cells of the four corners
  assign left_x = candidate_x[7:0];
  assign right_x = left_x + 8'd15;
  assign bottom_y = candidate_y[6:0] + 7'd15;

  function automatic logic cell_allowed(input logic [1:0] q, input logic left, input logic half_y,
                                        input logic half_x);
    logic [1:0] location;
    location = {half_y, half_x};
    case (q)
      2'd0: cell_allowed = left & ((location == 2'd1) | (location == 2'd2));
      2'd1: cell_allowed = left & location[1];
      2'd2: cell_allowed = left ? (location == 2'd3) : (location == 2'd0);
      default: cell_allowed = ~left & ~location[1];
    endcase
  endfunction

  assign corner_allowed[0] = cell_allowed(quadrant, left_x[7], candidate_y[6], left_x[6]);
  assign corner_allowed[1] = cell_allowed(quadrant, right_x[7], candidate_y[6], right_x[6]);
  assign corner_allowed[2] = cell_allowed(quadrant, left_x[7], bottom_y[6], left_x[6]);
  assign corner_allowed[3] = cell_allowed(quadrant, right_x[7], bottom_y[6], right_x[6]);

  assign valid = inside_x & inside_y & (&corner_allowed);

endmodule
