module reset_root (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  output logic       core_reset_n,
  output logic       axi_reset_n,
  output logic [3:0] lane_reset_n
);

  reset_synchronizer u_core_synchronizer (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .reset_n (core_reset_n)
  );

  reset_synchronizer u_axi_synchronizer (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .reset_n (axi_reset_n)
  );

  // one copy per lane, placed toward the channel
  always_ff @(posedge core_clk) begin
    lane_reset_n <= {4{core_reset_n}};
  end

endmodule
