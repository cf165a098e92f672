module lane_window_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable_next,
  input  logic        write_next,
  input  logic [7:0]  address_next,
  input  logic [63:0] write_data,
  input  logic        write_blocked,
  output logic [63:0] read_data
);

  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] macro_data;

  // bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write  <= 1'b0;
    end else begin
      enable <= enable_next;
      write  <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    address <= address_next;
  end

  // the write enable is gated again at the pin because the bank registers
  // hold shifted scan data while test_mode and scan_en are both high
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write & ~write_blocked),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
