--- a/tb/fdeq_lane_tb.sv
+++ b/tb/fdeq_lane_tb.sv
@@ -42,8 +42,7 @@
   localparam logic [11:0] COEF = 12'h800;
   localparam logic [31:0] ID_VALUE = 32'h4644_5131;
   localparam logic [31:0] MATRIX_MASK = 32'h1FFF_1FFF;
-  localparam logic [31:0] IDENTITY_ROW0 = 32'h0000_0400;
-  localparam logic [31:0] IDENTITY_ROW1 = 32'h0400_0000;
+  localparam logic [31:0] RESET_ROW = 32'h0000_0000;
   localparam logic [31:0] CORE_RESET_BIT = 32'h8;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -180,6 +179,14 @@
   int frame_error_offset = 0;
   bit counters_cleared = 1'b0;
 
+  // Matrix rows written since the full reset, and the first commits after it
+  logic [1:0] rows_written = 2'b00;
+  logic [1:0] first_commit_rows = 2'b00;
+  int first_commit_accept = NEVER;
+  int full_commit_accept = NEVER;
+  int zero_blocks = 0;
+  int one_row_blocks = 0;
+
   // AXI requests and results
   bit write_request = 1'b0;
   logic [11:0] write_address;
@@ -249,9 +256,19 @@
     return int'(block_table[block * epoch_count + epoch][63 - 16 * unit -: 16]);
   endfunction
 
+  // Give the rows that a block takes from the commits after the full reset, by the copy rule of may_advance
+  function automatic logic [1:0] rows_taken(input int block);
+    if (block_cycle[block] > full_commit_accept - COPY_CYCLE) return 2'b11;
+    if (block_cycle[block] > first_commit_accept - COPY_CYCLE) return first_commit_rows;
+    return 2'b00;
+  endfunction
+
+  // Expect zero in out_i where row 0 is still at its reset value, and in out_q where row 1 is
   function automatic logic [39:0] expected_beat(input int block, input int epoch, input int beat);
     int beat_set = int'(block_table[block * epoch_count][95:80]);
-    return expect_beats[(beat_set * epoch_count + epoch) * BEATS + beat];
+    logic [1:0] rows = rows_taken(block);
+    logic [39:0] mask = {{10{rows[0]}}, {10{rows[1]}}, {10{rows[0]}}, {10{rows[1]}}};
+    return expect_beats[(beat_set * epoch_count + epoch) * BEATS + beat] & mask;
   endfunction
 
   function automatic logic [31:0] parameter_word(input int index);
@@ -350,6 +367,14 @@
         event_totals[unit] = event_totals[unit] + block_events(next_block, epoch, unit);
       end
     end
+
+    // Count the blocks that left with a matrix row at zero
+    // The case's matrix events stand for them too, because the identity rows of the matrix run never saturate.
+    if (rows_taken(next_block) == 2'b00) begin
+      zero_blocks++;
+    end else if (rows_taken(next_block) != 2'b11) begin
+      one_row_blocks++;
+    end
     blocks_checked++;
     next_block++;
     collecting = 1'b0;
@@ -525,6 +550,20 @@
       change_accept[write_epoch] = write_accept_cycle;
       change_address[write_epoch] = write_address;
     end
+
+    // Note the rows written and the first commits after the full reset
+    if (write_strobe == 4'hF) begin
+      if (write_address == MATRIX0) rows_written[0] = 1'b1;
+      if (write_address == MATRIX1) rows_written[1] = 1'b1;
+      if (write_address == MATRIX_COMMIT && first_commit_accept == NEVER) begin
+        first_commit_accept = write_accept_cycle;
+        first_commit_rows = rows_written;
+      end
+      if (write_address == MATRIX_COMMIT && rows_written == 2'b11 && full_commit_accept == NEVER) begin
+        full_commit_accept = write_accept_cycle;
+      end
+    end
+
     to_drive_point();
     s_axi_awvalid = 1'b0;
     s_axi_wvalid = 1'b0;
@@ -688,8 +727,8 @@
     to_drive_point();
     read_expect(ID, ID_VALUE, '1);
     read_expect(STATUS, 32'h0, 32'hFFFF_FFF7);
-    read_expect(MATRIX0, IDENTITY_ROW0, '1);
-    read_expect(MATRIX1, IDENTITY_ROW1, '1);
+    read_expect(MATRIX0, RESET_ROW, '1);
+    read_expect(MATRIX1, RESET_ROW, '1);
     read_expect(MATRIX_COMMIT, 32'h0, '1);
     for (int unit = 0; unit < 5; unit++) begin
       read_expect(FRAME_ERRORS + 12'(4 * unit), 32'h0, '1);
@@ -699,8 +738,8 @@
     swap_page(1, 0);
     load_page(1);
 
-    // Leave an identity set to the reset value, so that the first blocks check the committed reset value
-    if (matrix_word(0, 0) != IDENTITY_ROW0 || matrix_word(0, 1) != IDENTITY_ROW1) begin
+    // Commit both rows before the first sample, except in the matrix run, which starts at the reset value
+    if (test_name != "matrix") begin
       write_matrix(0, 0);
     end
   endtask
@@ -831,6 +870,12 @@
     if (test_name == "workload") begin
       check_throughput();
     end
+    if (test_name == "matrix") begin
+      $display("run matrix: %0d blocks left with the matrix at zero, %0d with one row", zero_blocks, one_row_blocks);
+      if (zero_blocks == 0 || one_row_blocks == 0) begin
+        report_error("no block left with the matrix at zero, or none with one row");
+      end
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1231,10 +1276,23 @@
 
   task automatic run_matrix();
     int presented;
+
+    // Stage row 0 alone, and let the first blocks leave with the matrix at its reset value
+    write_register(MATRIX0, matrix_word(0, 0), 0);
     fork
       play_stream();
     join_none
 
+    // Commit it once block 6 has started, after blocks 0 and 1 have copied the matrix
+    wait (blocks_played > 6);
+    write_register(MATRIX_COMMIT, 32'h0, 0);
+    read_expect(MATRIX1, RESET_ROW, '1);
+
+    // Commit row 1 once block 7 has started, so that out_q stays zero on the blocks between
+    write_register(MATRIX1, matrix_word(0, 1), 0);
+    wait (blocks_played > 7);
+    write_register(MATRIX_COMMIT, 32'h0, 0);
+
     // Stage MATRIX0 while blocks flow; reads show it, and the output keeps the committed matrix
     wait_marker(1);
     write_register(MATRIX0, matrix_word(1, 0), 0);
