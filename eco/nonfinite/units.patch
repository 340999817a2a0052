diff -ruN a/tests/unit/ctl_engine_control_tb.sv b/tests/unit/ctl_engine_control_tb.sv
--- a/tests/unit/ctl_engine_control_tb.sv	2026-12-26 05:46:52.607060239 +0000
+++ b/tests/unit/ctl_engine_control_tb.sv	2026-12-26 05:58:55.405217499 +0000
@@ -75,6 +75,10 @@
   logic        front_end_busy = 1'b0;
   logic        gemv_wake = 1'b0;
   logic        gemv_busy = 1'b0;
+  logic        scale_write = 1'b0;
+  logic        scale_buffer = 1'b0;
+  logic [7:0]  scale_data = '0;
+  logic        result_nonfinite = 1'b0;
 
   reset_sync u_core_reset (
     .clk    (clk),
@@ -132,6 +136,9 @@
     .r_valid           (r_valid),
     .front_end_wake    (front_end_wake),
     .front_end_busy    (front_end_busy),
+    .scale_write       (scale_write),
+    .scale_buffer      (scale_buffer),
+    .scale_data        (scale_data),
     .matrix_allow      (matrix_allow),
     .matrix_buffer     (matrix_buffer),
     .matrix_length     (matrix_length),
@@ -143,6 +150,7 @@
     .tail_done         (events[TAIL_DONE]),
     .tail_buffer       (tail_buffer),
     .matrix_done       (events[MATRIX_DONE]),
+    .result_nonfinite  (result_nonfinite),
     .w_tlast_early     (events[W_TLAST_EARLY]),
     .w_tlast_missing   (events[W_TLAST_MISSING]),
     .gemv_wake         (gemv_wake),
@@ -271,6 +279,70 @@
     @(posedge clk);
   endtask
 
+  // write one block scale of a buffer, held for two gated cycles as a waiting write would be
+  task automatic write_scale(input bit buffer, input logic [7:0] value);
+    #1;
+    front_end_busy = 1'b1;
+    while (!clock_on) begin
+      @(posedge clk);
+    end
+    @(posedge gclk);
+    #1;
+    scale_write = 1'b1;
+    scale_buffer = buffer;
+    scale_data = value;
+    repeat (2) @(posedge gclk);
+    #1;
+    scale_write = 1'b0;
+    scale_buffer = !buffer;
+    scale_data = 8'hFF;
+    front_end_busy = 1'b0;
+    @(posedge clk);
+  endtask
+
+  // a one-block vector with the given block scale
+  task automatic load_scaled_vector(input logic [7:0] value);
+    bit buffer;
+    buffer = vector_buffer;
+    check(vector_allow, "vector refused");
+    fire(bit_of(VECTOR_START));
+    write_scale(buffer, value);
+    fire(bit_of(BLOCK_DONE) | bit_of(VECTOR_DONE));
+  endtask
+
+  // the finish of a matrix, with the result side's bit for it
+  task automatic finish_matrix(input bit nonfinite);
+    result_nonfinite = nonfinite;
+    fire(bit_of(MATRIX_DONE));
+    result_nonfinite = 1'b0;
+  endtask
+
+  // A non-finite flag may rise only at the edge that counts a finished matrix.
+  logic [ERROR_W-1:0] flags_seen = '0;
+  logic [7:0]         finished_seen = '0;
+
+  always @(negedge clk) begin
+    logic [ERROR_W-1:0] flags;
+    logic [7:0] finished;
+    flags = u_engine_control.error_flags;
+    finished = u_engine_control.matrices_finished;
+    if (rst_n && !rst && (flags[ERR_R_NONFINITE:ERR_X_NONFINITE]
+                          & ~flags_seen[ERR_R_NONFINITE:ERR_X_NONFINITE]) != '0) begin
+      check(finished != finished_seen, $sformatf("flags %b rose without a finished matrix", flags));
+    end
+    flags_seen = flags;
+    finished_seen = finished;
+  end
+
+  // record clears that reach the core while the root gate is closed
+  logic [1:0] closed_clears = '0;
+
+  always @(posedge clk) begin
+    if (!rst && u_engine_control.config_capture && !clock_on) begin
+      closed_clears |= u_engine_control.cfg_clear[ERR_R_NONFINITE:ERR_X_NONFINITE];
+    end
+  end
+
   // core copy against the APB registers
   task automatic check_copies(input string when);
     logic [31:0] value;
@@ -578,6 +650,159 @@
       expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS after presetn at another ratio");
     end
 
+    // non-finite flags from the buffers' scales and the result side
+    $display("ctl_engine_control: non-finite flags");
+    clk_half = 454;
+    pclk_half = 5000;
+    pulse_resets(1'b1, 1'b1);
+    settle();
+    settle();
+    configure(32, 32, 5);
+    tail_buffer = 1'b0;
+    r_valid = 2'b11;
+
+    // vector n finite, vector n+1 non-finite loaded while matrix n runs, and the last column
+    // of n+1 in the cycle in which n finishes
+    load_scaled_vector(8'h7F);
+    fire(bit_of(MATRIX_START));
+    load_scaled_vector(8'hFF);
+    fire(bit_of(COLUMNS_DONE));
+    tail_buffer = 1'b0;
+    fire(bit_of(TAIL_DONE));
+    fire(bit_of(MATRIX_START));
+    fire(bit_of(COLUMNS_DONE) | bit_of(MATRIX_DONE));
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after finite matrix n");
+    expect_register(ADDR_COUNTS, 32'h0000_0102, "COUNTS after matrix n");
+    tail_buffer = 1'b1;
+    fire(bit_of(TAIL_DONE));
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR before matrix n+1 finishes");
+    finish_matrix(1'b0);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0010, "ERROR after non-finite matrix n+1");
+    expect_register(ADDR_COUNTS, 32'h0000_0202, "COUNTS after matrix n+1");
+
+    // clear with the engine idle and the root gate closed
+    check(!clock_on, "gate open while idle");
+    write_register(ADDR_ERROR, 32'h0000_0010);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing bit 4 while idle");
+
+    // three matrices between their last column and their finish; the buffer of the first is
+    // loaded again before it finishes
+    load_scaled_vector(8'hFF);
+    load_scaled_vector(8'h10);
+    fire(bit_of(MATRIX_START));
+    fire(bit_of(COLUMNS_DONE));
+    tail_buffer = 1'b0;
+    fire(bit_of(TAIL_DONE));
+    load_scaled_vector(8'h10);
+    fire(bit_of(MATRIX_START));
+    fire(bit_of(COLUMNS_DONE));
+    tail_buffer = 1'b1;
+    fire(bit_of(TAIL_DONE));
+    fire(bit_of(MATRIX_START));
+    fire(bit_of(COLUMNS_DONE));
+    tail_buffer = 1'b0;
+    fire(bit_of(TAIL_DONE));
+    check(u_engine_control.finishing_count == 2'd3, "three matrices not held");
+    finish_matrix(1'b0);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0010, "ERROR after the first of three");
+    write_register(ADDR_ERROR, 32'h0000_0030);
+    settle();
+    finish_matrix(1'b1);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after the second of three");
+    write_register(ADDR_ERROR, 32'h0000_0020);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing bit 5");
+    finish_matrix(1'b1);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after the third of three");
+    expect_register(ADDR_COUNTS, 32'h0000_0505, "COUNTS after five matrices");
+    check(!clock_on, "gate open while idle");
+    write_register(ADDR_ERROR, 32'h0000_0020);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing bit 5 while idle");
+    check(closed_clears == 2'b11, $sformatf("clears %b arrived with the gate closed", closed_clears));
+
+    // a clear and a new event of each flag in one cycle
+    load_scaled_vector(8'hFF);
+    fire(bit_of(MATRIX_START));
+    fire(bit_of(COLUMNS_DONE));
+    tail_buffer = 1'b1;
+    fire(bit_of(TAIL_DONE));
+    finish_matrix(1'b1);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR with both flags");
+    load_scaled_vector(8'hFF);
+    fire(bit_of(MATRIX_START));
+    fire(bit_of(COLUMNS_DONE));
+    tail_buffer = 1'b0;
+    fire(bit_of(TAIL_DONE));
+    front_end_busy = 1'b1;
+    fork
+      begin
+        write_register(ADDR_ERROR, 32'h0000_0030);
+      end
+      begin
+        @(posedge u_engine_control.config_capture);
+        @(negedge clk);
+        events[MATRIX_DONE] = 1'b1;
+        result_nonfinite = 1'b1;
+        @(posedge gclk);
+        #1;
+        check(u_engine_control.matrices_finished == 8'd7, "matrix not counted in the clear cycle");
+        events[MATRIX_DONE] = 1'b0;
+        result_nonfinite = 1'b0;
+      end
+    join
+    front_end_busy = 1'b0;
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR bits 5:4 set again in their clear cycle");
+    write_register(ADDR_ERROR, 32'h0000_0020);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0010, "ERROR after clearing bit 5 alone");
+
+    // a finish pulse that waits for the gate counts once
+    write_register(ADDR_ERROR, 32'h0000_0010);
+    settle();
+    load_scaled_vector(8'h00);
+    fire(bit_of(MATRIX_START));
+    fire(bit_of(COLUMNS_DONE));
+    tail_buffer = 1'b1;
+    fire(bit_of(TAIL_DONE));
+    result_nonfinite = 1'b1;
+    fire_and_close(bit_of(MATRIX_DONE));
+    result_nonfinite = 1'b0;
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after a finish in the last open cycle");
+    expect_register(ADDR_COUNTS, 32'h0000_0808, "COUNTS after eight matrices");
+    write_register(ADDR_ERROR, 32'h0000_0010);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR bit 5 kept by a clear of bit 4");
+
+    // presetn keeps the flags in the core, and the APB side shows them again with the next word
+    pulse_resets(1'b0, 1'b1);
+    while (prst) begin
+      @(posedge pclk);
+    end
+    @(posedge pclk);
+    #1;
+    check(u_register_file.status_error == '0, "APB flags kept over presetn");
+    check(u_engine_control.error_flags[ERR_R_NONFINITE], "presetn cleared the core's flag");
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after presetn and the next status word");
+
+    // rst_n clears them
+    pulse_resets(1'b1, 1'b0);
+    settle();
+    settle();
+    check(u_engine_control.error_flags == '0, "flags kept over rst_n");
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after rst_n");
+
     if (errors == 0) begin
       $display("ctl_engine_control: PASS");
     end else begin
diff -ruN a/tests/unit/ctl_register_file_tb.sv b/tests/unit/ctl_register_file_tb.sv
--- a/tests/unit/ctl_register_file_tb.sv	2026-12-26 05:46:52.607128847 +0000
+++ b/tests/unit/ctl_register_file_tb.sv	2026-12-26 05:59:35.525605482 +0000
@@ -103,7 +103,8 @@
     if (config_capture && !rst) begin
       words_received++;
       last_config = config_word;
-      clears_received = clears_received | config_word[ERROR_W-1:0];
+      clears_received = clears_received | {config_word[CONFIG_CLEAR_NONFINITE +: NONFINITE_W],
+                                           config_word[CONFIG_CLEAR +: FRAMING_W]};
     end
   end
 
@@ -184,7 +185,14 @@
   function automatic logic [CONFIG_W-1:0] expected_config(
     input logic enable, input logic [12:0] length, input logic [15:0] rows_total,
     input logic [31:0] epsilon, input logic [7:0] tag);
-    return {enable, length, rows_total, epsilon, tag, 4'b0000};
+    return {2'b00, enable, length, rows_total, epsilon, tag, 4'b0000};
+  endfunction
+
+  // a status word in its field order, flags 5:4 above the configured bit
+  function automatic logic [STATUS_W-1:0] status(
+    input logic configured, input logic busy, input logic [7:0] tag, input logic [7:0] started,
+    input logic [7:0] finished, input logic [ERROR_W-1:0] flags);
+    return {flags[5:4], configured, busy, tag, started, finished, flags[3:0]};
   endfunction
 
   initial begin
@@ -277,30 +285,53 @@
     write_register(12'h014, 32'h0000_0004, 1'b0);
     write_register(12'h014, 32'hFFFF_FFF8, 1'b0);
     settle();
-    check(clears_received == 4'b1101, $sformatf("clears %b", clears_received));
-    check(last_config[3:0] == 4'b1100,
+    check(clears_received == 6'b111101, $sformatf("clears %b", clears_received));
+    check(last_config[3:0] == 4'b1100 && last_config[75:74] == 2'b11,
           "a clear request repeated in a later word");
     write_register(12'h000, 32'd1, 1'b0);
     settle();
-    check(last_config[3:0] == 4'b0000, "a clear request repeated after it was sent");
+    check(last_config[3:0] == 4'b0000 && last_config[75:74] == 2'b00,
+          "a clear request repeated after it was sent");
+    check(last_config[73:4] == expected_config(1'b1, 13'd32, 16'd32, 32'h3F80_0000, 8'd4) >> 4,
+          "a clear moved a configuration field");
+    clears_received = '0;
+    write_register(12'h014, 32'h0000_0020, 1'b0);
+    settle();
+    check(clears_received == 6'b100000 && last_config[75:74] == 2'b10,
+          $sformatf("clear of bit 5 alone: clears %b", clears_received));
+    write_register(12'h014, 32'h0000_0010, 1'b0);
+    settle();
+    check(last_config[75:74] == 2'b01 && last_config[3:0] == 4'b0000, "clear of bit 4 alone");
 
     // status: nothing shows until a word arrives, then it shows as sent
     $display("ctl_register_file: status words");
     read_register(12'h018, 32'd0, 1'b0);
     count = words_received;
-    send_status({1'b1, 1'b1, 8'hC3, 8'h12, 8'h34, 4'b1010});
+    send_status(status(1'b1, 1'b1, 8'hC3, 8'h12, 8'h34, 6'b001010));
     read_register(12'h018, 32'h0000_C307, 1'b0);
     read_register(12'h01C, 32'h0000_3412, 1'b0);
     read_register(12'h014, 32'h0000_000A, 1'b0);
     check(words_received == count, "configured status caused a configuration word");
 
+    // the non-finite flags read at 5:4 and are not taken for the configured bit
+    send_status(status(1'b1, 1'b0, 8'h5C, 8'h21, 8'h43, 6'b100000));
+    read_register(12'h014, 32'h0000_0020, 1'b0);
+    read_register(12'h018, 32'h0000_5C03, 1'b0);
+    read_register(12'h01C, 32'h0000_4321, 1'b0);
+    send_status(status(1'b1, 1'b0, 8'h5C, 8'h21, 8'h44, 6'b010001));
+    read_register(12'h014, 32'h0000_0011, 1'b0);
+    read_register(12'h01C, 32'h0000_4421, 1'b0);
+    settle();
+    check(words_received == count, "a status with flags 5:4 caused a configuration word");
+
     // a status with no configuration makes the APB side send one
-    send_status({1'b0, 1'b0, 8'h00, 8'h00, 8'h00, 4'b0000});
+    send_status(status(1'b0, 1'b0, 8'h00, 8'h00, 8'h00, 6'b110000));
     settle();
     check(words_received == count + 1, "no configuration sent for an unconfigured core");
     check(last_config == expected_config(1'b1, 13'd32, 16'd32, 32'h3F80_0000, 8'd4),
           "resent configuration");
     read_register(12'h018, 32'h0000_0001, 1'b0);
+    read_register(12'h014, 32'h0000_0030, 1'b0);
 
     // presetn alone: values return to reset, status hidden, reset word sent
     $display("ctl_register_file: presetn alone");
diff -ruN a/tests/unit/ctl_top_tb.sv b/tests/unit/ctl_top_tb.sv
--- a/tests/unit/ctl_top_tb.sv	2026-12-26 05:46:52.607189521 +0000
+++ b/tests/unit/ctl_top_tb.sv	2026-12-26 06:07:32.426678995 +0000
@@ -93,20 +93,32 @@
   int unsigned result_wrong = 0;
 
   bit started = 1'b0;
+  bit check_values = 1'b1;
+  int unsigned ready_limit = '1;
 
   always @(negedge clk) begin
+    r_tready = result_beats < ready_limit;
     if (started && r_tvalid && r_tready) begin
       result_beats++;
       if (r_tlast) begin
         result_last++;
       end
-      if (r_tdata != {4{16'h4200}}) begin
+      if (check_values && r_tdata != {4{16'h4200}}) begin
         $display("ctl_top: result %h at %0t ps", r_tdata, $time);
         result_wrong++;
       end
     end
   end
 
+  // record the non-finite events of each finished matrix
+  logic [1:0] finish_flags [$];
+
+  always @(posedge clk) begin
+    if (!u_dut.rst && u_dut.matrix_done) begin
+      finish_flags.push_back(u_dut.u_engine_control.error_events[ERR_R_NONFINITE:ERR_X_NONFINITE]);
+    end
+  end
+
   // APB master
   task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                      output logic [31:0] read_data, output logic error);
@@ -151,12 +163,17 @@
 
   // a vector of ones, d = 32, cut short by abort
   bit abort = 1'b0;
+  int special_beat = -1;
+  logic [15:0] special_value = 16'h7F80;
 
   task automatic send_vector();
     for (int beat = 0; beat < 8 && !abort; beat++) begin
       @(negedge clk);
       a_tvalid = 1'b1;
       a_tdata = {4{16'h3F80}};
+      if (beat == special_beat) begin
+        a_tdata[63:48] = special_value;
+      end
       a_tlast = beat == 7;
       while (!a_tready && !abort) begin
         @(negedge clk);
@@ -169,6 +186,8 @@
   endtask
 
   // a 32 x 32 matrix of ones with unit row scales
+  int nan_weight_beat = -1;
+
   task automatic send_matrix();
     localparam int STRIP_BEATS = HEADER_BEATS + 32 / COLUMNS_PER_BEAT;
     localparam int MATRIX_BEATS = (32 / ROWS) * STRIP_BEATS;
@@ -176,6 +195,9 @@
       @(negedge clk);
       w_tvalid = 1'b1;
       w_tdata = (beat % STRIP_BEATS < HEADER_BEATS) ? {16{16'h3F80}} : {32{8'h38}};
+      if (beat == nan_weight_beat) begin
+        w_tdata[7:0] = 8'h7F;
+      end
       w_tlast = beat == MATRIX_BEATS - 1;
       while (!w_tready) begin
         @(negedge clk);
@@ -314,6 +336,100 @@
     expect_register(ADDR_LENGTH, 32'd1024, "LENGTH after presetn");
     check(!a_tready, "vector accepted with ENABLE = 0 after presetn");
 
+    // non-finite vector n+1 loaded while matrix n runs; the runtime reads and clears after n
+    $display("ctl_top: non-finite flags");
+    write_register(ADDR_LENGTH, 32);
+    write_register(ADDR_ROWS_TOTAL, 32);
+    write_register(ADDR_CONTROL, 1);
+    settle();
+    check_values = 1'b0;
+    result_beats = 0;
+    result_last = 0;
+    finish_flags.delete();
+    ready_limit = 8;
+    fork
+      begin
+        send_vector();
+        special_beat = 7;
+        send_vector();
+        special_beat = -1;
+      end
+      repeat (2) send_matrix();
+    join
+    wait_results(8);
+    settle();
+    expect_register(ADDR_COUNTS, 32'h0000_0304, "COUNTS after matrix n");
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after finite matrix n");
+    write_register(ADDR_ERROR, 32'h0000_0030);
+    settle();
+    ready_limit = '1;
+    wait_results(16);
+    settle();
+    expect_register(ADDR_COUNTS, 32'h0000_0404, "COUNTS after matrix n+1");
+    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR after non-finite matrix n+1");
+    check(finish_flags.size() == 2 && finish_flags[0] == 2'b00 && finish_flags[1] == 2'b11,
+          "flags not raised by the finish of matrix n+1");
+
+    // a NaN weight raises R_NONFINITE alone, and a clear with the gate closed reaches the flags
+    check(!u_dut.clock_on, "root gate open while idle");
+    write_register(ADDR_ERROR, 32'h0000_0030);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after a clear while idle");
+    nan_weight_beat = 30;
+    fork
+      send_vector();
+      send_matrix();
+    join
+    nan_weight_beat = -1;
+    wait_results(24);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after a NaN weight");
+    check(!u_dut.clock_on, "root gate open after a flagged matrix");
+    write_register(ADDR_ERROR, 32'h0000_0020);
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing bit 5 while idle");
+
+    // three matrices wait between their last column and their finish, one beat short of the
+    // first finish
+    finish_flags.delete();
+    ready_limit = 24 + 7;
+    fork
+      begin
+        special_beat = 0;
+        send_vector();
+        special_beat = -1;
+        send_vector();
+        special_beat = 3;
+        special_value = 16'hFFC0;
+        send_vector();
+        special_beat = -1;
+        special_value = 16'h7F80;
+      end
+      repeat (3) send_matrix();
+    join
+    repeat (200) @(posedge clk);
+    check(u_dut.u_engine_control.finishing_count == 2'd3, "three matrices not held");
+    check(u_dut.u_gemv.u_egress.produced_count == 2'd3, "three produced matrices not held");
+    ready_limit = '1;
+    wait_results(48);
+    settle();
+    check(finish_flags.size() == 3 && finish_flags[0] == 2'b11 && finish_flags[1] == 2'b00
+          && finish_flags[2] == 2'b11, "flags of three held matrices");
+    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR after three held matrices");
+
+    // presetn keeps the flags in the core; rst_n clears them
+    presetn = 1'b0;
+    #70000;
+    presetn = 1'b1;
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR after presetn");
+    rst_n = 1'b0;
+    #70000;
+    rst_n = 1'b1;
+    settle();
+    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after rst_n");
+    check_values = 1'b1;
+
     settle();
     if (errors == 0) begin
       $display("ctl_top: PASS");
diff -ruN a/tests/unit/gemv_tb.sv b/tests/unit/gemv_tb.sv
--- a/tests/unit/gemv_tb.sv	2026-12-26 05:46:52.607688757 +0000
+++ b/tests/unit/gemv_tb.sv	2026-12-26 06:05:27.914168414 +0000
@@ -15,6 +15,8 @@
     bit special;
     int early_beat;
     bit drop_last;
+    bit nan_weight;
+    bit nan_vector;
   } matrix_config_t;
 
   typedef struct {
@@ -57,6 +59,7 @@
   logic         tail_done;
   logic         tail_buffer;
   logic         matrix_done;
+  logic         result_nonfinite;
   logic         w_tlast_early;
   logic         w_tlast_missing;
   logic         pair_read;
@@ -113,6 +116,10 @@
   int             gate_drop_percent = 0;
   int             abort_after = 0;
   int             run_start = 0;
+  bit             accepted_nonfinite = 0;
+  bit             finished_nonfinite [$];
+  int             nonfinite_count = 0;
+  int             stored_max = 0;
 
   // engine model state
   logic [1:0]     loaded;
@@ -186,6 +193,7 @@
       vector_scales[m][b] = 8'($urandom_range(110, 140));
       if (c.special && b == 1) vector_scales[m][b] = 8'h00;
       if (c.special && m % 2 == 1 && b == blocks_per_row - 1) vector_scales[m][b] = 8'hFF;
+      if (c.nan_vector && b == 0) vector_scales[m][b] = 8'hFF;
     end
     if (c.special) begin
       for (int k = 0; k < 32 && k < c.d; k++) begin
@@ -201,6 +209,9 @@
         if (c.special && $urandom_range(0, 300) == 0) weights[i][k] = {1'($urandom), 7'h7F};
       end
     end
+    if (c.nan_weight) begin
+      weights[c.rows_total - 1][c.d - 1] = 8'h7F;
+    end
     beat_index = 0;
     for (int s = 0; s < strips; s++) begin
       for (int h = 0; h < HEADER_BEATS; h++) begin
@@ -447,6 +458,13 @@
       if (r_tvalid && presented < 0) presented = cycle;
       if (r_tvalid && r_tready) begin
         result_t e;
+        for (int lane = 0; lane < 4; lane++) begin
+          if (r_tdata[16*lane+7 +: 8] == 8'hFF) accepted_nonfinite = 1;
+        end
+        if (r_tlast) begin
+          finished_nonfinite.push_back(accepted_nonfinite);
+          accepted_nonfinite = 0;
+        end
         if (result_pointer >= expected.size()) begin
           $display("ERROR cycle %0d: unexpected result beat %h", cycle, r_tdata);
           errors++;
@@ -473,6 +491,22 @@
         result_pointer++;
         presented = -1;
       end
+      if (matrix_done) begin
+        if (finished_nonfinite.size() == 0) begin
+          $display("ERROR cycle %0d: matrix_done before its last result beat", cycle);
+          errors++;
+        end else begin
+          bit nonfinite;
+          nonfinite = finished_nonfinite.pop_front();
+          if (result_nonfinite !== nonfinite) begin
+            $display("ERROR cycle %0d: result_nonfinite %b at matrix_done, accepted beats give %b",
+                     cycle, result_nonfinite, nonfinite);
+            errors++;
+          end
+          if (nonfinite) nonfinite_count++;
+        end
+      end
+      if (int'(dut.u_egress.produced_count) > stored_max) stored_max = int'(dut.u_egress.produced_count);
       held_valid <= r_tvalid && !r_tready;
       held_data <= r_tdata;
       held_last <= r_tlast;
@@ -484,6 +518,78 @@
     end
   end
 
+  // result FIFO alone, with beats placed in chosen cycles
+  logic        egress_beat_valid = 1'b0;
+  logic [63:0] egress_beat_data = '0;
+  logic        egress_beat_last = 1'b0;
+  logic        egress_reserve = 1'b0;
+  logic        egress_ready = 1'b1;
+  logic        egress_credit;
+  logic [63:0] egress_data;
+  logic        egress_valid;
+  logic        egress_last;
+  logic        egress_done;
+  logic        egress_nonfinite;
+  logic        egress_busy;
+  bit          egress_expected [$];
+  int          egress_finished = 0;
+
+  result_egress u_egress_alone (
+    .clk             (clk),
+    .gclk            (clk),
+    .rst             (rst),
+    .clock_on        (1'b1),
+    .beat_valid      (egress_beat_valid),
+    .beat_data       (egress_beat_data),
+    .beat_last       (egress_beat_last),
+    .strip_reserve   (egress_reserve),
+    .credit_ok       (egress_credit),
+    .r_tdata         (egress_data),
+    .r_tvalid        (egress_valid),
+    .r_tlast         (egress_last),
+    .r_tready        (egress_ready),
+    .matrix_done     (egress_done),
+    .result_nonfinite(egress_nonfinite),
+    .busy            (egress_busy)
+  );
+
+  always @(posedge clk) begin
+    if (!rst && egress_done) begin
+      if (egress_expected.size() == 0) begin
+        $display("ERROR egress: a finish with no matrix sent");
+        errors++;
+      end else if (egress_nonfinite !== egress_expected.pop_front()) begin
+        $display("ERROR egress: matrix %0d finishes with result_nonfinite %b", egress_finished,
+                 egress_nonfinite);
+        errors++;
+      end
+      egress_finished++;
+    end
+  end
+
+  // one matrix of four beats, one a cycle, with a NaN or an infinity in the given beat (4 for
+  // none); the next matrix may follow in the next cycle
+  task automatic egress_matrix(input int nan_beat);
+    egress_expected.push_back(nan_beat < 4);
+    for (int b = 0; b < 4; b++) begin
+      @(negedge clk);
+      egress_beat_valid = 1'b1;
+      egress_beat_data = {4{16'h3F80 + 16'(b)}};
+      if (b == nan_beat) begin
+        egress_beat_data[16*b +: 16] = (b % 2 == 0) ? 16'h7FC0 : 16'hFF80;
+      end
+      egress_beat_last = (b == 3);
+      egress_reserve = (b == 0);
+    end
+  endtask
+
+  task automatic egress_stop();
+    @(negedge clk);
+    egress_beat_valid = 1'b0;
+    egress_beat_last = 1'b0;
+    egress_reserve = 1'b0;
+  endtask
+
   // clear the state of the previous test
   task automatic clear(input string name);
     config_list.delete();
@@ -506,6 +612,10 @@
     columns_count = 0;
     running = 0;
     vector_next = 0;
+    accepted_nonfinite = 0;
+    finished_nonfinite.delete();
+    nonfinite_count = 0;
+    stored_max = 0;
     $display("RUN %s", name);
   endtask
 
@@ -591,6 +701,8 @@
     c.special = 0;
     c.early_beat = -1;
     c.drop_last = 0;
+    c.nan_weight = 0;
+    c.nan_vector = 0;
     return c;
   endfunction
 
@@ -703,6 +815,70 @@
       report("special", passed);
     end
 
+    // short matrices held back by the result stream, so that three wait for their finish, with
+    // non-finite results in some of them
+    if (only == "all" || only == "nonfinite") begin
+      for (int pass = 0; pass < 2; pass++) begin
+        clear("nonfinite");
+        for (int m = 0; m < 12; m++) begin
+          c = plain(32, 32);
+          c.nan_weight = (m % 4 == 1);
+          c.nan_vector = (m % 4 == 2) || (m == 7);
+          config_list.push_back(c);
+        end
+        w_valid_percent = 100;
+        r_ready_percent = (pass == 0) ? 5 : 60;
+        r_stall_period = (pass == 0) ? 30 : 0;
+        check_latency = 0;
+        go("nonfinite", 40000, passed);
+        $display("FIGURE result_store_max %0d", stored_max);
+        if (nonfinite_count != 7 || (pass == 0 && stored_max != 3)) begin
+          $display("ERROR nonfinite: %0d non-finite matrices of 7, at most %0d held", nonfinite_count,
+                   stored_max);
+          passed = 0;
+        end
+        report("nonfinite", passed);
+      end
+    end
+
+    // the per-matrix bits of the result FIFO: a non-finite beat in the cycle of the previous
+    // matrix's finish, and three matrices held
+    if (only == "all" || only == "egress") begin
+      int errors_before;
+      clear("egress");
+      errors_before = errors;
+      rst = 1'b1;
+      repeat (4) @(posedge clk);
+      rst <= 1'b0;
+      egress_ready = 1'b1;
+      egress_finished = 0;
+      egress_matrix(4);
+      egress_matrix(0);
+      egress_matrix(4);
+      egress_matrix(3);
+      egress_stop();
+      repeat (4) @(posedge clk);
+      #0.1;
+      egress_ready = 1'b0;
+      egress_matrix(1);
+      egress_matrix(4);
+      egress_matrix(2);
+      egress_stop();
+      repeat (8) @(posedge clk);
+      if (u_egress_alone.produced_count != 2'd3) begin
+        $display("ERROR egress: %0d matrices held, expected 3", u_egress_alone.produced_count);
+        errors++;
+      end
+      #0.1;
+      egress_ready = 1'b1;
+      repeat (40) @(posedge clk);
+      if (egress_finished != 7 || egress_busy) begin
+        $display("ERROR egress: %0d of 7 matrices finished", egress_finished);
+        errors++;
+      end
+      report("egress", errors == errors_before);
+    end
+
     // random closures of the root gate while work is in flight
     if (only == "all" || only == "gating") begin
       clear("gating");
