diff -ruN a/tb/engine/ibc_engine_tb.sv b/tb/engine/ibc_engine_tb.sv
--- a/tb/engine/ibc_engine_tb.sv
+++ b/tb/engine/ibc_engine_tb.sv
@@ -2,7 +2,7 @@
 
 module ibc_engine_tb;
 
-  localparam int MAX_LCUS = 6;
+  localparam int MAX_LCUS = 96;
   localparam int BEATS_PER_LCU = 1025;
   localparam int WORDS_PER_BLOCK = 42;
   localparam int WORDS_PER_QUADRANT = 16 * WORDS_PER_BLOCK;
@@ -14,9 +14,9 @@
   localparam int CLEAR_CYCLES = 2048;
   localparam int CLEAR_SLACK = 64;
   localparam int MAX_ERRORS_SHOWN = 40;
-  localparam longint GLOBAL_LIMIT = 400000;
+  localparam longint GLOBAL_LIMIT = 1000000;
 
-  localparam logic [31:0] ID_VALUE = 32'h1BC50001;
+  localparam logic [31:0] ID_VALUE = 32'h1BC50002;
   localparam logic [31:0] CONTROL_RESET = 32'h0000000F;
   localparam logic [31:0] PICTURE_RESET = 32'h08700F00;
   localparam logic [31:0] LAMBDA_RESET = 32'h00000010;
@@ -197,6 +197,8 @@
   longint read_idle_change;
   longint read_clear_change;
   int read_core_resets;
+  int read_axi_high;
+  int read_core_high;
   int axi_reads_checked = 0;
   int axi_writes_done = 0;
 
@@ -226,6 +228,38 @@
 
   bit range_test = 1'b0;
 
+  // surplus flag of STATUS after this core edge and after the one before
+  bit flag_now = 1'b0;
+  bit flag_before = 1'b0;
+  bit flag_known = 1'b1;
+  bit known_before = 1'b1;
+  bit set_in_last = 1'b0;
+  longint set_due = -1;
+  bit set_due_known = 1'b1;
+  longint flag_set_cycle = -1;
+  longint clear_write_cycle = -10;
+  int flag_sets = 0;
+  int flag_clears = 0;
+  int flag_checked = 0;
+  int flag_either = 0;
+  int flag_unchecked = 0;
+  int aimed_reads = 0;
+  int boundary_reads = 0;
+  int read_flag_mode = 0;
+  bit read_flag_expect = 1'b0;
+
+  // picture size and LCU count as the engine took them at the last picture start
+  bit picture_known = 1'b0;
+  int start_height = 0;
+  int start_columns = 1;
+  int picture_lcus = 0;
+  bit lcu_surplus [0:MAX_LCUS-1];
+  longint lcu_header_cycle [0:MAX_LCUS-1];
+
+  // a header beat is offered no earlier than the cycle before this one
+  longint header_release = 0;
+  bit stream_start [0:MAX_LCUS-1];
+
   // header against register write
   bit capture_test = 1'b0;
   bit capture_axi_reset = 1'b0;
@@ -522,6 +556,8 @@
       end
     end
 
+    flag_events();
+
     if (core_rst_n && core_high_edges > 4 && $isunknown({cur_ready, rec_ready, res_valid}))
       fail("core handshake output unknown");
 
@@ -564,6 +600,96 @@
     return (!axi_rst_n && axi_low_edges >= 2) || (axi_rst_n && axi_high_edges <= 2);
   endfunction
 
+  // surplus flag
+
+  // the row counter wraps in five bits, and a sixth bit that the wrap sets keeps rows 32 to 63 apart
+  function automatic int compared_row(input int row);
+    return row < 64 ? row : 32 + row % 32;
+  endfunction
+
+  function automatic bit surplus_row(input int row, input int height);
+    return 128 * compared_row(row) >= height;
+  endfunction
+
+  function automatic bit axi_edge_at(input longint at_edge);
+    return (at_edge % 2) == axi_phase;
+  endfunction
+
+  // a header taken: the LCU is judged by the size taken at its picture start, and sets the flag three cycles on
+  function automatic void header_taken(input int lcu, input bit picture_start);
+    int row;
+    if (picture_start) begin
+      picture_known = model_picture[13:0] != 0;
+      start_height = int'(model_picture[29:16]);
+      start_columns = (int'(model_picture[13:0]) + 127) / 128;
+      picture_lcus = 0;
+    end
+    row = picture_known ? picture_lcus / start_columns : 0;
+    picture_lcus++;
+    lcu_surplus[lcu] = picture_known && surplus_row(row, start_height);
+    lcu_header_cycle[lcu] = cycle;
+    if (lcu_surplus[lcu] || !picture_known) begin
+      set_due = cycle + 3;
+      set_due_known = picture_known;
+    end
+  endfunction
+
+  // the flag after this edge, from the headers and clear writes of earlier edges
+  function automatic void flag_events();
+    bit set_now;
+    known_before = flag_known;
+    if (!core_rst_n || (core_reset_seen && core_high_edges <= 2)) begin
+      flag_now = 1'b0;
+      flag_before = 1'b0;
+      flag_known = 1'b1;
+      set_in_last = 1'b0;
+      set_due = -1;
+      picture_known = 1'b0;
+      return;
+    end
+    set_now = cycle == set_due;
+    flag_before = flag_now;
+    if (set_now) begin
+      flag_now = 1'b1;
+      flag_known = set_due_known;
+      flag_set_cycle = cycle;
+      flag_sets++;
+    end else if (cycle == clear_write_cycle + 1 || cycle == clear_write_cycle + 2) begin
+      // set wins: a set in the cycle before is held against the clear's first cycle, and a set in its first
+      // cycle against its second
+      flag_now = set_in_last;
+      if (!set_in_last)
+        flag_known = 1'b1;
+    end
+    set_in_last = set_now;
+  endfunction
+
+  // at the address handshake of a STATUS read; at an edge where the flag changes either value is right
+  function automatic void plan_flag_read();
+    if (!flag_known || !known_before) begin
+      read_flag_mode = 0;
+    end else if (flag_now != flag_before) begin
+      read_flag_mode = 2;
+    end else begin
+      read_flag_mode = 1;
+      read_flag_expect = flag_now;
+    end
+  endfunction
+
+  function automatic void check_flag_read(input bit value);
+    case (read_flag_mode)
+      1: begin
+        flag_checked++;
+        if (value !== read_flag_expect)
+          fail($sformatf("STATUS read at cycle %0d returned surplus %0d, expected %0d (last set in cycle %0d, last clear written in cycle %0d)",
+                         read_start_cycle, value, read_flag_expect, flag_set_cycle, clear_write_cycle));
+      end
+      2: flag_either++;
+      default: flag_unchecked++;
+    endcase
+    read_flag_mode = 0;
+  endfunction
+
   task automatic accept_cur();
     int lcu;
     if (!streams_on) begin
@@ -580,6 +706,7 @@
         picture_width = int'(model_picture[13:0]);
         picture_height = int'(model_picture[29:16]);
       end
+      header_taken(lcu, cur_data[126]);
       lcus_started++;
       last_busy_change = cycle;
     end
@@ -781,6 +908,7 @@
     model_rounds = rounds_reset;
     writes_open = 0;
     reads_open = 0;
+    read_flag_mode = 0;
   endtask
 
   task automatic axi_sample();
@@ -875,8 +1003,9 @@
       case (read_address[11:2])
         10'd5: begin
           status = axi_rdata;
-          if (status[31:2] !== '0)
-            fail($sformatf("STATUS reads %h, bits [31:2] not zero", status));
+          if (status[31:3] !== '0)
+            fail($sformatf("STATUS reads %h, bits [31:3] not zero", status));
+          check_flag_read(status[2]);
           if (read_core_resets == core_resets && read_idle_change < read_start_cycle - 16
               && last_busy_change < read_start_cycle - 16 && core_rst_n)
             if (status[1] !== (lcus_started == lcus_done))
@@ -913,6 +1042,10 @@
       read_idle_change = last_busy_change;
       read_clear_change = last_clear_change;
       read_core_resets = core_resets;
+      read_axi_high = axi_high_edges;
+      read_core_high = core_high_edges;
+      if (axi_araddr[11:2] == 10'd5)
+        plan_flag_read();
     end
 
     if (aw_fire != w_fire)
@@ -933,6 +1066,10 @@
       writes_open++;
       axi_writes_done++;
       write_fire_cycle = cycle;
+      if (axi_awaddr[11:2] == 10'd5 && axi_wstrb[0] && axi_wdata[2]) begin
+        clear_write_cycle = cycle;
+        flag_clears++;
+      end
       case (axi_awaddr[11:2])
         10'd1: model_control = merge_strobes(model_control, axi_wdata, axi_wstrb, 32'h0000000F);
         10'd2: model_picture = merge_strobes(model_picture, axi_wdata, axi_wstrb, 32'h3FFF3FFF);
@@ -975,6 +1112,7 @@
         cur_data = {$urandom, $urandom, $urandom, $urandom};
         if (cur_sent < cur_total && !(cur_sent % BEATS_PER_LCU == 0 && header_hold_from >= 0
                                       && cur_sent >= header_hold_from)
+            && !(cur_sent % BEATS_PER_LCU == 0 && cycle + 1 < header_release)
             && $urandom_range(99) >= cur_gap_percent) begin
           cur_valid = 1'b1;
           cur_data = cur_mem[cur_sent];
@@ -1189,8 +1327,10 @@
     found_words = 0;
     for (int t = 0; t < MAX_QUADRANTS; t++)
       rec_open_cycle[t] = -1;
-    for (int n = 0; n < MAX_LCUS; n++)
+    for (int n = 0; n < MAX_LCUS; n++) begin
       lcu_first_word_cycle[n] = -1;
+      lcu_header_cycle[n] = -1;
+    end
   endtask
 
   task automatic set_schedule(input int mode);
@@ -1223,8 +1363,8 @@
     logic [31:0] data;
     repeat (32) @(negedge clk);
     axi_read(12'h014, data);
-    if (data !== 32'h2)
-      fail($sformatf("STATUS reads %h at the end of the case, expected 2 (idle)", data));
+    if (data[1:0] !== 2'b10)
+      fail($sformatf("STATUS reads %h at the end of the case, expected idle with no hash clear", data));
     axi_read(12'h018, data);
     if (data !== lcu_total)
       fail($sformatf("LCU_COUNT reads %0d at the end of the case, expected %0d", data, lcu_total));
@@ -1261,7 +1401,193 @@
              name, res_count, exact_words, legal_words, found_words, cycle - run_start_cycle);
   endtask
 
+  // streams made in the bench: no predictors, every enable off and one round a block, so that every result
+  // word is empty and only its fields are checked; stream_start marks the LCUs that start a picture
+  task automatic make_stream(input string name, input int width, input int height, input int lcus);
+    int lcu_in_picture;
+    case_name = name;
+    for (int i = 0; i < 16; i++)
+      meta[i] = 0;
+    lcu_total = lcus;
+    cur_total = lcus * BEATS_PER_LCU;
+    rec_total = lcus * 1024 - 256;
+    res_total = lcus * WORDS_PER_LCU;
+    meta[0] = width;
+    meta[1] = height;
+    meta[2] = 16;
+    meta[3] = 1;
+    meta[4] = 0;
+    meta[5] = cur_total;
+    meta[6] = rec_total;
+    meta[7] = res_total;
+    meta[8] = lcus;
+    meta[9] = 16;
+    case_pixels = 16;
+    case_exact = 1'b0;
+    case_columns = (width + 127) / 128;
+    for (int n = 0; n < lcus; n++) begin
+      cur_mem[n * BEATS_PER_LCU] = {1'b0, stream_start[n], 126'b0};
+      for (int i = 1; i < BEATS_PER_LCU; i++)
+        cur_mem[n * BEATS_PER_LCU + i] = {$urandom, $urandom, $urandom, $urandom};
+    end
+    for (int i = 0; i < rec_total; i++)
+      rec_mem[i] = {$urandom, $urandom, $urandom, $urandom};
+    lcu_in_picture = 0;
+    for (int n = 0; n < lcus; n++) begin
+      if (stream_start[n])
+        lcu_in_picture = 0;
+      lcu_first[n] = n - lcu_in_picture;
+      lcu_column[n] = lcu_in_picture % case_columns;
+      lcu_row[n] = lcu_in_picture / case_columns;
+      lcu_in_picture++;
+    end
+  endtask
+
+  task automatic start_stream(input longint budget);
+    set_schedule(SCHEDULE_EARLY);
+    streams_restart();
+    program_case();
+    streams_start(budget);
+  endtask
+
+  task automatic finish_stream();
+    wait_case_done();
+    cycle_limit = 0;
+    check_idle();
+  endtask
+
+  // header steering
+
+  // hold LCU n's header until the engine would take it
+  task automatic header_ready(input int lcu);
+    header_hold_from = lcu * BEATS_PER_LCU;
+    wait (cur_sent == lcu * BEATS_PER_LCU);
+    @(negedge clk);
+    while (!cur_ready)
+      @(negedge clk);
+  endtask
+
+  // offer the held header so that it is taken in cycle at, and hold the next one
+  task automatic header_at(input int lcu, input longint at);
+    header_release = at;
+    header_hold_from = (lcu + 1) * BEATS_PER_LCU;
+  endtask
+
+  task automatic header_check(input int lcu, input longint at);
+    wait (cur_sent > lcu * BEATS_PER_LCU);
+    if (lcu_header_cycle[lcu] != at)
+      fail($sformatf("header of LCU %0d aimed at cycle %0d, taken in cycle %0d", lcu, at, lcu_header_cycle[lcu]));
+  endtask
+
+  // AXI accesses steered to an edge: the request is raised as many AXI cycles ahead as the slave took for the
+  // requests before, and the response is taken at once
+
+  task automatic axi_read_at(input logic [11:0] address, input longint at_edge, output logic [31:0] data,
+                             output longint taken);
+    int waited;
+    @(negedge clk);
+    if (!axi_edge_at(at_edge) || cycle > at_edge - 2 * request_latency)
+      fail($sformatf("read of %h cannot be steered to edge %0d from cycle %0d", address, at_edge, cycle));
+    while (cycle < at_edge - 2 * request_latency)
+      @(negedge clk);
+    axi_araddr = address;
+    axi_arvalid = 1'b1;
+    axi_rready = 1'b1;
+    taken = -1;
+    data = 'x;
+    waited = 0;
+    while (waited < 400) begin
+      axi_step();
+      if (ar_fire) begin
+        taken = cycle;
+        axi_arvalid = 1'b0;
+      end
+      if (r_fire) begin
+        data = r_data_seen;
+        break;
+      end
+      waited++;
+    end
+    if (taken < 0 || waited >= 400)
+      fail($sformatf("steered read of %h not answered", address));
+    axi_arvalid = 1'b0;
+    axi_rready = 1'b0;
+  endtask
+
+  task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
+                              input longint at_edge, output longint taken);
+    int waited;
+    @(negedge clk);
+    if (!axi_edge_at(at_edge) || cycle > at_edge - 2 * write_latency)
+      fail($sformatf("write to %h cannot be steered to edge %0d from cycle %0d", address, at_edge, cycle));
+    while (cycle < at_edge - 2 * write_latency)
+      @(negedge clk);
+    axi_awaddr = address;
+    axi_wdata = data;
+    axi_wstrb = strobes;
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    axi_bready = 1'b1;
+    taken = -1;
+    waited = 0;
+    while (waited < 400 && !axi_abort) begin
+      axi_step();
+      if (aw_fire && w_fire) begin
+        taken = cycle;
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+      end
+      if (b_fire)
+        break;
+      waited++;
+    end
+    if (taken < 0 || (waited >= 400 && !axi_abort))
+      fail($sformatf("steered write to %h not answered", address));
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    axi_bready = 1'b0;
+  endtask
+
+  // two STATUS reads, the first taken at an edge and the second as soon after it as the slave allows
+  task automatic read_pair(input longint at_edge, output logic [31:0] data [0:1], output longint taken [0:1]);
+    int count;
+    int waited;
+    @(negedge clk);
+    if (!axi_edge_at(at_edge) || cycle > at_edge - 2 * request_latency)
+      fail($sformatf("read pair cannot be steered to edge %0d from cycle %0d", at_edge, cycle));
+    while (cycle < at_edge - 2 * request_latency)
+      @(negedge clk);
+    axi_araddr = 12'h014;
+    axi_arvalid = 1'b1;
+    axi_rready = 1'b1;
+    taken = '{-1, -1};
+    data = '{'x, 'x};
+    count = 0;
+    waited = 0;
+    while (count < 2 && waited < 400) begin
+      axi_step();
+      if (ar_fire) begin
+        taken[taken[0] < 0 ? 0 : 1] = cycle;
+        axi_arvalid = taken[1] < 0;
+      end
+      if (r_fire)
+        data[count++] = r_data_seen;
+      waited++;
+    end
+    if (count < 2)
+      fail("steered read pair not answered");
+    axi_arvalid = 1'b0;
+    axi_rready = 1'b0;
+  endtask
+
+  // the first AXI edge at or after a cycle
+  function automatic longint axi_edge_from(input longint from);
+    return axi_edge_at(from) ? from : from + 1;
+  endfunction
+
   task automatic finish_bench();
+    $display("surplus flag: %0d sets, %0d clears written, %0d STATUS reads checked in bit 2, %0d at an edge where it changes, %0d not checked",
+             flag_sets, flag_clears, flag_checked, flag_either, flag_unchecked);
     if (errors == 0)
       $display("BENCH PASS");
     else begin
@@ -1969,8 +2295,8 @@
       end
       begin
         axi_read(12'h014, data);
-        if (data !== 32'h0)
-          fail($sformatf("STATUS reads %h in the first cycle after the surplus LCU, expected 0 (busy)", data));
+        if (data[1:0] !== 2'b00)
+          fail($sformatf("STATUS reads %h in the first cycle after the surplus LCU, expected busy", data));
       end
     join
 
@@ -1985,7 +2311,422 @@
              cycle - run_start_cycle);
   endtask
 
+  // surplus flag runs
+
+  task automatic picture_size(input int width, input int height);
+    axi_write(12'h008, {2'b00, 14'(height), 2'b00, 14'(width)});
+  endtask
+
+  task automatic expect_flag(input bit value, input string where);
+    logic [31:0] data;
+    axi_read(12'h014, data);
+    if (data[2] !== value)
+      fail($sformatf("%s: STATUS reads %h, surplus expected %0d", where, data, value));
+  endtask
+
+  // LCU n's header taken, and the cycle after its set
+  task automatic wait_set(input int lcu);
+    wait (cur_sent > lcu * BEATS_PER_LCU);
+    wait (cycle > lcu_header_cycle[lcu] + 4);
+  endtask
+
+  // what a read at an edge after a header must return: 0 up to the edge that ends cycle n + 2, and 1 from the
+  // edge that ends n + 4 on; -1 for either
+  function automatic int after_header(input longint header, input longint at_edge, input bit surplus);
+    if (!surplus || at_edge <= header + 2)
+      return 0;
+    return at_edge == header + 3 ? -1 : 1;
+  endfunction
+
+  // what a read must return around a clear written at edge w: 1 up to w, 0 from the edge that ends the clear's
+  // AXI cycle
+  function automatic int after_clear(input longint written, input longint at_edge);
+    return at_edge <= written ? 1 : 0;
+  endfunction
+
+  // each read is judged at the edge where its address was taken, wherever it was aimed
+  function automatic void judge_aimed(input string what, input int want, input longint at_edge, input bit boundary,
+                                      input logic value);
+    aimed_reads++;
+    if (boundary)
+      boundary_reads++;
+    if (want >= 0 && value !== want[0])
+      fail($sformatf("%s: STATUS read at edge %0d returned surplus %0d, expected %0d", what, at_edge, value, want));
+  endfunction
+
+  // a surplus header aimed at cycle n, with STATUS read at n + offset and as soon after that as the slave allows.
+  // the boundary edges are n + 2 to n + 4.
+  task automatic aimed_set(input int lcu, input int offset);
+    longint at;
+    longint header;
+    longint taken [0:1];
+    logic [31:0] data [0:1];
+    header_ready(lcu);
+    at = cycle + 16;
+    if (!axi_edge_at(at + offset))
+      at++;
+    header_at(lcu, at);
+    read_pair(at + offset, data, taken);
+    wait (cur_sent > lcu * BEATS_PER_LCU);
+    header = lcu_header_cycle[lcu];
+    for (int i = 0; i < 2; i++)
+      if (taken[i] >= 0)
+        judge_aimed($sformatf("LCU %0d header in cycle %0d", lcu, header),
+                    after_header(header, taken[i], lcu_surplus[lcu]), taken[i],
+                    taken[i] >= header + 2 && taken[i] <= header + 4, data[i][2]);
+    $display("%s: LCU %0d header in cycle %0d (aimed at %0d), STATUS read %0d and %0d cycles after it returned surplus %0d and %0d",
+             case_name, lcu, header, at, taken[0] - header, taken[1] - header, data[0][2], data[1][2]);
+  endtask
+
+  // a clear written at edge w with STATUS read at w + offset and as soon after that as the slave allows. the
+  // boundary edges are w and w + 2.
+  task automatic aimed_clear(input int offset);
+    longint target;
+    longint written;
+    longint taken [0:1];
+    logic [31:0] data [0:1];
+    target = axi_edge_from(cycle + 16);
+    fork
+      axi_write_at(12'h014, 32'h4, 4'hF, target, written);
+      read_pair(target + offset, data, taken);
+    join
+    if (written < 0)
+      return;
+    for (int i = 0; i < 2; i++)
+      if (taken[i] >= 0)
+        judge_aimed($sformatf("clear written at edge %0d", written), after_clear(written, taken[i]), taken[i],
+                    taken[i] == written || taken[i] == written + 2, data[i][2]);
+    $display("%s: clear written at edge %0d (aimed at %0d), STATUS read %0d and %0d cycles after it returned surplus %0d and %0d",
+             case_name, written, target, taken[0] - written, taken[1] - written, data[0][2], data[1][2]);
+  endtask
+
+  // pictures of 2,160, 4,096 and 4,320 lines in one stream, each followed by LCUs below it. the reads around
+  // each set and clear cover the last edge of the old value and the first of the new at both AXI phases.
+  task automatic run_flag_rows();
+    int heights [0:2];
+    int first [0:2];
+    int rows [0:2];
+    int set_offsets [0:3];
+    int clear_offsets [0:3];
+    int lcus;
+    int below;
+    int k;
+    heights = '{2160, 4096, 4320};
+    set_offsets = '{1, 3, 2, 0};
+    clear_offsets = '{-2, 0, -2, 0};
+    lcus = 0;
+    for (int p = 0; p < 3; p++) begin
+      first[p] = lcus;
+      rows[p] = (heights[p] + 127) / 128;
+      lcus += rows[p] + (p == 0 ? 2 : 1);
+    end
+    for (int n = 0; n < lcus; n++)
+      stream_start[n] = n == first[0] || n == first[1] || n == first[2];
+    make_stream("flag_rows", 128, heights[0], lcus);
+    header_hold_from = -1;
+    start_stream(7000 * lcus + 20000);
+    k = 0;
+    for (int p = 0; p < 3; p++) begin
+      below = first[p] + rows[p];
+
+      // the next picture's size, once this picture has taken its own
+      header_hold_from = below * BEATS_PER_LCU;
+      wait (cur_sent > first[p] * BEATS_PER_LCU);
+      if (p < 2)
+        picture_size(128, heights[p + 1]);
+
+      // no row of the picture sets the flag, rows 32 and 33 of 4,320 lines among them
+      poll_on = 1'b1;
+      wait_set(below - 1);
+      poll_stop();
+      expect_flag(1'b0, $sformatf("%0d lines, rows 0 to %0d taken", heights[p], rows[p] - 1));
+
+      for (int n = below; n < (p + 1 < 3 ? first[p + 1] : lcus); n++) begin
+        aimed_set(n, set_offsets[k]);
+        if (!lcu_surplus[n])
+          fail($sformatf("LCU %0d in row %0d of %0d lines not taken as surplus", n, n - first[p], heights[p]));
+        aimed_clear(clear_offsets[k]);
+        k++;
+      end
+    end
+    header_hold_from = -1;
+    finish_stream();
+    $display("flag_rows: %0d LCUs, %0d cycles, %0d aimed STATUS reads judged, %0d of them on a boundary edge", lcus,
+             cycle - run_start_cycle, aimed_reads, boundary_reads);
+  endtask
+
+  // PICTURE_SIZE rewritten after a picture start and before a later header of that picture
+  task automatic run_flag_rewrite();
+    for (int n = 0; n < 5; n++)
+      stream_start[n] = n == 0 || n == 2 || n == 4;
+    make_stream("flag_rewrite", 128, 256, 5);
+    header_hold_from = BEATS_PER_LCU;
+    start_stream(60000);
+
+    // 256 lines rewritten to 128 before row 1, which the live register would make surplus
+    wait (cur_sent > 0);
+    picture_size(128, 128);
+    axi_check(12'h008);
+    header_hold_from = 2 * BEATS_PER_LCU;
+    wait_set(1);
+    expect_flag(1'b0, "row 1 of 256 lines taken after PICTURE_SIZE was rewritten to 128 lines");
+
+    // 128 lines rewritten to 256 before row 1, which the live register would keep from flagging
+    header_hold_from = 3 * BEATS_PER_LCU;
+    wait (cur_sent > 2 * BEATS_PER_LCU);
+    picture_size(128, 256);
+    header_hold_from = 4 * BEATS_PER_LCU;
+    wait_set(3);
+    expect_flag(1'b1, "row 1 of 128 lines taken after PICTURE_SIZE was rewritten to 256 lines");
+    axi_write(12'h014, 32'h4);
+    expect_flag(1'b0, "cleared");
+
+    // the next picture takes 256 lines, and its row 0 leaves the flag clear
+    header_hold_from = -1;
+    finish_stream();
+    expect_flag(1'b0, "row 0 of the next picture taken");
+  endtask
+
+  // every LCU of a picture of height 0 is surplus; the next header is held while the flag is worked on
+  task automatic flag_stream(input string name, input int lcus);
+    for (int n = 0; n < lcus; n++)
+      stream_start[n] = n == 0;
+    make_stream(name, 128, 0, lcus);
+    header_hold_from = BEATS_PER_LCU;
+    start_stream(8000 * lcus + 20000);
+    wait_set(0);
+    expect_flag(1'b1, "LCU 0 of a picture of height 0 taken");
+  endtask
+
+  task automatic run_flag_clear();
+    longint target;
+    longint written;
+    longint taken;
+    logic [31:0] data;
+    flag_stream("flag_clear", 3);
+
+    // a read in the write's own AXI cycle returns the flag as it was
+    target = axi_edge_from(cycle + 8);
+    fork
+      axi_write_at(12'h014, 32'h4, 4'hF, target, written);
+      axi_read_at(12'h014, target, data, taken);
+    join
+    if (written != target || taken != target || data[2] !== 1'b1)
+      fail($sformatf("clear written at AXI edge %0d, read at %0d returned surplus %0d, expected 1", written, taken, data[2]));
+    expect_flag(1'b0, "after a clear");
+
+    // a read in the next AXI cycle returns the cleared flag
+    header_hold_from = 2 * BEATS_PER_LCU;
+    wait_set(1);
+    expect_flag(1'b1, "LCU 1 taken");
+    target = axi_edge_from(cycle + 8);
+    fork
+      axi_write_at(12'h014, 32'h4, 4'hF, target, written);
+      axi_read_at(12'h014, target + 2, data, taken);
+    join
+    if (written != target || taken != target + 2 || data[2] !== 1'b0)
+      fail($sformatf("clear written at AXI edge %0d, read at %0d returned surplus %0d, expected 0", written, taken, data[2]));
+    $display("flag_clear: clear written at AXI edge %0d, read at edge %0d returned surplus %0d", written, taken, data[2]);
+
+    // bits [1:0] of the address are ignored, and byte 0 alone carries bit 2
+    header_hold_from = -1;
+    wait_set(2);
+    expect_flag(1'b1, "LCU 2 taken");
+    axi_write(12'h017, 32'h0000_0004, 4'b0001);
+    expect_flag(1'b0, "after a clear written to 0x017 with byte 0 alone");
+    finish_stream();
+  endtask
+
+  task automatic run_flag_writes();
+    logic [11:0] address [0:9];
+    logic [31:0] data [0:9];
+    logic [3:0] strobes [0:9];
+    flag_stream("flag_writes", 2);
+    address = '{12'h014, 12'h014, 12'h014, 12'h014, 12'h000, 12'h018, 12'h01C, 12'h414, 12'h814, 12'h00C};
+    data = '{32'h0, 32'hFFFF_FFFB, 32'h4, 32'hFFFF_FFFF, 32'h4, 32'h4, 32'h4, 32'h4, 32'h4, 32'h4};
+    strobes = '{4'hF, 4'hF, 4'b1110, 4'b1110, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF};
+    for (int i = 0; i < 10; i++) begin
+      axi_write(address[i], data[i], strobes[i]);
+      expect_flag(1'b1, $sformatf("after %h written to %h with strobes %b", data[i], address[i], strobes[i]));
+    end
+    axi_write(12'h00C, meta[2]);
+    axi_write(12'h014, 32'h4);
+    expect_flag(1'b0, "after a clear");
+    header_hold_from = -1;
+    finish_stream();
+  endtask
+
+  // a read raised while the register file is still held, taken as early as its request latency allows
+  task automatic read_after_axi_reset(input logic [11:0] address, output logic [31:0] data);
+    axi_araddr = address;
+    axi_arvalid = 1'b1;
+    do
+      axi_step();
+    while (!ar_fire);
+    axi_arvalid = 1'b0;
+    axi_rready = 1'b1;
+    do
+      axi_step();
+    while (!r_fire);
+    axi_rready = 1'b0;
+    data = r_data_seen;
+    if (read_axi_high != 2 + request_latency)
+      fail($sformatf("read of %h taken at AXI edge %0d after the reset port rose, where the reset ends at edge 2 and requests take %0d",
+                     address, read_axi_high, request_latency));
+  endtask
+
+  // a core reset of four cycles, with a read taken at the first AXI edge after it ends
+  task automatic core_reset_and_read(input logic [11:0] address, output logic [31:0] data);
+    longint taken;
+    @(negedge clk);
+    fork
+      core_reset(4);
+      axi_read_at(address, axi_edge_from(cycle + 8), data, taken);
+    join
+    if (read_core_high < 3 || read_core_high > 4)
+      fail($sformatf("read of %h taken %0d core edges after the core reset port rose, not in the first AXI cycle after the reset",
+                     address, read_core_high));
+  endtask
+
+  task automatic run_flag_resets();
+    logic [31:0] data;
+    logic [11:0] first;
+    logic [11:0] second;
+    longint target;
+    longint written;
+    string kind;
+    flag_stream("flag_resets", 2);
+    for (int k = 0; k < 6; k++) begin
+      if (k >= 3)
+        flag_stream("flag_resets", 2);
+
+      // in mid-traffic, with the flag set
+      poll_on = 1'b1;
+      repeat (200 + $urandom_range(400)) @(negedge clk);
+      poll_stop();
+      first = k % 2 == 0 ? 12'h014 : 12'h000;
+      second = k % 2 == 0 ? 12'h000 : 12'h014;
+      case (k / 2)
+        0: begin
+          kind = "AXI reset alone";
+          axi_reset(4);
+          read_after_axi_reset(first, data);
+        end
+        1: begin
+          kind = "core reset alone";
+          core_reset_and_read(first, data);
+          streams_on = 1'b0;
+        end
+        default: begin
+          kind = "both resets";
+          both_resets();
+          streams_on = 1'b0;
+          read_after_axi_reset(first, data);
+        end
+      endcase
+      axi_check(second);
+      axi_read(12'h014, data);
+      if (data[2] !== (k / 2 == 0))
+        fail($sformatf("%s: STATUS reads %h", kind, data));
+      $display("flag_resets: %s, %h read first, STATUS %h", kind, first, data);
+      if (k < 2)
+        program_case();
+    end
+
+    // a clear taken just before an AXI reset still acts
+    flag_stream("flag_resets", 2);
+    target = axi_edge_from(cycle + 8);
+    fork
+      axi_write_at(12'h014, 32'h4, 4'hF, target, written);
+      begin
+        wait (cycle == target);
+        axi_reset(4);
+      end
+    join
+    read_after_axi_reset(12'h014, data);
+    if (written != target || data[2] !== 1'b0)
+      fail($sformatf("clear written at AXI edge %0d before an AXI reset: STATUS reads %h", written, data));
+    program_case();
+    header_hold_from = -1;
+    finish_stream();
+  endtask
+
+  // a clear written so that the set falls in the first or the second core cycle of the clear's AXI cycle, in the
+  // cycle before it, or two cycles before; STATUS is read at the edge that ends the clear's AXI cycle. meetings
+  // counts them in that order.
+  task automatic run_flag_meet();
+    int meetings [0:3];
+    int set_from_write [0:3];
+    int want [0:3];
+    bit ends_set [0:3];
+    longint target;
+    longint at;
+    longint written;
+    longint taken;
+    logic [31:0] data;
+    meetings = '{0, 0, 0, 0};
+    set_from_write = '{1, 2, 0, -1};
+    want = '{1, -1, -1, 0};
+    ends_set = '{1'b1, 1'b1, 1'b0, 1'b0};
+    flag_stream("flag_meet", 5);
+    axi_write(12'h014, 32'h4);
+    expect_flag(1'b0, "cleared before the meetings");
+    for (int kind = 0; kind < 4; kind++) begin
+      header_ready(kind + 1);
+      target = axi_edge_from(cycle + 16);
+      at = target + set_from_write[kind] - 3;
+      header_at(kind + 1, at);
+      fork
+        axi_write_at(12'h014, 32'h4, 4'hF, target, written);
+        axi_read_at(12'h014, target + 2, data, taken);
+      join
+      header_check(kind + 1, at);
+      if (lcu_header_cycle[kind + 1] == at && written == target && taken == target + 2) begin
+        meetings[kind]++;
+        if (want[kind] >= 0 && data[2] !== want[kind][0])
+          fail($sformatf("set in cycle %0d, clear written at edge %0d: the read at edge %0d returned surplus %0d, expected %0d",
+                         at + 3, written, taken, data[2], want[kind]));
+        $display("flag_meet: set in cycle %0d, clear written at edge %0d, read at edge %0d returned surplus %0d",
+                 at + 3, written, taken, data[2]);
+      end else begin
+        fail($sformatf("meeting %0d missed: header in cycle %0d, aimed at %0d; clear written at edge %0d, aimed at %0d; read at %0d",
+                       kind, lcu_header_cycle[kind + 1], at, written, target, taken));
+      end
+      expect_flag(ends_set[kind], "after a set met a clear");
+      if (ends_set[kind]) begin
+        axi_write(12'h014, 32'h4);
+        expect_flag(1'b0, "cleared after a meeting");
+      end
+    end
+    $display("flag_meet: %0d sets in the first core cycle of a clear, %0d in the second, %0d in the cycle before, %0d two cycles before",
+             meetings[0], meetings[1], meetings[2], meetings[3]);
+    if (meetings[0] == 0 || meetings[1] == 0 || meetings[2] == 0 || meetings[3] == 0)
+      fail("a set did not meet a clear in each core cycle of its AXI cycle and in the two cycles before");
+    header_hold_from = -1;
+    finish_stream();
+  endtask
+
+  // a test that follows another in the same run starts from both resets and the bench's defaults
+  task automatic fresh_start();
+    poll_stop();
+    streams_on = 1'b0;
+    cycle_limit = 0;
+    header_hold_from = -1;
+    header_release = 0;
+    cur_gap_percent = 0;
+    rec_gap_percent = 0;
+    res_ready_percent = 100;
+    res_stall_enable = 1'b0;
+    capture_test = 1'b0;
+    capture_axi_reset = 1'b0;
+    range_test = 1'b0;
+    both_resets();
+    wait (core_rst_n && axi_rst_n);
+    wait (!clear_running);
+  endtask
+
   initial begin
+    int part_start;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -2006,7 +2747,22 @@
     $display("test %s, seed %0d, period %0.3f ns, AXI phase %0d", test_name, seed, period_ns, axi_phase);
 
     power_up();
-    case (test_name)
+
+    // a run can hold several tests joined by '+', each after the one before from a reset of both domains
+    part_start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i < test_name.len() && test_name.getc(i) != "+")
+        continue;
+      if (part_start > 0)
+        fresh_start();
+      run_test(test_name.substr(part_start, i - 1));
+      part_start = i + 1;
+    end
+    finish_bench();
+  end
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": begin
         run_case("workload", SCHEDULE_EARLY, 1'b1);
         report_workload();
@@ -2041,9 +2797,14 @@
       "schedule": run_schedule();
       "range": run_range();
       "surplus": run_surplus();
-      default: fail($sformatf("unknown test %s", test_name));
+      "flag_rows": run_flag_rows();
+      "flag_rewrite": run_flag_rewrite();
+      "flag_clear": run_flag_clear();
+      "flag_meet": run_flag_meet();
+      "flag_writes": run_flag_writes();
+      "flag_resets": run_flag_resets();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    finish_bench();
-  end
+  endtask
 
 endmodule
