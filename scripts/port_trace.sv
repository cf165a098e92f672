module ibc_lane_port_trace #(
  parameter int PIXELS_PER_CYCLE = ibc_pkg::PIXELS_PER_CYCLE
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          cand_valid,
  input logic                          cand_use,
  input logic                          cand_first,
  input logic                          cand_last,
  input logic [6:0]                    cand_x,
  input logic [6:0]                    cand_y,
  input logic [4:0]                    cand_bits,
  input logic [8*PIXELS_PER_CYCLE-1:0] cur_data,
  input logic                          win_valid,
  input logic                          win_ready,
  input logic [6:0]                    win_row,
  input logic [2:0]                    win_col,
  input logic [127:0]                  win_data,
  input logic                          win_idle,
  input logic                          res_valid,
  input logic                          res_ready,
  input logic [31:0]                   res_data,
  input logic [7:0]                    cfg_lambda,
  input logic                          test_mode,
  input logic                          scan_en,
  input logic [3:0]                    scan_in,
  input logic [3:0]                    scan_out
);

  int file;

  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port_trace: no +port_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port_trace: cannot write %s", path);
  end

  // A line is written after every update of the edge's time step, so that no
  // order of the processes at the edge can change it.
  always @(posedge clk)
    $fstrobe(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
             rst_n, cand_valid, cand_use, cand_first, cand_last, cand_x, cand_y, cand_bits, cur_data,
             win_valid, win_ready, win_row, win_col, win_data, win_idle,
             res_valid, res_ready, res_data, cfg_lambda,
             test_mode, scan_en, scan_in, scan_out);

  final $fclose(file);

endmodule

module ibc_engine_port_trace (
  input logic         clk,
  input logic         clk_phase,
  input logic         core_rst_n,
  input logic         axi_rst_n,
  input logic         cur_valid,
  input logic         cur_ready,
  input logic [127:0] cur_data,
  input logic         rec_valid,
  input logic         rec_ready,
  input logic [127:0] rec_data,
  input logic         res_valid,
  input logic         res_ready,
  input logic [95:0]  res_data,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [11:0]  axi_awaddr,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [31:0]  axi_wdata,
  input logic [3:0]   axi_wstrb,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [1:0]   axi_bresp,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [11:0]  axi_araddr,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [31:0]  axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         test_mode,
  input logic         scan_en,
  input logic [19:0]  scan_in,
  input logic [19:0]  scan_out
);

  int file;

  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port_trace: no +port_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port_trace: cannot write %s", path);
  end

  always @(posedge clk)
    $fstrobe(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
             clk_phase, core_rst_n, axi_rst_n,
             cur_valid, cur_ready, cur_data, rec_valid, rec_ready, rec_data,
             res_valid, res_ready, res_data,
             axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb,
             axi_bvalid, axi_bready, axi_bresp,
             axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp,
             test_mode, scan_en, scan_in, scan_out);

  final $fclose(file);

endmodule

// only the bench's own design is traced, because the engine holds four lanes
`ifdef PORT_TRACE_LANE
bind ibc_lane ibc_lane_port_trace #(.PIXELS_PER_CYCLE(PIXELS_PER_CYCLE)) u_port_trace (.*);
`endif

`ifdef PORT_TRACE_ENGINE
bind ibc_engine ibc_engine_port_trace u_port_trace (.*);
`endif
