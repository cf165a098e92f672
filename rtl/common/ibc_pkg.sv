package ibc_pkg;

  // pixels compared per lane and cycle, 8 or 16; the lane and the top both read it
  localparam int PIXELS_PER_CYCLE = 16;

endpackage
