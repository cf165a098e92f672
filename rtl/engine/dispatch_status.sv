module dispatch_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cur_accept,
  input  logic        lcu_done,
  input  logic        fifo_empty,
  input  logic        surplus_load,
  input  logic        surplus_clear,
  output logic        status_idle,
  output logic        status_surplus,
  output logic [15:0] lcu_count
);

  logic [10:0] stream_beat;
  logic [1:0]  lcus_inside;
  logic [15:0] lcu_count_next;
  logic        header_accept;

  // one header and 1,024 block beats an LCU
  assign header_accept = cur_accept & (stream_beat == 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_beat <= 11'd0;
    end else if (cur_accept) begin
      stream_beat <= (stream_beat == 11'd1024) ? 11'd0 : stream_beat + 11'd1;
    end
  end

  // LCUs between their header beat and their last result word
  // the count's increment is prepared ahead, because lcu_done comes from the
  // merge at the far end of the channel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcus_inside <= 2'd0;
      lcu_count <= 16'd0;
      lcu_count_next <= 16'd1;
    end else begin
      lcus_inside <= lcus_inside + 2'(header_accept) - 2'(lcu_done);
      if (lcu_done) begin
        lcu_count <= lcu_count_next;
        lcu_count_next <= lcu_count_next + 16'd1;
      end
    end
  end

  assign status_idle = (lcus_inside == 2'd0) & fifo_empty;

  // surplus flag
  // the clear lasts both core cycles of an AXI cycle. the set is held one
  // more cycle, so a set in the first of them still wins over the second.
  logic surplus_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surplus_held <= 1'b0;
      status_surplus <= 1'b0;
    end else begin
      surplus_held <= surplus_load;
      status_surplus <= surplus_load | (status_surplus & ~(surplus_clear & ~surplus_held));
    end
  end

endmodule
