diff -ruN a/rtl/engine_control.sv b/rtl/engine_control.sv
--- a/rtl/engine_control.sv	2026-12-26 05:46:52.601124548 +0000
+++ b/rtl/engine_control.sv	2026-12-26 05:47:48.161912412 +0000
@@ -38,6 +38,9 @@
   input  logic [1:0]               r_valid,
   input  logic                     front_end_wake,
   input  logic                     front_end_busy,
+  input  logic                     scale_write,
+  input  logic                     scale_buffer,
+  input  logic [7:0]               scale_data,
 
   // gemv
   output logic                     matrix_allow,
@@ -51,6 +54,7 @@
   input  logic                     tail_done,
   input  logic                     tail_buffer,
   input  logic                     matrix_done,
+  input  logic                     result_nonfinite,
   input  logic                     w_tlast_early,
   input  logic                     w_tlast_missing,
   input  logic                     gemv_wake,
@@ -70,6 +74,13 @@
   logic [BLOCK_COUNT_W-1:0] blocks [2];
   logic [LENGTH_W-1:0]      descriptor_length [2];
   logic [ROWS_TOTAL_W-1:0]  descriptor_rows_total [2];
+  logic [1:0]               buffer_nonfinite;
+
+  // matrices between their last column and their finish
+  logic [2:0]               finishing_nonfinite;
+  logic [1:0]               finishing_count;
+  logic [2:0]               finishing_shifted;
+  logic [1:0]               finishing_slot;
 
   // status
   logic                     vector_open;
@@ -103,7 +114,8 @@
   );
 
   assign config_busy = config_capture || config_acknowledge;
-  assign cfg_clear = config_word[ERROR_W-1:0];
+  assign cfg_clear = {config_word[CONFIG_CLEAR_NONFINITE +: NONFINITE_W],
+                       config_word[CONFIG_CLEAR +: FRAMING_W]};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -115,8 +127,11 @@
       cfg_tag <= '0;
     end else if (config_capture) begin
       configured <= 1'b1;
-      {cfg_enable, cfg_length, cfg_rows_total, cfg_epsilon, cfg_tag}
-        <= config_word[CONFIG_W-1:ERROR_W];
+      cfg_enable <= config_word[CONFIG_ENABLE];
+      cfg_length <= config_word[CONFIG_LENGTH +: LENGTH_W];
+      cfg_rows_total <= config_word[CONFIG_ROWS_TOTAL +: ROWS_TOTAL_W];
+      cfg_epsilon <= config_word[CONFIG_EPSILON +: 32];
+      cfg_tag <= config_word[CONFIG_TAG +: 8];
     end
   end
 
@@ -198,6 +213,43 @@
     end
   end
 
+  // Mark a buffer non-finite when a block scale of 0xFF is written for it, and clear the
+  // mark when a vector starts into it.
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      buffer_nonfinite <= '0;
+    end else begin
+      for (int b = 0; b < 2; b++) begin
+        if (vector_start && vector_buffer == b[0]) begin
+          buffer_nonfinite[b] <= 1'b0;
+        end else if (scale_write && scale_buffer == b[0] && scale_data == 8'hFF) begin
+          buffer_nonfinite[b] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // Take the buffer's mark for the matrix at its last column, because the next vector may
+  // clear it before the matrix finishes. Matrices finish in order, so entry 0 is the oldest.
+  assign finishing_shifted = matrix_done ? {1'b0, finishing_nonfinite[2:1]} : finishing_nonfinite;
+  assign finishing_slot = finishing_count - {1'b0, matrix_done};
+
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      finishing_nonfinite <= '0;
+      finishing_count <= '0;
+    end else begin
+      for (int m = 0; m < 3; m++) begin
+        if (columns_done && finishing_slot == m[1:0]) begin
+          finishing_nonfinite[m] <= buffer_nonfinite[matrix_buffer];
+        end else begin
+          finishing_nonfinite[m] <= finishing_shifted[m];
+        end
+      end
+      finishing_count <= finishing_count + {1'b0, columns_done} - {1'b0, matrix_done};
+    end
+  end
+
   // count vectors and matrices
   always_ff @(posedge gclk) begin
     if (rst) begin
@@ -227,6 +279,8 @@
   assign error_events[ERR_A_TLAST_MISSING] = a_tlast_missing;
   assign error_events[ERR_W_TLAST_EARLY] = w_tlast_early;
   assign error_events[ERR_W_TLAST_MISSING] = w_tlast_missing;
+  assign error_events[ERR_X_NONFINITE] = matrix_done && finishing_nonfinite[0];
+  assign error_events[ERR_R_NONFINITE] = matrix_done && result_nonfinite;
   assign error_clear = config_capture ? cfg_clear : '0;
 
   always_ff @(posedge clk) begin
@@ -250,8 +304,13 @@
   end
 
   // form the status word
-  assign status_current = {configured, busy_seen, last_tag, vectors_started,
-                           matrices_finished, error_flags};
+  assign status_current[STATUS_ERROR +: FRAMING_W] = error_flags[FRAMING_W-1:0];
+  assign status_current[STATUS_FINISHED +: 8] = matrices_finished;
+  assign status_current[STATUS_STARTED +: 8] = vectors_started;
+  assign status_current[STATUS_TAG +: 8] = last_tag;
+  assign status_current[STATUS_BUSY] = busy_seen;
+  assign status_current[STATUS_CONFIGURED] = configured;
+  assign status_current[STATUS_ERROR_NONFINITE +: NONFINITE_W] = error_flags[ERROR_W-1:FRAMING_W];
   assign status_differs = status_current != status_word;
 
   // send the status when it changes and once after every configuration word
@@ -309,4 +368,11 @@
   tail_after_columns: assert property (@(posedge clk) disable iff (rst)
     clock_on && tail_done |-> tail_pending[tail_buffer]);
 
+  // Check the store of finishing matrices. Three is the most that the result FIFO's credits
+  // allow between a last column and the finish.
+  finishing_store_room: assert property (@(posedge clk) disable iff (rst)
+    clock_on && columns_done |-> finishing_count != 2'd3);
+  finishing_store_filled: assert property (@(posedge clk) disable iff (rst)
+    matrix_done |-> finishing_count != 2'd0);
+
 endmodule
diff -ruN a/rtl/gemv.sv b/rtl/gemv.sv
--- a/rtl/gemv.sv	2026-12-26 05:46:52.601509881 +0000
+++ b/rtl/gemv.sv	2026-12-26 05:48:06.809645127 +0000
@@ -35,6 +35,7 @@
   output logic                      tail_done,
   output logic                      tail_buffer,
   output logic                      matrix_done,
+  output logic                      result_nonfinite,
   output logic                      w_tlast_early,
   output logic                      w_tlast_missing,
 
@@ -304,21 +305,22 @@
 
   // queue and send result beats
   result_egress u_egress (
-    .clk          (clk),
-    .gclk         (gclk),
-    .rst          (rst),
-    .clock_on     (clock_on),
-    .beat_valid   (beat_valid),
-    .beat_data    (result_beat),
-    .beat_last    (result_last),
-    .strip_reserve(strip_reserve),
-    .credit_ok    (credit_ok),
-    .r_tdata      (r_tdata),
-    .r_tvalid     (r_tvalid),
-    .r_tlast      (r_tlast),
-    .r_tready     (r_tready),
-    .matrix_done  (matrix_done),
-    .busy         (egress_busy)
+    .clk             (clk),
+    .gclk            (gclk),
+    .rst             (rst),
+    .clock_on        (clock_on),
+    .beat_valid      (beat_valid),
+    .beat_data       (result_beat),
+    .beat_last       (result_last),
+    .strip_reserve   (strip_reserve),
+    .credit_ok       (credit_ok),
+    .r_tdata         (r_tdata),
+    .r_tvalid        (r_tvalid),
+    .r_tlast         (r_tlast),
+    .r_tready        (r_tready),
+    .matrix_done     (matrix_done),
+    .result_nonfinite(result_nonfinite),
+    .busy            (egress_busy)
   );
 
   assign busy = ingress_busy || broadcast_busy || bank_busy || accumulate_busy
diff -ruN a/rtl/nqg.sv b/rtl/nqg.sv
--- a/rtl/nqg.sv	2026-12-26 05:46:52.601792130 +0000
+++ b/rtl/nqg.sv	2026-12-26 05:48:03.539000295 +0000
@@ -94,6 +94,7 @@
   logic                     tail_done;
   logic                     tail_buffer;
   logic                     matrix_done;
+  logic                     result_nonfinite;
   logic                     w_tlast_early;
   logic                     w_tlast_missing;
   logic                     gemv_wake;
@@ -184,6 +185,9 @@
     .r_valid           (r_valid),
     .front_end_wake    (front_end_wake),
     .front_end_busy    (front_end_busy),
+    .scale_write       (scale_write),
+    .scale_buffer      (scale_write_address[7]),
+    .scale_data        (scale_write_data),
     .matrix_allow      (matrix_allow),
     .matrix_buffer     (matrix_buffer),
     .matrix_length     (matrix_length),
@@ -195,6 +199,7 @@
     .tail_done         (tail_done),
     .tail_buffer       (tail_buffer),
     .matrix_done       (matrix_done),
+    .result_nonfinite  (result_nonfinite),
     .w_tlast_early     (w_tlast_early),
     .w_tlast_missing   (w_tlast_missing),
     .gemv_wake         (gemv_wake),
@@ -307,6 +312,7 @@
     .tail_done        (tail_done),
     .tail_buffer      (tail_buffer),
     .matrix_done      (matrix_done),
+    .result_nonfinite (result_nonfinite),
     .w_tlast_early    (w_tlast_early),
     .w_tlast_missing  (w_tlast_missing),
     .pair_read        (pair_read),
diff -ruN a/rtl/nqg_pkg.sv b/rtl/nqg_pkg.sv
--- a/rtl/nqg_pkg.sv	2026-12-26 05:46:52.601852463 +0000
+++ b/rtl/nqg_pkg.sv	2026-12-26 05:47:35.720264217 +0000
@@ -38,10 +38,35 @@
   localparam logic [31:0] EPSILON_RESET = 32'h3727C5AC;
 
   // error flags
-  localparam int ERROR_W = 4;
+  localparam int ERROR_W = 6;
   localparam int ERR_A_TLAST_EARLY = 0;
   localparam int ERR_A_TLAST_MISSING = 1;
   localparam int ERR_W_TLAST_EARLY = 2;
   localparam int ERR_W_TLAST_MISSING = 3;
+  localparam int ERR_X_NONFINITE = 4;
+  localparam int ERR_R_NONFINITE = 5;
+
+  // Flags 3:0 keep their bits at the bottom of both crossing words, and flags 5:4, which
+  // came later, sit above the top field, so that no earlier field moves.
+  localparam int FRAMING_W = 4;
+  localparam int NONFINITE_W = ERROR_W - FRAMING_W;
+
+  // configuration word fields
+  localparam int CONFIG_CLEAR = 0;
+  localparam int CONFIG_TAG = 4;
+  localparam int CONFIG_EPSILON = 12;
+  localparam int CONFIG_ROWS_TOTAL = 44;
+  localparam int CONFIG_LENGTH = 60;
+  localparam int CONFIG_ENABLE = 73;
+  localparam int CONFIG_CLEAR_NONFINITE = 74;
+
+  // status word fields
+  localparam int STATUS_ERROR = 0;
+  localparam int STATUS_FINISHED = 4;
+  localparam int STATUS_STARTED = 12;
+  localparam int STATUS_TAG = 20;
+  localparam int STATUS_BUSY = 28;
+  localparam int STATUS_CONFIGURED = 29;
+  localparam int STATUS_ERROR_NONFINITE = 30;
 
 endpackage
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-26 05:46:52.601957961 +0000
+++ b/rtl/register_file.sv	2026-12-26 05:47:52.212953430 +0000
@@ -235,12 +235,18 @@
     end else begin
       send_pending <= (send_pending && !config_load)
                    || core_write
-                   || (status_capture && !status_word[STATUS_W-1]);
+                   || (status_capture && !status_word[STATUS_CONFIGURED]);
     end
   end
 
   assign config_load = send_pending && config_idle;
-  assign config_next = {enable, length, rows_total, epsilon, tag, clear_mask};
+  assign config_next[CONFIG_CLEAR +: FRAMING_W] = clear_mask[FRAMING_W-1:0];
+  assign config_next[CONFIG_TAG +: 8] = tag;
+  assign config_next[CONFIG_EPSILON +: 32] = epsilon;
+  assign config_next[CONFIG_ROWS_TOTAL +: ROWS_TOTAL_W] = rows_total;
+  assign config_next[CONFIG_LENGTH +: LENGTH_W] = length;
+  assign config_next[CONFIG_ENABLE] = enable;
+  assign config_next[CONFIG_CLEAR_NONFINITE +: NONFINITE_W] = clear_mask[ERROR_W-1:FRAMING_W];
 
   handshake_source #(
     .WIDTH(CONFIG_W)
@@ -275,8 +281,13 @@
       status_error <= '0;
     end else if (status_capture) begin
       status_valid <= 1'b1;
-      {status_configured, status_busy, status_tag, status_started, status_finished,
-       status_error} <= status_word;
+      status_configured <= status_word[STATUS_CONFIGURED];
+      status_busy <= status_word[STATUS_BUSY];
+      status_tag <= status_word[STATUS_TAG +: 8];
+      status_started <= status_word[STATUS_STARTED +: 8];
+      status_finished <= status_word[STATUS_FINISHED +: 8];
+      status_error <= {status_word[STATUS_ERROR_NONFINITE +: NONFINITE_W],
+                       status_word[STATUS_ERROR +: FRAMING_W]};
     end
   end
 
diff -ruN a/rtl/result_egress.sv b/rtl/result_egress.sv
--- a/rtl/result_egress.sv	2026-12-26 05:46:52.602115156 +0000
+++ b/rtl/result_egress.sv	2026-12-26 05:47:57.391433958 +0000
@@ -26,6 +26,7 @@
   input  logic        r_tready,
 
   output logic        matrix_done,
+  output logic        result_nonfinite,
   output logic        busy
 );
 
@@ -47,6 +48,11 @@
   logic                 drain;
   logic                 done_event;
   logic                 done_pending;
+  logic                 beat_nonfinite;
+  logic [2:0]           matrix_nonfinite;
+  logic [1:0]           produced_count;
+  logic [2:0]           matrix_shifted;
+  logic [1:0]           matrix_slot;
 
   assign empty = count == '0;
 
@@ -135,6 +141,44 @@
   end
 
   assign matrix_done = (done_pending || done_event) && clock_on;
+
+  // find an infinity or NaN in any lane of a produced beat
+  always_comb begin
+    beat_nonfinite = 1'b0;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (beat_data[16*lane+7 +: 8] == 8'hFF) begin
+        beat_nonfinite = beat_valid;
+      end
+    end
+  end
+
+  // Keep a bit per matrix from its first produced beat to its finish, in matrix order.
+  // Entries below produced_count are complete, and the entry at produced_count collects
+  // the matrix in production. Taking the beats as they enter leaves r_tready's load as
+  // it was, and every produced beat is accepted before its matrix finishes.
+  assign matrix_shifted = matrix_done ? {1'b0, matrix_nonfinite[2:1]} : matrix_nonfinite;
+  assign matrix_slot = produced_count - {1'b0, matrix_done};
+
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      matrix_nonfinite <= '0;
+      produced_count <= '0;
+    end else begin
+      for (int m = 0; m < 3; m++) begin
+        matrix_nonfinite[m] <= matrix_shifted[m] || (beat_nonfinite && matrix_slot == m[1:0]);
+      end
+      produced_count <= produced_count + {1'b0, beat_valid && beat_last} - {1'b0, matrix_done};
+    end
+  end
+
+  assign result_nonfinite = matrix_nonfinite[0];
   assign busy = !empty || committed != '0 || r_tvalid || spare_valid || done_pending;
 
+  // Check the per-matrix store. With three matrices produced and unfinished, the credits
+  // hold back the next strip, so no beat arrives.
+  result_store_room: assert property (@(posedge clk) disable iff (rst)
+    clock_on && beat_valid |-> produced_count != 2'd3);
+  result_store_filled: assert property (@(posedge clk) disable iff (rst)
+    matrix_done |-> produced_count != 2'd0);
+
 endmodule
