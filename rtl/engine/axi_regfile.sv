module axi_regfile #(
  parameter int PIXELS_PER_CYCLE = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [3:0]  cfg_control,
  output logic [13:0] cfg_width,
  output logic [13:0] cfg_height,
  output logic [7:0]  cfg_lambda,
  output logic [5:0]  cfg_rounds,

  input  logic        status_clear_busy,
  input  logic        status_idle,
  input  logic        status_surplus,
  output logic        surplus_clear,
  input  logic [15:0] lcu_count
);

  localparam logic [31:0] IDENTITY = 32'h1BC5_0003;
  localparam logic [5:0] ROUNDS_RESET = 6'(34 * PIXELS_PER_CYCLE / 16);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_PICTURE_SIZE = 10'h002;
  localparam logic [9:0] ADDRESS_LAMBDA = 10'h003;
  localparam logic [9:0] ADDRESS_ROUNDS = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_LCU_COUNT = 10'h006;

  logic        write_ready;
  logic        write_response;
  logic        read_ready;
  logic        read_response;
  logic        write_fire;
  logic        read_fire;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [31:0] read_value;

  // handshakes
  // ready rises the cycle after address and data are both seen, so no ready
  // depends on a valid within a cycle and a write never splits across channels.
  // the synchronized reset falls without a clock, so gating with it holds the
  // ports low from the start of a reset.
  assign axi_awready = write_ready & rst_n;
  assign axi_wready = write_ready & rst_n;
  assign axi_bvalid = write_response & rst_n;
  assign axi_bresp = 2'b00;
  assign axi_arready = read_ready & rst_n;
  assign axi_rvalid = read_response & rst_n;
  assign axi_rresp = 2'b00;

  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
  assign read_fire = axi_arready & axi_arvalid;
  assign write_address = axi_awaddr[11:2];
  assign read_address = axi_araddr[11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~write_ready & (~write_response | axi_bready);
      if (write_fire) begin
        write_response <= 1'b1;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= axi_arvalid & ~read_ready & (~read_response | axi_rready);
      if (read_fire) begin
        read_response <= 1'b1;
      end else if (axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_control <= 4'hF;
      cfg_width <= 14'd3840;
      cfg_height <= 14'd2160;
      cfg_lambda <= 8'h10;
      cfg_rounds <= ROUNDS_RESET;
    end else if (write_fire) begin
      case (write_address)
        ADDRESS_CONTROL: begin
          if (axi_wstrb[0]) begin
            cfg_control <= axi_wdata[3:0];
          end
        end
        ADDRESS_PICTURE_SIZE: begin
          if (axi_wstrb[0]) begin
            cfg_width[7:0] <= axi_wdata[7:0];
          end
          if (axi_wstrb[1]) begin
            cfg_width[13:8] <= axi_wdata[13:8];
          end
          if (axi_wstrb[2]) begin
            cfg_height[7:0] <= axi_wdata[23:16];
          end
          if (axi_wstrb[3]) begin
            cfg_height[13:8] <= axi_wdata[29:24];
          end
        end
        ADDRESS_LAMBDA: begin
          if (axi_wstrb[0]) begin
            cfg_lambda <= axi_wdata[7:0];
          end
        end
        ADDRESS_ROUNDS: begin
          if (axi_wstrb[0]) begin
            cfg_rounds <= axi_wdata[5:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // surplus clear
  // decoded into a register, because the AXI inputs leave no time for a decode
  // within a core cycle. the core side sees it for both cycles of an AXI cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surplus_clear <= 1'b0;
    end else begin
      surplus_clear <= write_fire & (write_address == ADDRESS_STATUS) & axi_wstrb[0] & axi_wdata[2];
    end
  end

  // read data
  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_CONTROL: read_value = {28'd0, cfg_control};
      ADDRESS_PICTURE_SIZE: read_value = {2'd0, cfg_height, 2'd0, cfg_width};
      ADDRESS_LAMBDA: read_value = {24'd0, cfg_lambda};
      ADDRESS_ROUNDS: read_value = {26'd0, cfg_rounds};
      ADDRESS_STATUS: read_value = {29'd0, status_surplus, status_idle, status_clear_busy};
      ADDRESS_LCU_COUNT: read_value = {16'd0, lcu_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      axi_rdata <= read_value;
    end
  end

endmodule
