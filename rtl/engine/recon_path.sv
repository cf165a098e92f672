module recon_path (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 clear_busy,

  input  logic                 rec_valid,
  output logic                 rec_ready,
  input  logic [127:0]         rec_data,

  input  logic                 recon_allowed,
  input  logic                 recon_parity,
  output logic                 recon_complete,

  output logic [3:0]           win_valid,
  input  logic [3:0]           win_ready,
  output logic [1:0][6:0]      win_row,
  output logic [1:0][2:0]      win_col,
  output logic [1:0][127:0]    win_data,
  input  logic [3:0]           win_idle,

  output logic                 ins_valid,
  input  logic                 ins_ready,
  output logic [127:0]         ins_data,
  output logic [5:0]           ins_row,
  output logic [1:0]           ins_beat,
  output logic [1:0]           ins_quadrant,
  output logic                 ins_parity,
  input  logic                 inserts_idle
);

  logic [1:0] quadrant;
  logic [7:0] beat_count;
  logic       quadrant_received;
  logic       ready;
  logic       ready_next;
  logic       port_ready;
  logic       beat_held;

  // port registers
  // rec_valid, rec_ready and rec_data are each registered as they are, so
  // every port sees only a flop beside the pins, and the beat is taken from
  // them in the next cycle. rec_ready is gated with the synchronizer output,
  // which falls without a clock, so it is low from the start of a reset.
  logic         port_request;
  logic         port_offered;
  logic         port_valid;
  logic [127:0] port_data;

  assign rec_ready = port_ready & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_offered <= 1'b0;
    end else begin
      port_offered <= rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_request <= rec_valid;
    port_data <= rec_data;
  end

  assign port_valid = port_request & port_offered;

  // ready is set a cycle ahead from registers only, so it must still hold
  // in the next cycle. the allowance cannot be withdrawn before the quadrant
  // is received. ready stays low for a cycle after it was high, whether or
  // not a beat came, and then until the previous beat has left every holding
  // register. win_ready is not used here because it comes from the far
  // lanes. a beat therefore takes four cycles.
  assign beat_held = port_valid | (|win_valid) | ins_valid;
  assign ready_next = ~clear_busy & recon_allowed & ~quadrant_received & ~ready & ~beat_held;

  // port_ready is a copy of ready that drives only the port side, so it can
  // sit at the pin while ready stays with its inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      ready <= ready_next;
      port_ready <= ready_next;
    end
  end

  // beat holding registers
  // one copy of the beat per lane pair, because lanes 0 and 2 face each other
  // across the channel, as do lanes 1 and 3, and one for the hash generator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 4'b0000;
      ins_valid <= 1'b0;
    end else if (port_valid) begin
      win_valid <= 4'b1111;
      ins_valid <= 1'b1;
    end else begin
      win_valid <= win_valid & ~win_ready;
      ins_valid <= ins_valid & ~ins_ready;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (port_valid) begin
        win_data[pair] <= port_data;
        win_row[pair] <= {quadrant[1], beat_count[7:2]};
        win_col[pair] <= {quadrant[0], beat_count[1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      ins_data <= port_data;
      ins_row <= beat_count[7:2];
      ins_beat <= beat_count[1:0];
      ins_quadrant <= quadrant;
    end
  end

  // the parity holds through the quadrant, because the search can move on
  // only once this quadrant is complete.
  assign ins_parity = recon_parity;

  // quadrant completion
  // the lanes' win_idle is sampled through a register and only once the
  // last beat has left the holding registers for a full cycle, so a beat that
  // was just taken is always seen in a queue.
  logic [3:0] lanes_idle;
  logic       drained;

  assign recon_complete = quadrant_received & drained & (&lanes_idle) & inserts_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant <= 2'd0;
      beat_count <= 8'd0;
      quadrant_received <= 1'b0;
      drained <= 1'b0;
      lanes_idle <= 4'b0000;
    end else begin
      lanes_idle <= win_idle;
      drained <= quadrant_received & ~beat_held;
      if (port_valid) begin
        beat_count <= beat_count + 8'd1;
      end
      if (port_valid & (&beat_count)) begin
        quadrant_received <= 1'b1;
      end else if (recon_complete) begin
        quadrant_received <= 1'b0;
        quadrant <= quadrant + 2'd1;
      end
    end
  end

endmodule
