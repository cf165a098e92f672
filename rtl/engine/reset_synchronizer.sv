module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic first_stage;

  // the kit flop has only an inverted output. the first stage is cleared and
  // the second preset, so reset_n falls at once and rises two clocks after
  // rst_n does.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_stage)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (reset_n)
  );

endmodule
