module ibc_engine (
  input  logic         clk,
  input  logic         clk_phase,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int PIXELS_PER_CYCLE = ibc_pkg::PIXELS_PER_CYCLE;

  localparam int SLICE_BITS = 8 * PIXELS_PER_CYCLE;

  // scan chains are stitched in layout, the lane chains on bits 4 to 19.
  assign scan_out = 20'd0;

  // clocks and resets
  logic       core_clk;
  logic       axi_clk;
  logic       core_reset_n;
  logic       result_reset_n;
  logic       axi_reset_n;
  logic [5:0] unit_reset_n;
  logic [3:0] lane_reset_n;

  clock_root u_clock_root (
    .clk       (clk),
    .clk_phase (clk_phase),
    .test_mode (test_mode),
    .core_clk  (core_clk),
    .axi_clk   (axi_clk)
  );

  reset_root u_reset_root (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .core_reset_n   (core_reset_n),
    .result_reset_n (result_reset_n),
    .axi_reset_n    (axi_reset_n),
    .unit_reset_n   (unit_reset_n),
    .lane_reset_n   (lane_reset_n)
  );

  // register file
  logic [3:0]  cfg_control;
  logic [13:0] cfg_width;
  logic [13:0] cfg_height;
  logic [7:0]  cfg_lambda;
  logic [5:0]  cfg_rounds;
  logic        clear_busy;
  logic        status_idle;
  logic        status_surplus;
  logic        surplus_load;
  logic        surplus_clear;
  logic [15:0] lcu_count;

  axi_regfile #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_registers (
    .clk               (axi_clk),
    .rst_n             (axi_reset_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cfg_control       (cfg_control),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_lambda        (cfg_lambda),
    .cfg_rounds        (cfg_rounds),
    .status_clear_busy (clear_busy),
    .status_idle       (status_idle),
    .status_surplus    (status_surplus),
    .surplus_clear     (surplus_clear),
    .lcu_count         (lcu_count)
  );

  // current-LCU buffer
  logic                  next_lcu_valid;
  logic                  next_half1_full;
  logic [125:0]          current_predictors;
  logic [7:0]            current_lambda;
  logic [5:0]            current_rounds;
  logic [3:0]            current_control;
  logic [13:0]           current_width;
  logic [13:0]           current_height;
  logic [6:0]            current_column;
  logic [7:0]            current_row;
  logic                  lcu_advance;
  logic                  half1_take;
  logic [1:0]            release_half;
  logic                  bcast_valid;
  logic [5:0]            bcast_block;
  logic [4:0]            bcast_slice;
  logic [SLICE_BITS-1:0] bcast_data;
  logic                  ahead_request;
  logic [5:0]            ahead_block;
  logic [2:0]            ahead_word;
  logic                  ahead_grant;
  logic [255:0]          ahead_data;
  logic                  ahead_data_valid;

  cur_buffer #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_cur_buffer (
    .clk                   (core_clk),
    .rst_n                 (unit_reset_n[0]),
    .port_rst_n            (core_reset_n),
    .cur_valid             (cur_valid),
    .cur_ready             (cur_ready),
    .cur_data              (cur_data),
    .clear_busy            (clear_busy),
    .cfg_control           (cfg_control),
    .cfg_width             (cfg_width),
    .cfg_height            (cfg_height),
    .cfg_lambda            (cfg_lambda),
    .cfg_rounds            (cfg_rounds),
    .next_lcu_valid        (next_lcu_valid),
    .next_half1_full       (next_half1_full),
    .current_predictors    (current_predictors),
    .current_picture_start (),
    .current_lambda        (current_lambda),
    .current_rounds        (current_rounds),
    .current_control       (current_control),
    .current_width         (current_width),
    .current_height        (current_height),
    .current_column        (current_column),
    .current_row           (current_row),
    .lcu_advance           (lcu_advance),
    .half1_take            (half1_take),
    .release_half          (release_half),
    .surplus_load          (surplus_load),
    .bcast_valid           (bcast_valid),
    .bcast_block           (bcast_block),
    .bcast_slice           (bcast_slice),
    .bcast_data            (bcast_data),
    .ahead_request         (ahead_request),
    .ahead_block           (ahead_block),
    .ahead_word            (ahead_word),
    .ahead_grant           (ahead_grant),
    .ahead_data            (ahead_data),
    .ahead_data_valid      (ahead_data_valid)
  );

  // hash path
  logic              ins_valid;
  logic              ins_ready;
  logic [127:0]      ins_data;
  logic [5:0]        ins_row;
  logic [1:0]        ins_beat;
  logic [1:0]        ins_quadrant;
  logic              ins_parity;
  logic              inserts_idle;
  logic              lookup_start;
  logic [5:0]        lookup_block;
  logic              lookup_done;
  logic [19:0][38:0] lookup_bucket;
  logic [19:0]       lookup_check;

  hash_unit u_hash (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[1]),
    .clear_busy       (clear_busy),
    .ins_valid        (ins_valid),
    .ins_ready        (ins_ready),
    .ins_data         (ins_data),
    .ins_row          (ins_row),
    .ins_beat         (ins_beat),
    .ins_quadrant     (ins_quadrant),
    .ins_parity       (ins_parity),
    .inserts_idle     (inserts_idle),
    .lookup_start     (lookup_start),
    .lookup_block     (lookup_block),
    .ahead_request    (ahead_request),
    .ahead_block      (ahead_block),
    .ahead_word       (ahead_word),
    .ahead_grant      (ahead_grant),
    .ahead_data       (ahead_data),
    .ahead_data_valid (ahead_data_valid),
    .lookup_done      (lookup_done),
    .lookup_bucket    (lookup_bucket),
    .lookup_check     (lookup_check)
  );

  // dispatcher
  logic            recon_allowed;
  logic            recon_parity;
  logic            recon_complete;
  logic            cand_valid;
  logic            cand_first;
  logic            cand_last;
  logic [3:0]      cand_use;
  logic [3:0][6:0] cand_x;
  logic [3:0][6:0] cand_y;
  logic [3:0][4:0] cand_bits;
  logic [7:0]      cand_lambda;
  logic [3:0]      lane_res_valid;
  logic [3:0]      lane_res_ready;
  logic [3:0][31:0] lane_res_data;
  logic            desc_valid;
  logic            desc_ready;
  logic [5:0]      desc_block;
  logic [5:0]      desc_lcu_column;
  logic [4:0]      desc_lcu_row;
  logic [7:0]      desc_lambda;
  logic            desc_last_of_lcu;

  dispatcher #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_dispatcher (
    .clk                (core_clk),
    .rst_n              (unit_reset_n[2]),
    .next_lcu_valid     (next_lcu_valid),
    .next_half1_full    (next_half1_full),
    .current_predictors (current_predictors),
    .current_lambda     (current_lambda),
    .current_rounds     (current_rounds),
    .current_control    (current_control),
    .current_width      (current_width),
    .current_height     (current_height),
    .current_column     (current_column),
    .current_row        (current_row),
    .lcu_advance        (lcu_advance),
    .half1_take         (half1_take),
    .release_half       (release_half),
    .bcast_valid        (bcast_valid),
    .bcast_block        (bcast_block),
    .bcast_slice        (bcast_slice),
    .lookup_start       (lookup_start),
    .lookup_block       (lookup_block),
    .lookup_done        (lookup_done),
    .lookup_bucket      (lookup_bucket),
    .lookup_check       (lookup_check),
    .recon_allowed      (recon_allowed),
    .recon_parity       (recon_parity),
    .recon_complete     (recon_complete),
    .cand_valid         (cand_valid),
    .cand_first         (cand_first),
    .cand_last          (cand_last),
    .cand_use           (cand_use),
    .cand_x             (cand_x),
    .cand_y             (cand_y),
    .cand_bits          (cand_bits),
    .cand_lambda        (cand_lambda),
    .lane_word_taken    (lane_res_valid[0] & lane_res_ready[0]),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_block         (desc_block),
    .desc_lcu_column    (desc_lcu_column),
    .desc_lcu_row       (desc_lcu_row),
    .desc_lambda        (desc_lambda),
    .desc_last_of_lcu   (desc_last_of_lcu)
  );

  // reconstruction
  logic [3:0]       win_valid;
  logic [3:0]       win_ready;
  logic [1:0][6:0]  win_row;
  logic [1:0][2:0]  win_col;
  logic [1:0][127:0] win_data;
  logic [3:0]       win_idle;

  recon_path u_recon (
    .clk            (core_clk),
    .rst_n          (unit_reset_n[3]),
    .port_rst_n     (core_reset_n),
    .clear_busy     (clear_busy),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .recon_allowed  (recon_allowed),
    .recon_parity   (recon_parity),
    .recon_complete (recon_complete),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_row        (win_row),
    .win_col        (win_col),
    .win_data       (win_data),
    .win_idle       (win_idle),
    .ins_valid      (ins_valid),
    .ins_ready      (ins_ready),
    .ins_data       (ins_data),
    .ins_row        (ins_row),
    .ins_beat       (ins_beat),
    .ins_quadrant   (ins_quadrant),
    .ins_parity     (ins_parity),
    .inserts_idle   (inserts_idle)
  );

  // merge and output FIFO
  logic lcu_done;
  logic fifo_empty;

  merge u_merge (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[4]),
    .port_rst_n       (result_reset_n),
    .lane_res_valid   (lane_res_valid),
    .lane_res_ready   (lane_res_ready),
    .lane_res_data    (lane_res_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_block       (desc_block),
    .desc_lcu_column  (desc_lcu_column),
    .desc_lcu_row     (desc_lcu_row),
    .desc_lambda      (desc_lambda),
    .desc_last_of_lcu (desc_last_of_lcu),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .lcu_done         (lcu_done),
    .fifo_empty       (fifo_empty)
  );

  dispatch_status u_status (
    .clk            (core_clk),
    .rst_n          (unit_reset_n[5]),
    .cur_accept     (cur_valid & cur_ready),
    .lcu_done       (lcu_done),
    .fifo_empty     (fifo_empty),
    .surplus_load   (surplus_load),
    .surplus_clear  (surplus_clear),
    .status_idle    (status_idle),
    .status_surplus (status_surplus),
    .lcu_count      (lcu_count)
  );

  // lane channel registers
  // every lane input leaves a register beside the lane's pins. lanes 0 and 2
  // face each other across the channel, as do lanes 1 and 3, so the shared
  // inputs have one copy a pair. both stages count in the broadcast timing.
  logic [1:0][SLICE_BITS-1:0] lane_cur_data;
  logic [1:0]                 lane_cand_valid;
  logic [1:0]                 lane_cand_first;
  logic [1:0]                 lane_cand_last;
  logic [1:0][7:0]            lane_cand_lambda;
  logic [3:0]                 lane_cand_use;
  logic [3:0][6:0]            lane_cand_x;
  logic [3:0][6:0]            lane_cand_y;
  logic [3:0][3:0]            lane_cand_bits;

  always_ff @(posedge core_clk) begin
    lane_cur_data <= {2{bcast_data}};
  end

  always_ff @(posedge core_clk) begin
    if (!unit_reset_n[2]) begin
      lane_cand_valid <= 2'b00;
    end else begin
      lane_cand_valid <= {2{cand_valid}};
    end
  end

  // vbits is even, so its low bit is tied at the lane pins
  always_ff @(posedge core_clk) begin
    lane_cand_first <= {2{cand_first}};
    lane_cand_last <= {2{cand_last}};
    lane_cand_lambda <= {2{cand_lambda}};
    lane_cand_use <= cand_use;
    lane_cand_x <= cand_x;
    lane_cand_y <= cand_y;
    for (int i = 0; i < 4; i++) begin
      lane_cand_bits[i] <= cand_bits[i][4:1];
    end
  end

  // lanes
  ibc_lane u_lane0 (
    .clk        (core_clk),
    .rst_n      (lane_reset_n[0]),
    .cand_valid (lane_cand_valid[0]),
    .cand_use   (lane_cand_use[0]),
    .cand_first (lane_cand_first[0]),
    .cand_last  (lane_cand_last[0]),
    .cand_x     (lane_cand_x[0]),
    .cand_y     (lane_cand_y[0]),
    .cand_bits  ({lane_cand_bits[0], 1'b0}),
    .cur_data   (lane_cur_data[0]),
    .win_valid  (win_valid[0]),
    .win_ready  (win_ready[0]),
    .win_row    (win_row[0]),
    .win_col    (win_col[0]),
    .win_data   (win_data[0]),
    .win_idle   (win_idle[0]),
    .res_valid  (lane_res_valid[0]),
    .res_ready  (lane_res_ready[0]),
    .res_data   (lane_res_data[0]),
    .cfg_lambda (lane_cand_lambda[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   ()
  );

  ibc_lane u_lane1 (
    .clk        (core_clk),
    .rst_n      (lane_reset_n[1]),
    .cand_valid (lane_cand_valid[1]),
    .cand_use   (lane_cand_use[1]),
    .cand_first (lane_cand_first[1]),
    .cand_last  (lane_cand_last[1]),
    .cand_x     (lane_cand_x[1]),
    .cand_y     (lane_cand_y[1]),
    .cand_bits  ({lane_cand_bits[1], 1'b0}),
    .cur_data   (lane_cur_data[1]),
    .win_valid  (win_valid[1]),
    .win_ready  (win_ready[1]),
    .win_row    (win_row[1]),
    .win_col    (win_col[1]),
    .win_data   (win_data[1]),
    .win_idle   (win_idle[1]),
    .res_valid  (lane_res_valid[1]),
    .res_ready  (lane_res_ready[1]),
    .res_data   (lane_res_data[1]),
    .cfg_lambda (lane_cand_lambda[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   ()
  );

  ibc_lane u_lane2 (
    .clk        (core_clk),
    .rst_n      (lane_reset_n[2]),
    .cand_valid (lane_cand_valid[0]),
    .cand_use   (lane_cand_use[2]),
    .cand_first (lane_cand_first[0]),
    .cand_last  (lane_cand_last[0]),
    .cand_x     (lane_cand_x[2]),
    .cand_y     (lane_cand_y[2]),
    .cand_bits  ({lane_cand_bits[2], 1'b0}),
    .cur_data   (lane_cur_data[0]),
    .win_valid  (win_valid[2]),
    .win_ready  (win_ready[2]),
    .win_row    (win_row[0]),
    .win_col    (win_col[0]),
    .win_data   (win_data[0]),
    .win_idle   (win_idle[2]),
    .res_valid  (lane_res_valid[2]),
    .res_ready  (lane_res_ready[2]),
    .res_data   (lane_res_data[2]),
    .cfg_lambda (lane_cand_lambda[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   ()
  );

  ibc_lane u_lane3 (
    .clk        (core_clk),
    .rst_n      (lane_reset_n[3]),
    .cand_valid (lane_cand_valid[1]),
    .cand_use   (lane_cand_use[3]),
    .cand_first (lane_cand_first[1]),
    .cand_last  (lane_cand_last[1]),
    .cand_x     (lane_cand_x[3]),
    .cand_y     (lane_cand_y[3]),
    .cand_bits  ({lane_cand_bits[3], 1'b0}),
    .cur_data   (lane_cur_data[1]),
    .win_valid  (win_valid[3]),
    .win_ready  (win_ready[3]),
    .win_row    (win_row[1]),
    .win_col    (win_col[1]),
    .win_data   (win_data[1]),
    .win_idle   (win_idle[3]),
    .res_valid  (lane_res_valid[3]),
    .res_ready  (lane_res_ready[3]),
    .res_data   (lane_res_data[3]),
    .cfg_lambda (lane_cand_lambda[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   ()
  );

endmodule
