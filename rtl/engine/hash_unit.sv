module hash_unit (
  input  logic              clk,
  input  logic              rst_n,
  output logic              clear_busy,
  input  logic              ins_valid,
  output logic              ins_ready,
  input  logic [127:0]      ins_data,
  input  logic [5:0]        ins_row,
  input  logic [1:0]        ins_beat,
  input  logic [1:0]        ins_quadrant,
  input  logic              ins_parity,
  output logic              inserts_idle,
  input  logic              lookup_start,
  input  logic [5:0]        lookup_block,
  output logic              ahead_request,
  output logic [5:0]        ahead_block,
  output logic [2:0]        ahead_word,
  input  logic              ahead_grant,
  input  logic [255:0]      ahead_data,
  input  logic              ahead_data_valid,
  output logic              lookup_done,
  output logic [19:0][38:0] lookup_bucket,
  output logic [19:0]       lookup_check
);

  logic [10:0] clear_index;
  logic        groups_empty;
  logic        string_insert_valid;
  logic        string_insert_ready;
  logic [10:0] string_insert_index;
  logic [12:0] string_insert_entry;
  logic        block_insert_valid;
  logic        block_insert_ready;
  logic [10:0] block_insert_index;
  logic [12:0] block_insert_entry;
  logic        string_lookup_valid;
  logic        string_lookup_ready;
  logic [10:0] string_lookup_index;
  logic        string_data_valid;
  logic [38:0] string_data;
  logic        block_lookup_valid;
  logic        block_lookup_ready;
  logic [10:0] block_lookup_index;
  logic        block_data_valid;
  logic [38:0] block_data;
  logic        string_inserts_pending;
  logic        block_inserts_pending;

  // clear sweep, one bucket of each table a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_index <= 11'd0;
    end else if (clear_busy) begin
      clear_busy <= !(&clear_index);
      clear_index <= clear_index + 11'd1;
    end
  end

  hash_recon_generator u_recon_generator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear_busy          (clear_busy),
    .ins_valid           (ins_valid),
    .ins_ready           (ins_ready),
    .ins_data            (ins_data),
    .ins_row             (ins_row),
    .ins_beat            (ins_beat),
    .ins_quadrant        (ins_quadrant),
    .ins_parity          (ins_parity),
    .string_insert_valid (string_insert_valid),
    .string_insert_ready (string_insert_ready),
    .string_insert_index (string_insert_index),
    .string_insert_entry (string_insert_entry),
    .block_insert_valid  (block_insert_valid),
    .block_insert_ready  (block_insert_ready),
    .block_insert_index  (block_insert_index),
    .block_insert_entry  (block_insert_entry),
    .groups_empty        (groups_empty)
  );

  hash_lookup_generator u_lookup_generator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lookup_start        (lookup_start),
    .lookup_block        (lookup_block),
    .ahead_request       (ahead_request),
    .ahead_block         (ahead_block),
    .ahead_word          (ahead_word),
    .ahead_grant         (ahead_grant),
    .ahead_data          (ahead_data),
    .ahead_data_valid    (ahead_data_valid),
    .block_lookup_valid  (block_lookup_valid),
    .block_lookup_ready  (block_lookup_ready),
    .block_lookup_index  (block_lookup_index),
    .block_data_valid    (block_data_valid),
    .block_data          (block_data),
    .string_lookup_valid (string_lookup_valid),
    .string_lookup_ready (string_lookup_ready),
    .string_lookup_index (string_lookup_index),
    .string_data_valid   (string_data_valid),
    .string_data         (string_data),
    .lookup_done         (lookup_done),
    .lookup_bucket       (lookup_bucket),
    .lookup_check        (lookup_check)
  );

  hash_table u_block_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_busy        (clear_busy),
    .clear_index       (clear_index),
    .insert_valid      (block_insert_valid),
    .insert_ready      (block_insert_ready),
    .insert_index      (block_insert_index),
    .insert_entry      (block_insert_entry),
    .lookup_valid      (block_lookup_valid),
    .lookup_ready      (block_lookup_ready),
    .lookup_index      (block_lookup_index),
    .lookup_data_valid (block_data_valid),
    .lookup_data       (block_data),
    .inserts_pending   (block_inserts_pending)
  );

  hash_table u_string_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_busy        (clear_busy),
    .clear_index       (clear_index),
    .insert_valid      (string_insert_valid),
    .insert_ready      (string_insert_ready),
    .insert_index      (string_insert_index),
    .insert_entry      (string_insert_entry),
    .lookup_valid      (string_lookup_valid),
    .lookup_ready      (string_lookup_ready),
    .lookup_index      (string_lookup_index),
    .lookup_data_valid (string_data_valid),
    .lookup_data       (string_data),
    .inserts_pending   (string_inserts_pending)
  );

  assign inserts_idle = groups_empty && !string_inserts_pending && !block_inserts_pending;

endmodule
