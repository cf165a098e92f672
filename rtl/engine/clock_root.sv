module clock_root (
  input  logic clk,
  input  logic clk_phase,
  input  logic test_mode,
  output logic core_clk,
  output logic axi_clk
);

  logic divided_clk;

  assign core_clk = clk;

  clock_divider_register u_divider (
    .clk (clk),
    .d   (clk_phase),
    .q   (divided_clk)
  );

  clock_mux u_clock_mux (
    .clk0    (divided_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

endmodule
