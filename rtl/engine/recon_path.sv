module recon_path (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear_busy,

  input  logic           rec_valid,
  output logic           rec_ready,
  input  logic [127:0]   rec_data,

  input  logic           recon_allowed,
  input  logic           recon_parity,
  output logic           recon_complete,

  output logic [3:0]     win_valid,
  input  logic [3:0]     win_ready,
  output logic [6:0]     win_row,
  output logic [2:0]     win_col,
  output logic [127:0]   win_data,
  input  logic [3:0]     win_idle,

  output logic           ins_valid,
  input  logic           ins_ready,
  output logic [127:0]   ins_data,
  output logic [5:0]     ins_row,
  output logic [1:0]     ins_beat,
  output logic [1:0]     ins_quadrant,
  output logic           ins_parity,
  input  logic           inserts_idle
);

  logic [1:0] quadrant;
  logic [7:0] beat_count;
  logic       quadrant_received;
  logic       beat_held;
  logic       accept;

  // beat holding register
  assign beat_held = (|win_valid) | ins_valid;
  assign rec_ready = rst_n & ~clear_busy & recon_allowed & ~quadrant_received & ~beat_held;
  assign accept = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 4'b0000;
      ins_valid <= 1'b0;
    end else if (accept) begin
      win_valid <= 4'b1111;
      ins_valid <= 1'b1;
    end else begin
      win_valid <= win_valid & ~win_ready;
      ins_valid <= ins_valid & ~ins_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      win_data <= rec_data;
      win_row <= {quadrant[1], beat_count[7:2]};
      win_col <= {quadrant[0], beat_count[1:0]};
    end
  end

  assign ins_data = win_data;
  assign ins_row = win_row[5:0];
  assign ins_beat = win_col[1:0];
  assign ins_quadrant = {win_row[6], win_col[2]};

  // the parity holds through the quadrant, because the search can move on
  // only once this quadrant is complete.
  assign ins_parity = recon_parity;

  // quadrant completion
  // the lanes' win_idle is sampled through a register and only once the
  // last beat has left the holding register for a full cycle, so a beat that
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
      if (accept) begin
        beat_count <= beat_count + 8'd1;
      end
      if (accept & (&beat_count)) begin
        quadrant_received <= 1'b1;
      end else if (recon_complete) begin
        quadrant_received <= 1'b0;
        quadrant <= quadrant + 2'd1;
      end
    end
  end

endmodule
