module clock_divider_register (
  input  logic clk,
  input  logic d,
  output logic q
);

  DFFHQx4_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
