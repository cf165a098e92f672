module reset_root (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  output logic       core_reset_n,
  output logic       result_reset_n,
  output logic       axi_reset_n,
  output logic [5:0] unit_reset_n,
  output logic [3:0] lane_reset_n
);

  reset_synchronizer u_core_synchronizer (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .reset_n (core_reset_n)
  );

  // a second synchronizer of the core reset beside the result port, which is
  // at the far end of the channel. it gates res_valid only, so a release one
  // cycle apart from the first synchronizer is harmless.
  reset_synchronizer u_result_synchronizer (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .reset_n (result_reset_n)
  );

  reset_synchronizer u_axi_synchronizer (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .reset_n (axi_reset_n)
  );

  // one copy per unit of the top and one per lane, placed toward their
  // loads. the synchronizer then drives only these flops and the gates of the
  // ready and valid ports, which must fall with it.
  always_ff @(posedge core_clk) begin
    unit_reset_n <= {6{core_reset_n}};
    lane_reset_n <= {4{core_reset_n}};
  end

endmodule
