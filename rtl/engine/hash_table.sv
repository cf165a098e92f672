module hash_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_busy,
  input  logic [10:0] clear_index,
  input  logic        insert_valid,
  output logic        insert_ready,
  input  logic [10:0] insert_index,
  input  logic [12:0] insert_entry,
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [10:0] lookup_index,
  output logic        lookup_data_valid,
  output logic [38:0] lookup_data,
  output logic        inserts_pending
);

  logic        read_insert;
  logic        read_lookup;
  logic [10:0] read_index;
  logic [12:0] read_entry;
  logic        write_valid;
  logic [10:0] write_index;
  logic [12:0] write_entry;
  logic [25:0] write_kept;
  logic [38:0] new_bucket;
  logic        forward;
  logic        ram_enable;
  logic        ram_write;
  logic [10:0] ram_address;
  logic [38:0] ram_write_data;
  logic [38:0] ram_read_data;

  // port use
  assign lookup_ready = !clear_busy && !write_valid;
  assign insert_ready = lookup_ready && !lookup_valid;

  assign ram_enable = clear_busy || write_valid || lookup_valid || insert_valid;
  assign ram_write = clear_busy || write_valid;

  always_comb begin
    if (clear_busy) begin
      ram_address = clear_index;
    end else if (write_valid) begin
      ram_address = write_index;
    end else if (lookup_valid) begin
      ram_address = lookup_index;
    end else begin
      ram_address = insert_index;
    end
  end

  assign ram_write_data = clear_busy ? '0 : new_bucket;

  hash_table_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // read, then register the old bucket, then write it back shifted
  assign new_bucket = {write_kept, write_entry};

  // an insert reads two cycles before it writes, so the write of the insert
  // just ahead lands in between and is taken from new_bucket instead
  assign forward = write_valid && read_insert && (read_index == write_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_insert <= 1'b0;
      read_lookup <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_insert <= insert_valid && insert_ready;
      read_lookup <= lookup_valid && lookup_ready;
      write_valid <= read_insert;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= insert_index;
    read_entry <= insert_entry;
    write_index <= read_index;
    write_entry <= read_entry;
    write_kept <= forward ? new_bucket[25:0] : ram_read_data[25:0];
  end

  assign lookup_data_valid = read_lookup;
  assign lookup_data = ram_read_data;
  assign inserts_pending = read_insert || write_valid;

endmodule
