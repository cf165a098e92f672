module vector_bits (
  input  logic signed [9:0] vector_x,
  input  logic signed [8:0] vector_y,
  output logic [4:0]        bits
);

  logic [7:0] magnitude_x;
  logic [6:0] magnitude_y;
  logic [2:0] log_x;
  logic [2:0] log_y;

  // valid vectors stay within |dx| <= 240 and |dy| <= 112, so the magnitudes
  // plus one fit in eight and seven bits.
  assign magnitude_x = 8'(vector_x[9] ? -vector_x : vector_x) + 8'd1;
  assign magnitude_y = 7'(vector_y[8] ? -vector_y : vector_y) + 7'd1;

  always_comb begin
    log_x = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (magnitude_x[i]) begin
        log_x = 3'(i);
      end
    end
  end

  always_comb begin
    log_y = 3'd0;
    for (int i = 1; i < 7; i++) begin
      if (magnitude_y[i]) begin
        log_y = 3'(i);
      end
    end
  end

  // eg(v) = 2 floor(log2(v + 1)) + 1 for each component
  assign bits = {1'b0, log_x, 1'b0} + {1'b0, log_y, 1'b0} + 5'd2;

endmodule
