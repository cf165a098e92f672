module crc12 #(
  parameter int BYTES = 4
) (
  input  logic [11:0]        state,
  input  logic [8*BYTES-1:0] data,
  output logic [11:0]        crc
);

  localparam int BITS = 8 * BYTES;

  // x^12 + x^11 + x^3 + x^2 + x + 1, bytes from data[7:0] up, msb first
  function automatic logic [11:0] feed(logic [11:0] start, logic [BITS-1:0] message);
    logic [11:0] value;
    logic        feedback;
    value = start;
    for (int n = 0; n < BYTES; n++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = value[11] ^ message[8*n+b];
        value = {value[10:0], 1'b0} ^ (feedback ? 12'h80F : 12'h000);
      end
    end
    return value;
  endfunction

  // the serial form runs only at elaboration, on unit vectors, so each output
  // bit is one balanced xor tree rather than a chain as deep as the message
  function automatic logic [11:0][BITS-1:0] data_masks();
    logic [11:0][BITS-1:0] masks;
    logic [BITS-1:0]       unit;
    logic [11:0]           column;
    for (int j = 0; j < BITS; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = feed(12'h000, unit);
      for (int i = 0; i < 12; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [11:0][11:0] state_masks();
    logic [11:0][11:0] masks;
    logic [11:0]       unit;
    logic [11:0]       column;
    for (int j = 0; j < 12; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = feed(unit, '0);
      for (int i = 0; i < 12; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [11:0][BITS-1:0] DATA_MASK = data_masks();
  localparam logic [11:0][11:0] STATE_MASK = state_masks();

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      crc[i] = ^(data & DATA_MASK[i]) ^ ^(state & STATE_MASK[i]);
    end
  end

endmodule
