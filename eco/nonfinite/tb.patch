diff -ruN a/tb/nqg_job_pkg.sv b/tb/nqg_job_pkg.sv
--- a/tb/nqg_job_pkg.sv	2026-12-26 07:12:14.520508687 +0000
+++ b/tb/nqg_job_pkg.sv	2026-12-26 07:12:14.525335478 +0000
@@ -87,6 +87,7 @@
     logic [7:0] elements[];
     logic [31:0] sum;
     logic [31:0] norm;
+    bit nonfinite;
 
     bit started;
     bit loaded;
@@ -141,6 +142,7 @@
       scales = new[length / BLOCK];
       elements = new[length];
       sum = 0;
+      nonfinite = 0;
       for (int b = 0; b < length / BLOCK; b++) begin
         for (int k = 0; k < BLOCK; k++) begin
           block[k] = x[BLOCK * b + k];
@@ -148,6 +150,7 @@
         scales[b] = block_scale(block);
         if (scales[b] == SCALE_NAN) begin
           sum = FP32_NAN;
+          nonfinite = 1;
           for (int k = 0; k < BLOCK; k++) begin
             elements[BLOCK * b + k] = 0;
           end
@@ -171,6 +174,8 @@
     int early_beats[$];
     bit missing_last;
     logic [15:0] expected[];
+    bit x_nonfinite;
+    bit r_nonfinite;
 
     bit started;
     longint first_cycle;
@@ -264,12 +269,20 @@
       return {expected[4 * beat + 3], expected[4 * beat + 2], expected[4 * beat + 1], expected[4 * beat]};
     endfunction
 
-    // Expected results against the vector's quantized elements, scales and r.
+    // ERROR bits 5:4 that the matrix raises when it finishes
+    function logic [1:0] nonfinite_flags();
+      return {r_nonfinite, x_nonfinite};
+    endfunction
+
+    // Expected results against the vector's quantized elements, scales and r,
+    // and the non-finite flags of the matrix.
     function void predict(vector_job vector);
       logic [31:0] partial;
       longint block_total;
       bit nan;
       int base;
+      x_nonfinite = vector.nonfinite;
+      r_nonfinite = 0;
       for (int row = 0; row < rows_total; row++) begin
         partial = 0;
         base = row * length;
@@ -283,6 +296,7 @@
           partial = fp32_add(partial, block_value(block_total, vector.scales[b], nan));
         end
         expected[row] = row_finish(partial, vector.norm, row_scales[row]);
+        r_nonfinite |= bf16_is_nonfinite(expected[row]);
       end
     endfunction
   endclass
diff -ruN a/tb/nqg_model_pkg.sv b/tb/nqg_model_pkg.sv
--- a/tb/nqg_model_pkg.sv	2026-12-26 07:12:14.520585240 +0000
+++ b/tb/nqg_model_pkg.sv	2026-12-26 07:12:14.525502150 +0000
@@ -269,6 +269,11 @@
     return upper;
   endfunction
 
+  // BF16 infinity or NaN
+  function automatic bit bf16_is_nonfinite(logic [15:0] value);
+    return value[14:7] == 8'hFF;
+  endfunction
+
   // BF16 to FP32, subnormal as zero
   function automatic logic [31:0] bf16_widen(logic [15:0] value);
     if (value[14:7] == 8'h00) begin
diff -ruN a/tb/nqg_tb.sv b/tb/nqg_tb.sv
--- a/tb/nqg_tb.sv	2026-12-26 07:12:14.520650132 +0000
+++ b/tb/nqg_tb.sv	2026-12-26 07:12:14.525599373 +0000
@@ -22,6 +22,19 @@
   localparam logic [31:0] STATUS_CONFIGURED = 32'h2;
   localparam logic [31:0] STATUS_BUSY = 32'h4;
   localparam logic [31:0] EPSILON_SMALL = 32'h3A83126F;
+  localparam int FLAG_X_NONFINITE = 4;
+  localparam int FLAG_R_NONFINITE = 5;
+  localparam logic [5:0] NONFINITE_FLAGS = 6'b11_0000;
+
+  // A status word trails an event or a clear by at most four transfers of 6 pclk periods
+  // and 6 clk cycles, and a clear reaches the core within two. The windows below are set
+  // wider than both.
+  localparam int STATUS_LAG_PCLK = 30;
+  localparam int STATUS_LAG_CLK = 30;
+  localparam int CLEAR_WINDOW_PCLK = 20;
+  localparam int CLEAR_WINDOW_CLK = 20;
+  localparam int CLOSE_BOUND_PCLK = 18;
+  localparam int CLOSE_BOUND_CLK = 22;
 
   // clocks and resets
   real period_ns = 0.909;
@@ -116,7 +129,7 @@
   int vectors_started = 0;
   int matrices_finished = 0;
   logic [7:0] last_started_tag = 8'd0;
-  logic [3:0] expected_errors = 4'd0;
+  logic [5:0] expected_errors = 6'd0;
 
   // stream traffic shape
   int a_gap_percent = 0;
@@ -124,6 +137,7 @@
   int r_stall_percent = 0;
   int r_long_stall_percent = 0;
   int r_long_stall = 0;
+  int r_credit = -1;
 
   // queues
   vector_job plan_vectors[$];
@@ -147,6 +161,20 @@
   int latency_checked = 0;
   bit trace_latency = 1'b0;
 
+  // Non-finite flags of the model over time. A flag raised while a clear of it may
+  // still be in flight is marked unsure, because either order is then allowed.
+  typedef struct {
+    realtime at;
+    logic [1:0] value;
+    logic [1:0] unsure;
+  } flag_state_t;
+  flag_state_t flag_history[$];
+  logic [1:0] flag_value = 2'b00;
+  logic [1:0] flag_unsure = 2'b00;
+  realtime flag_clear_at[2] = '{-1.0e9, -1.0e9};
+  logic [1:0] finished_flags[$];
+  int flag_reads = 0;
+
   // monitor state
   int a_watch_beat = 0;
   int w_watch_beat = 0;
@@ -167,6 +195,12 @@
   bit prev_r_last = 1'b0;
   int apb_wait_total = 0;
 
+  // non-finite runs
+  realtime last_finish_time = 0.0;
+  int part_running = -1;
+  bit flag_reader_on = 1'b0;
+  int credit_delay = -1;
+
   // Report an error and go on.
   function automatic void fail(string message);
     error_count++;
@@ -192,6 +226,122 @@
     $display("%0d ns [%s] %s", longint'($realtime), test_name, message);
   endfunction
 
+  // How long a read of ERROR may still show a status word from before an event or clear
+  function automatic realtime status_lag_ns();
+    return STATUS_LAG_PCLK * pclk_ns + STATUS_LAG_CLK * period_ns;
+  endfunction
+
+  // How long after an ERROR write its clear may still be on its way to the core
+  function automatic realtime clear_window_ns();
+    return CLEAR_WINDOW_PCLK * pclk_ns + CLEAR_WINDOW_CLK * period_ns;
+  endfunction
+
+  function automatic void flag_record();
+    flag_state_t state;
+    state.at = $realtime;
+    state.value = flag_value;
+    state.unsure = flag_unsure;
+    flag_history.push_back(state);
+    while (flag_history.size() > 2 && flag_history[1].at < $realtime - 2 * status_lag_ns()) begin
+      void'(flag_history.pop_front());
+    end
+    expected_errors[FLAG_R_NONFINITE:FLAG_X_NONFINITE] = flag_value;
+  endfunction
+
+  // A matrix finished with these flags.
+  function automatic void flag_event(logic [1:0] raised);
+    if (raised == 2'b00) begin
+      return;
+    end
+    for (int b = 0; b < 2; b++) begin
+      if (raised[b]) begin
+        flag_unsure[b] = $realtime - flag_clear_at[b] < clear_window_ns();
+        flag_value[b] = 1'b1;
+      end
+    end
+    flag_record();
+  endfunction
+
+  // An ERROR write with these clear bits completed.
+  function automatic void flag_clear(logic [1:0] mask);
+    if (mask == 2'b00) begin
+      return;
+    end
+    for (int b = 0; b < 2; b++) begin
+      if (mask[b]) begin
+        flag_value[b] = 1'b0;
+        flag_unsure[b] = 1'b0;
+        flag_clear_at[b] = $realtime;
+      end
+    end
+    flag_record();
+  endfunction
+
+  // Take a flag value read once the engine is idle, where the status has settled.
+  function automatic void flag_settle(logic [1:0] seen);
+    flag_value = seen;
+    flag_unsure = 2'b00;
+    flag_record();
+  endfunction
+
+  function automatic void flag_core_reset();
+    flag_value = 2'b00;
+    flag_unsure = 2'b00;
+    flag_clear_at = '{-1.0e9, -1.0e9};
+    flag_record();
+  endfunction
+
+  // After presetn the APB side reads 0 until the next status word arrives.
+  function automatic void flag_apb_reset();
+    logic [1:0] kept_value;
+    logic [1:0] kept_unsure;
+    kept_value = flag_value;
+    kept_unsure = flag_unsure;
+    flag_value = 2'b00;
+    flag_unsure = 2'b00;
+    flag_record();
+    flag_value = kept_value;
+    flag_unsure = kept_unsure;
+    flag_record();
+  endfunction
+
+  // Compare bits 5:4 of an ERROR read with every model state of the last status lag.
+  function automatic void check_flag_read(logic [31:0] data);
+    realtime window_start;
+    logic [1:0] seen;
+    logic [1:0] allowed;
+    string names[2] = '{"X_NONFINITE", "R_NONFINITE"};
+    window_start = $realtime - status_lag_ns();
+    seen = data[FLAG_R_NONFINITE:FLAG_X_NONFINITE];
+    flag_reads++;
+    for (int b = 0; b < 2; b++) begin
+      allowed = 2'b00;
+      for (int i = 0; i < flag_history.size(); i++) begin
+        if (i + 1 < flag_history.size() && flag_history[i + 1].at < window_start) begin
+          continue;
+        end
+        if (flag_history[i].unsure[b]) begin
+          allowed = 2'b11;
+        end else begin
+          allowed[flag_history[i].value[b]] = 1'b1;
+        end
+      end
+      if (!allowed[seen[b]]) begin
+        fail($sformatf("ERROR reads %h: %s is %b, the model allows only %b over the last %0d ns", data, names[b],
+                       seen[b], !seen[b], longint'(status_lag_ns())));
+      end
+    end
+  endfunction
+
+  function automatic logic [31:0] error_word();
+    return {26'd0, expected_errors};
+  endfunction
+
+  // Flags raised while their clear was in flight are left out of exact compares.
+  function automatic logic [31:0] error_mask();
+    return ~{26'd0, flag_unsure, 4'd0};
+  endfunction
+
   // run options
   initial begin
     if ($value$plusargs("test=%s", test_name)) begin
@@ -203,6 +353,12 @@
     if ($value$plusargs("pclk_ns=%f", pclk_ns)) begin
     end
     trace_latency = $test$plusargs("trace_latency");
+
+    // The clear-and-event sweep needs a fixed phase between the clocks, so pclk is set
+    // to the whole number of clk periods nearest 10 ns unless the run gives it.
+    if ((test_name == "nonfinite_clear_event" || test_name == "nonfinite_all") && !$test$plusargs("pclk_ns=")) begin
+      pclk_ns = period_ns * $rtoi(10.0 / period_ns + 0.5);
+    end
     random_seed(seed);
     pclk_phase_ns = real'(random_range(0, 9000)) / 1000.0 * pclk_ns / 10.0;
   end
@@ -309,6 +465,11 @@
   always @(posedge clk) begin
     if (stream_stop || !monitor_on) begin
       r_tready <= 1'b0;
+    end else if (r_credit >= 0) begin
+      if (r_tvalid === 1'b1 && r_tready) begin
+        r_credit--;
+      end
+      r_tready <= r_credit > 0;
     end else if (r_long_stall > 0) begin
       r_long_stall--;
       r_tready <= 1'b0;
@@ -341,6 +502,7 @@
     end else begin
       if (rst_low_edges != 0) begin
         rst_last_low_run = rst_low_edges;
+        flag_core_reset();
       end
       rst_low_edges = 0;
       if (rst_high_edges < 1000) begin
@@ -399,8 +561,11 @@
           if (r_watch_beat == matrix.result_beats()) begin
             r_watch_beat = 0;
             matrix.last_cycle = cycle;
+            last_finish_time = $realtime;
             void'(r_watch.pop_front());
             matrices_finished++;
+            finished_flags.push_back(matrix.nonfinite_flags());
+            flag_event(matrix.nonfinite_flags());
           end
         end
       end
@@ -514,6 +679,9 @@
       presetn_low_edges++;
       presetn_high_edges = 0;
     end else begin
+      if (presetn_low_edges != 0) begin
+        flag_apb_reset();
+      end
       presetn_low_edges = 0;
       if (presetn_high_edges < 1000) begin
         presetn_high_edges++;
@@ -579,6 +747,13 @@
       end
       request.read_data = apb_prdata;
       request.error = apb_pslverr;
+      if (!request.error && (request.address & 12'hFFC) == ADDR_ERROR) begin
+        if (request.write) begin
+          flag_clear(request.data[FLAG_R_NONFINITE:FLAG_X_NONFINITE]);
+        end else begin
+          check_flag_read(request.read_data);
+        end
+      end
       apb_wait_total += waits;
       if (outside_waits != 0) begin
         fail($sformatf("APB %s of %h took %0d wait states outside presetn", request.write ? "write" : "read",
@@ -843,14 +1018,14 @@
     poll_register(ADDR_STATUS, 32'h0000_FF07,
                   {16'd0, last_started_tag, 5'd0, 1'b0, 1'b1, 1'b1}, 60, {what, ", STATUS idle"});
     apb_check(ADDR_COUNTS, {16'd0, 8'(matrices_finished), 8'(vectors_started)}, {what, ", COUNTS"});
-    poll_register(ADDR_ERROR, 32'hFFFF_FFFF, {28'd0, expected_errors}, 20, {what, ", ERROR"});
+    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, {what, ", ERROR"});
   endtask
 
   // Clear error flags and wait for the clear to arrive.
-  task automatic clear_errors(logic [3:0] flags, string what);
-    apb_write(ADDR_ERROR, {28'd0, flags});
+  task automatic clear_errors(logic [5:0] flags, string what);
+    apb_write(ADDR_ERROR, {26'd0, flags});
     expected_errors &= ~flags;
-    poll_register(ADDR_ERROR, 32'hFFFF_FFFF, {28'd0, expected_errors}, 20, {what, ", ERROR after clear"});
+    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, {what, ", ERROR after clear"});
   endtask
 
   // Forget every stream transfer in flight, as a core reset does.
@@ -873,7 +1048,8 @@
     vectors_started = 0;
     matrices_finished = 0;
     last_started_tag = 8'd0;
-    expected_errors = 4'd0;
+    expected_errors = 6'd0;
+    finished_flags.delete();
     quiet_cycles = 0;
     r_long_stall = 0;
   endfunction
@@ -1490,11 +1666,11 @@
 
   //--------------------------------------------------------------------------
   // tlast in the wrong place
-  task automatic run_framing(string what, vector_job vector, matrix_job matrix, logic [3:0] flags);
+  task automatic run_framing(string what, vector_job vector, matrix_job matrix, logic [5:0] flags);
     progress(what);
     submit(vector, matrix);
     wait_traffic(20000, what);
-    poll_register(ADDR_ERROR, 32'hFFFF_FFFF, {28'd0, expected_errors}, 20, {what, ", ERROR"});
+    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, {what, ", ERROR"});
     if ((expected_errors & flags) != flags) begin
       fail($sformatf("%s: bench expected flags %b, not %b", what, expected_errors, flags));
     end
@@ -1553,14 +1729,14 @@
     progress("clears written back to back merge and none is lost");
     apb_write(ADDR_ERROR, 32'h0000_0001);
     apb_write(ADDR_ERROR, 32'h0000_0008);
-    expected_errors &= 4'b0110;
-    poll_register(ADDR_ERROR, 32'hFFFF_FFFF, {28'd0, expected_errors}, 20, "ERROR after merged clears");
+    expected_errors &= 6'b11_0110;
+    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, "ERROR after merged clears");
 
     progress("writes of 0 and of unused ERROR bits clear nothing");
     apb_write(ADDR_ERROR, 32'h0000_0000);
-    apb_write(ADDR_ERROR, 32'hFFFF_FFF0);
+    apb_write(ADDR_ERROR, 32'hFFFF_FFC0);
     repeat (30) @(posedge pclk);
-    apb_check(ADDR_ERROR, {28'd0, expected_errors}, "ERROR after clearing nothing");
+    apb_check(ADDR_ERROR, error_word(), "ERROR after clearing nothing");
     clear_errors(4'b1111, "clear all");
 
     progress("clean pairs back to back with stalls after the errors");
@@ -1762,7 +1938,7 @@
     progress({"rst_n ", what});
     status_before = {16'd0, last_started_tag, 8'h03};
     counts_before = {16'd0, 8'(matrices_finished), 8'(vectors_started)};
-    errors_before = {28'd0, expected_errors};
+    errors_before = error_word();
     fork
       pulse_resets(1'b1, 1'b0, extra_ns);
       begin
@@ -1892,7 +2068,7 @@
     repeat (200) @(negedge clk);
     #(0.4);
     apb_reset_now("during traffic");
-    poll_register(ADDR_ERROR, 32'hFFFF_FFFF, {28'd0, expected_errors}, 20, "ERROR kept by the core");
+    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, "ERROR kept by the core");
     config_guard();
     configure(256, 96, EPSILON_SMALL, 8'h71, 1'b1, 1'b1);
     wait_traffic(30000, "traffic across presetn");
@@ -2166,13 +2342,799 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // non-finite flags
+
+  // The register work of these runs is served in order by one process. Every call of
+  // a task adds a copy of it to the compiled bench, and these runs check registers in
+  // many places, so they hand each check to this process to keep the build time down.
+  typedef enum {
+    AGENT_READ,
+    AGENT_WRITE,
+    AGENT_EXPECT,
+    AGENT_IDLE,
+    AGENT_CLEAR,
+    AGENT_CONFIGURE
+  } agent_kind_t;
+
+  class agent_request;
+    agent_kind_t kind;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] mask;
+    int limit;
+    string what;
+    int length;
+    int rows;
+    logic [31:0] epsilon;
+    logic [7:0] tag;
+    bit force_all;
+    bit done;
+  endclass
+
+  agent_request agent_requests[$];
+  event agent_kick;
+  event agent_done;
+
+  initial begin
+    agent_request request;
+    forever begin
+      while (agent_requests.size() == 0) begin
+        @(agent_kick);
+      end
+      request = agent_requests.pop_front();
+      case (request.kind)
+        AGENT_READ: apb_read(request.address, request.data);
+        AGENT_WRITE: apb_write(request.address, request.data);
+        AGENT_EXPECT: poll_register(request.address, request.mask, request.data, request.limit, request.what);
+        AGENT_IDLE: check_idle(request.what);
+        AGENT_CLEAR: clear_errors(request.data[5:0], request.what);
+        default: configure(request.length, request.rows, request.epsilon, request.tag, 1'b1, request.force_all);
+      endcase
+      request.done = 1'b1;
+      ->agent_done;
+    end
+  end
+
+  task automatic agent_serve(agent_request request);
+    request.done = 1'b0;
+    agent_requests.push_back(request);
+    ->agent_kick;
+    while (!request.done) begin
+      @(agent_done);
+    end
+  endtask
+
+  task automatic agent_read(logic [11:0] address, output logic [31:0] data);
+    agent_request request;
+    request = new;
+    request.kind = AGENT_READ;
+    request.address = address;
+    agent_serve(request);
+    data = request.data;
+  endtask
+
+  task automatic agent_write(logic [11:0] address, logic [31:0] data);
+    agent_request request;
+    request = new;
+    request.kind = AGENT_WRITE;
+    request.address = address;
+    request.data = data;
+    agent_serve(request);
+  endtask
+
+  // Read a register until the masked value matches, at most limit times.
+  task automatic agent_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, int limit,
+                              string what);
+    agent_request request;
+    request = new;
+    request.kind = AGENT_EXPECT;
+    request.address = address;
+    request.mask = mask;
+    request.data = expected;
+    request.limit = limit;
+    request.what = what;
+    agent_serve(request);
+  endtask
+
+  task automatic agent_check(logic [11:0] address, logic [31:0] expected, string what);
+    agent_expect(address, 32'hFFFF_FFFF, expected, 1, what);
+  endtask
+
+  task automatic agent_idle(string what);
+    agent_request request;
+    request = new;
+    request.kind = AGENT_IDLE;
+    request.what = what;
+    agent_serve(request);
+  endtask
+
+  task automatic agent_clear(logic [5:0] flags, string what);
+    agent_request request;
+    request = new;
+    request.kind = AGENT_CLEAR;
+    request.data = {26'd0, flags};
+    request.what = what;
+    agent_serve(request);
+  endtask
+
+  task automatic agent_configure(int length, int rows, logic [31:0] epsilon, logic [7:0] tag, bit force_all = 1'b0);
+    agent_request request;
+    request = new;
+    request.kind = AGENT_CONFIGURE;
+    request.length = length;
+    request.rows = rows;
+    request.epsilon = epsilon;
+    request.tag = tag;
+    request.force_all = force_all;
+    agent_serve(request);
+  endtask
+
+  // Read ERROR and COUNTS now and then while traffic runs, so that the flags are
+  // compared with the model at the status words in flight. These runs use no fork,
+  // which the compiler's split of large processes can break.
+  task automatic wait_traffic_reading(int limit, string what);
+    flag_reader_on = 1'b1;
+    wait_traffic(limit, what);
+    flag_reader_on = 1'b0;
+  endtask
+
+  initial begin
+    logic [31:0] data;
+    forever begin
+      wait (flag_reader_on);
+      repeat (random_range(2, 12)) @(posedge pclk);
+      if (flag_reader_on) begin
+        agent_read(ADDR_ERROR, data);
+        agent_read(ADDR_COUNTS, data);
+      end
+    end
+  end
+
+  // Let the last result beat go a number of clk cycles from now.
+  initial begin
+    forever begin
+      wait (credit_delay >= 0);
+      repeat (credit_delay) @(negedge clk);
+      r_credit = 1;
+      credit_delay = -1;
+    end
+  end
+
+  // Run a pair whose matrix must raise the given flags, and check them at idle.
+  task automatic run_flagged(string what, vector_job vector, matrix_job matrix, logic [1:0] flags,
+                             int limit = 20000);
+    progress(what);
+    submit(vector, matrix);
+    if (matrix.nonfinite_flags() != flags) begin
+      fail($sformatf("%s: the model gives flags %b, the case is built for %b", what, matrix.nonfinite_flags(), flags));
+    end
+    wait_traffic_reading(limit, what);
+    agent_idle(what);
+  endtask
+
+  // Wait until the last result beat of a matrix is valid and held back by r_credit.
+  task automatic wait_last_beat_held(matrix_job matrix, int limit, string what);
+    int count;
+    count = 0;
+    while (!(r_watch.size() != 0 && r_watch[0] == matrix && r_watch_beat == matrix.result_beats() - 1 &&
+             r_tvalid === 1'b1)) begin
+      @(negedge clk);
+      count++;
+      if (count > limit) begin
+        fatal($sformatf("%s: last result beat of matrix %0d not waiting after %0d cycles", what, matrix.id, limit));
+      end
+    end
+  endtask
+
+  task automatic wait_finished(int count, int limit, string what);
+    int cycles;
+    cycles = 0;
+    while (matrices_finished < count) begin
+      @(negedge clk);
+      cycles++;
+      if (cycles > limit) begin
+        fatal($sformatf("%s: %0d matrices finished after %0d cycles, expected %0d", what, matrices_finished, limit,
+                        count));
+      end
+    end
+  endtask
+
+  // finished count from the 8 bits of COUNTS, taken as the nearest at or below the model's
+  function automatic int counted_matrices(logic [31:0] counts);
+    return matrices_finished - ((matrices_finished - int'(counts[15:8])) & 255);
+  endfunction
+
+  // Do as the runtime does after a matrix: once COUNTS shows it, read COUNTS, ERROR and
+  // COUNTS again, then clear both flags. ERROR must hold the flags of every matrix that the
+  // first read counts, and none of a matrix that the second read does not count. Matrices
+  // before index cleared were cleared earlier.
+  task automatic read_and_clear_flags(int finished, int cleared, string what);
+    logic [31:0] counts_first;
+    logic [31:0] error_data;
+    logic [31:0] counts_second;
+    int first;
+    int second;
+    logic [1:0] lower;
+    logic [1:0] upper;
+    logic [1:0] seen;
+
+    agent_expect(ADDR_COUNTS, 32'h0000_FF00, {16'd0, 8'(finished), 8'd0}, 60, {what, ", COUNTS"});
+    agent_read(ADDR_COUNTS, counts_first);
+    agent_read(ADDR_ERROR, error_data);
+    agent_read(ADDR_COUNTS, counts_second);
+    first = counted_matrices(counts_first);
+    second = counted_matrices(counts_second);
+    lower = 2'b00;
+    upper = 2'b00;
+    for (int n = cleared; n < second; n++) begin
+      upper |= finished_flags[n];
+      if (n < first) begin
+        lower |= finished_flags[n];
+      end
+    end
+    seen = error_data[FLAG_R_NONFINITE:FLAG_X_NONFINITE];
+    progress($sformatf("%s: COUNTS %0d, ERROR %h, COUNTS %0d", what, first, error_data, second));
+    if ((seen & lower) != lower || (seen & ~upper) != 2'b00) begin
+      fail($sformatf("%s: ERROR bits 5:4 read %b between COUNTS %0d and %0d, the matrices give %b to %b", what,
+                     seen, first, second, lower, upper));
+    end
+    agent_write(ADDR_ERROR, {26'd0, NONFINITE_FLAGS});
+  endtask
+
+  function automatic realtime close_bound_ns();
+    return CLOSE_BOUND_PCLK * pclk_ns + CLOSE_BOUND_CLK * period_ns;
+  endfunction
+
+  // Wait for the gate's close bound from a time, by which the status has settled.
+  task automatic wait_close_bound(realtime start);
+    while ($realtime < start + close_bound_ns()) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // each flag from each of its causes
+  task automatic test_nonfinite();
+    vector_job vector;
+    matrix_job matrix;
+    int length;
+    logic [31:0] epsilon;
+    logic [1:0] flags;
+    string what;
+
+    for (int index = 0; index < 10; index++) begin
+      length = index < 5 ? 4096 : 64;
+      epsilon = index < 8 ? EPSILON_RESET : 32'h3F00_0000;
+      agent_configure(length, 32, epsilon, 8'hA1);
+      make_pair(vector, matrix, length, 32, epsilon, 8'hA1);
+      flags = index < 5 ? 2'b11 : 2'b10;
+      case (index)
+        0: begin
+          what = "finite x of 4096 raises no flag";
+          flags = 2'b00;
+        end
+        1: begin
+          what = "+infinity in x[0], first block";
+          vector.x[0] = 16'h7F80;
+        end
+        2: begin
+          what = "NaN in x[31], first block";
+          vector.x[31] = 16'hFFC0;
+        end
+        3: begin
+          what = "-infinity in x[4064], last block";
+          vector.x[4064] = 16'hFF80;
+        end
+        4: begin
+          what = "NaN in x[4095], last block";
+          vector.x[4095] = 16'h7F81;
+        end
+        5: begin
+          what = "NaN weight 0x7F in row 5, first block";
+          matrix.weights[5 * 64 + 3] = 8'h7F;
+        end
+        6: begin
+          what = "NaN weight 0xFF in the last row and column";
+          matrix.weights[31 * 64 + 63] = 8'hFF;
+        end
+        7: begin
+          what = "-infinity row scale in row 17";
+          matrix.row_scales[17] = 16'hFF80;
+        end
+        default: begin
+          // With r exactly 1 and the largest finite row scale, a partial of 1 gives the
+          // largest finite BF16, and a partial of 1 + 2^-8 gives an FP32 result that rounds
+          // to BF16 infinity.
+          if (index == 8) begin
+            what = "largest finite BF16 results raise no flag";
+            flags = 2'b00;
+          end else begin
+            what = "results that round to BF16 infinity in rows 16 to 31";
+          end
+          for (int k = 0; k < 64; k++) begin
+            vector.x[k] = k < 32 ? 16'h3F80 : 16'h3800;
+          end
+          for (int row = 0; row < 32; row++) begin
+            for (int k = 0; k < 64; k++) begin
+              matrix.weights[row * 64 + k] = 8'h00;
+            end
+            matrix.weights[row * 64] = row % 2 ? 8'hB8 : 8'h38;
+            if (index == 9 && row >= 16) begin
+              matrix.weights[row * 64 + 32] = row % 2 ? 8'hF0 : 8'h70;
+            end
+            matrix.row_scales[row] = 16'h7F7F;
+          end
+          vector.quantize();
+          if (vector.norm != 32'h3F80_0000) begin
+            fail($sformatf("overflow vector: r is %h, not 1.0", vector.norm));
+          end
+        end
+      endcase
+      run_flagged(what, vector, matrix, flags);
+      if (flags != 2'b00) begin
+        agent_clear(NONFINITE_FLAGS, what);
+      end
+    end
+  endtask
+
+  // Vectors n finite and n+1 non-finite back to back, the runtime clearing after each matrix
+  task automatic test_nonfinite_in_flight();
+    vector_job vectors[4];
+    matrix_job matrices[4];
+    int base;
+    string what;
+
+    agent_configure(1024, 64, EPSILON_RESET, 8'hB1);
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 0) begin
+        what = "x finite, non-finite, finite, finite";
+      end else begin
+        what = "NaN weight in the second of four matrices";
+      end
+      progress($sformatf("%s, back to back, ERROR cleared after each matrix", what));
+      for (int n = 0; n < 4; n++) begin
+        make_pair(vectors[n], matrices[n], 1024, 64, EPSILON_RESET, 8'hB1);
+      end
+      if (pass == 0) begin
+        vectors[1].x[200] = 16'h7F80;
+      end else begin
+        matrices[1].weights[3 * 1024 + 10] = 8'hFF;
+      end
+      base = matrices_finished;
+      for (int n = 0; n < 4; n++) begin
+        submit(vectors[n], matrices[n]);
+      end
+      flag_reader_on = 1'b1;
+      for (int n = 0; n < 4; n++) begin
+        wait_finished(base + n + 1, 20000, what);
+        read_and_clear_flags(base + n + 1, base + n, $sformatf("%s, after matrix %0d", what, n));
+      end
+      wait_traffic_reading(40000, what);
+      if (vectors[1].last_cycle >= matrices[0].last_cycle) begin
+        fail($sformatf("%s: vector n+1 was not loaded while matrix n streamed", what));
+      end
+      for (int n = 0; n < 4; n++) begin
+        if (matrices[n].nonfinite_flags() != (n == 1 ? (pass == 0 ? 2'b11 : 2'b10) : 2'b00)) begin
+          fail($sformatf("%s: the model gives flags %b to matrix %0d", what, matrices[n].nonfinite_flags(), n));
+        end
+      end
+      agent_idle(what);
+    end
+
+    what = "non-finite vector quantized, its matrix held";
+    progress($sformatf("%s while the runtime clears after the matrix before", what));
+    for (int n = 0; n < 2; n++) begin
+      make_pair(vectors[n], matrices[n], 1024, 64, EPSILON_RESET, 8'hB1);
+    end
+    vectors[1].x[1023] = 16'hFFC0;
+    base = matrices_finished;
+    submit(vectors[0], matrices[0]);
+    submit(vectors[1], matrices[1], 1'b1);
+    wait_finished(base + 1, 20000, what);
+    read_and_clear_flags(base + 1, base, {what, ", after matrix n"});
+    wait_loaded(vectors[1], 2000, what);
+    repeat (1500) @(negedge clk);
+    agent_check(ADDR_ERROR, 32'd0, {what, ", ERROR before matrix n+1"});
+    release_matrix(matrices[1]);
+    wait_traffic_reading(20000, what);
+    read_and_clear_flags(base + 2, base + 1, {what, ", after matrix n+1"});
+    agent_idle(what);
+  endtask
+
+  // Clear each flag after the engine has been idle far longer than the gate's close bound.
+  task automatic clear_while_idle(logic [5:0] flags, string what);
+    repeat (2000) @(negedge clk);
+    progress($sformatf("clear %b with the engine idle: %s", flags, what));
+    agent_clear(flags, what);
+  endtask
+
+  task automatic test_nonfinite_idle_clear();
+    vector_job vector;
+    matrix_job matrix;
+    logic [5:0] clears[3][3] = '{'{6'b01_0000, 6'b10_0000, 6'b00_0010}, '{6'b10_0000, 6'd0, 6'd0},
+                                 '{6'b11_0000, 6'd0, 6'd0}};
+    string names[3] = '{"NaN in x and a_tlast missing", "NaN weight", "-infinity in x"};
+
+    agent_configure(64, 32, EPSILON_RESET, 8'hC1);
+    for (int index = 0; index < 3; index++) begin
+      make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'hC1);
+      case (index)
+        0: begin
+          vector.x[10] = 16'h7FC0;
+          vector.missing_last = 1;
+        end
+        1: matrix.weights[20 * 64 + 33] = 8'h7F;
+        default: vector.x[63] = 16'hFF80;
+      endcase
+      run_flagged(names[index], vector, matrix, index == 1 ? 2'b10 : 2'b11);
+      foreach (clears[index][k]) begin
+        if (clears[index][k] != 6'd0) begin
+          clear_while_idle(clears[index][k], names[index]);
+        end
+      end
+    end
+    repeat (2000) @(negedge clk);
+    agent_check(ADDR_ERROR, 32'd0, "ERROR long after the idle clears");
+  endtask
+
+  // A clear and a matrix finish in every cycle around the clear's arrival. Before it the
+  // flag is cleared, from its cycle on it stays set, so the outcome must step once from 0
+  // to 1 as the finish moves later. pclk is a whole number of clk periods in this run, so
+  // each offset meets the clear in the same phase.
+  task automatic test_nonfinite_clear_event();
+    vector_job vector;
+    matrix_job matrix;
+    logic [31:0] data;
+    logic [1:0] outcome;
+    int first_set;
+    int clk_per_pclk;
+    int first_offset;
+    int last_offset;
+    string outcomes;
+
+    clk_per_pclk = $rtoi(pclk_ns / period_ns + 0.5);
+    first_offset = -8;
+    last_offset = 80;
+    first_set = last_offset + 1;
+    outcomes = "";
+    agent_configure(32, 32, EPSILON_RESET, 8'hD1);
+    progress($sformatf("finish of a flagged matrix %0d to %0d clk cycles after an ERROR write, pclk %0.3f ns",
+                       first_offset, last_offset, pclk_ns));
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      make_pair(vector, matrix, 32, 32, EPSILON_RESET, 8'hD1);
+      if (offset % 2 == 0) begin
+        vector.x[5] = 16'h7F80;
+      end else begin
+        matrix.weights[31 * 32 + 7] = 8'h7F;
+      end
+      r_credit = matrix.result_beats() - 1;
+      submit(vector, matrix);
+      wait_last_beat_held(matrix, 2000, "clear and event");
+      repeat (20) @(negedge clk);
+      @(negedge pclk);
+      credit_delay = clk_per_pclk + offset;
+      @(negedge pclk);
+      apb_write(ADDR_ERROR, {26'd0, NONFINITE_FLAGS}, 1'b0, 1'b1);
+      wait_traffic(2000, "clear and event");
+      r_credit = -1;
+      wait_close_bound($realtime);
+      agent_read(ADDR_ERROR, data);
+      outcome = data[FLAG_R_NONFINITE:FLAG_X_NONFINITE];
+      outcomes = {outcomes, $sformatf("%b", outcome[1])};
+      if (matrix.x_nonfinite && outcome[0] != outcome[1]) begin
+        fail($sformatf("offset %0d: X_NONFINITE %b and R_NONFINITE %b from one finish", offset, outcome[0],
+                       outcome[1]));
+      end
+      if (!matrix.x_nonfinite && outcome[0]) begin
+        fail($sformatf("offset %0d: X_NONFINITE set with a finite vector", offset));
+      end
+      if (outcome[1] && first_set > last_offset) begin
+        first_set = offset;
+      end
+      if (!outcome[1] && first_set <= last_offset) begin
+        fail($sformatf("offset %0d: flag cleared although a finish at offset %0d kept it", offset, first_set));
+      end
+      flag_settle(outcome);
+    end
+    progress($sformatf("R_NONFINITE after the clear, by offset: %s", outcomes));
+    if (first_set == first_offset || first_set > last_offset) begin
+      fail($sformatf("the sweep did not cross the clear's arrival: first set at offset %0d", first_set));
+    end else begin
+      progress($sformatf("a finish at offset %0d or later keeps the flag", first_set));
+    end
+    agent_clear(NONFINITE_FLAGS, "after the sweep");
+    agent_idle("clear and event");
+  endtask
+
+  // Each reset alone in mid-traffic with flags set
+  task automatic test_nonfinite_resets();
+    vector_job vector;
+    matrix_job matrix;
+    vector_job vectors[3];
+    matrix_job matrices[3];
+    realtime release_at;
+    string what;
+
+    agent_configure(256, 64, EPSILON_RESET, 8'hE1);
+    make_pair(vector, matrix, 256, 64, EPSILON_RESET, 8'hE1);
+    vector.x[77] = 16'h7FC0;
+    run_flagged("flags set before rst_n", vector, matrix, 2'b11);
+
+    // A NaN weight's beats are accepted and the next vector, non-finite, is loaded when
+    // rst_n arrives. Neither may raise a flag after the reset.
+    what = "rst_n with a NaN result beat accepted and a non-finite vector loaded";
+    for (int n = 0; n < 3; n++) begin
+      make_pair(vectors[n], matrices[n], 256, 64, EPSILON_RESET, 8'hE1);
+    end
+    matrices[0].weights[2 * 256 + 5] = 8'h7F;
+    vectors[1].x[100] = 16'hFF80;
+    for (int n = 0; n < 3; n++) begin
+      submit(vectors[n], matrices[n]);
+    end
+    while (!(vectors[1].loaded && r_watch.size() != 0 && r_watch[0] == matrices[0] && r_watch_beat >= ROWS / 4)) begin
+      @(negedge clk);
+    end
+    repeat (10) @(negedge clk);
+    progress(what);
+    release_at = $realtime + reset_length_ns() + 300.0;
+    flush_streams();
+    rst_n = 1'b0;
+    @(posedge pclk);
+    agent_check(ADDR_ERROR, {26'd0, 2'b11, 4'd0}, {what, ", ERROR during rst_n"});
+    if ($realtime > release_at - period_ns) begin
+      fail({what, ": the read of ERROR ended after rst_n"});
+    end
+    queue_for_release(prog_length, prog_rows);
+    while ($realtime < release_at - period_ns) begin
+      @(negedge clk);
+    end
+    stream_stop = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    agent_expect(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, STATUS_VALID | STATUS_CONFIGURED, 40,
+                  {what, ", STATUS CONFIGURED"});
+    agent_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'd0, 20, {what, ", ERROR after rst_n"});
+    for (int n = 0; n < 2; n++) begin
+      make_pair(vector, matrix, 256, 64, EPSILON_RESET, 8'hE1);
+      submit(vector, matrix);
+    end
+    wait_traffic_reading(20000, what);
+    agent_idle({what, ", after"});
+
+    // presetn with R_NONFINITE set while matrices stream; the last of them sets X_NONFINITE
+    what = "presetn with R_NONFINITE set, during traffic";
+    make_pair(vector, matrix, 256, 64, EPSILON_RESET, 8'hE1);
+    vector.x[0] = 16'h7F80;
+    run_flagged("flags set before presetn", vector, matrix, 2'b11);
+    agent_clear(6'b01_0000, "X_NONFINITE cleared before presetn");
+    a_gap_percent = 20;
+    w_gap_percent = 20;
+    for (int n = 0; n < 3; n++) begin
+      make_pair(vectors[n], matrices[n], 256, 64, EPSILON_RESET, 8'hE1);
+    end
+    vectors[2].x[255] = 16'hFFC0;
+    for (int n = 0; n < 3; n++) begin
+      submit(vectors[n], matrices[n]);
+    end
+    repeat (200) @(negedge clk);
+    #(0.4);
+    progress(what);
+    release_at = $realtime + reset_length_ns();
+    presetn = 1'b0;
+    while ($realtime < release_at) begin
+      @(negedge pclk);
+    end
+    presetn = 1'b1;
+    reset_shadows();
+    agent_check(ADDR_CONTROL, 32'd0, {what, ", CONTROL after presetn"});
+    agent_expect(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, STATUS_VALID | STATUS_CONFIGURED, 40,
+                 {what, ", STATUS after presetn"});
+    agent_expect(ADDR_ERROR, error_mask(), error_word(), 20, {what, ", flags kept by the core"});
+    config_guard();
+    agent_configure(256, 64, EPSILON_RESET, 8'hE1, 1'b1);
+    wait_traffic_reading(30000, what);
+    a_gap_percent = 0;
+    w_gap_percent = 0;
+    if (matrices[2].nonfinite_flags() != 2'b11) begin
+      fail({what, ": the last matrix is not flagged in the model"});
+    end
+    agent_idle({what, ", after"});
+  endtask
+
+  // A result beat held back by r_tready for a long time counts once, when it is accepted.
+  task automatic test_nonfinite_backpressure();
+    vector_job vector;
+    matrix_job matrix;
+    logic [31:0] counts_before;
+
+    agent_configure(64, 64, EPSILON_RESET, 8'hF1);
+
+    progress("NaN in the last result beat, held with r_tready low for 3000 cycles");
+    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'hF1);
+    matrix.weights[63 * 64 + 20] = 8'h7F;
+    r_credit = matrix.result_beats() - 1;
+    submit(vector, matrix);
+    wait_last_beat_held(matrix, 4000, "last beat held");
+    counts_before = {16'd0, 8'(matrices_finished), 8'(vectors_started)};
+    for (int n = 0; n < 10; n++) begin
+      repeat (300) @(negedge clk);
+      agent_check(ADDR_ERROR, 32'd0, "ERROR with the last beat held");
+      agent_check(ADDR_COUNTS, counts_before, "COUNTS with the last beat held");
+      if (n == 4) begin
+        agent_write(ADDR_ERROR, {26'd0, NONFINITE_FLAGS});
+      end
+    end
+    r_credit = 1;
+    wait_traffic(2000, "last beat let go");
+    r_credit = -1;
+    agent_idle("last beat accepted once");
+    agent_clear(NONFINITE_FLAGS, "after the held beat");
+    repeat (2000) @(negedge clk);
+    agent_check(ADDR_ERROR, 32'd0, "ERROR long after the held beat");
+    agent_idle("held beat counted once");
+
+    progress("NaN in the first result beat, held, then the rest of the matrix held");
+    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'hF1);
+    matrix.weights[1 * 64 + 40] = 8'hFF;
+    r_credit = 0;
+    submit(vector, matrix);
+    while (!(r_watch.size() != 0 && r_watch[0] == matrix && r_tvalid === 1'b1)) begin
+      @(negedge clk);
+    end
+    repeat (2000) @(negedge clk);
+    agent_check(ADDR_ERROR, 32'd0, "ERROR with the NaN beat held");
+    r_credit = 1;
+    while (r_watch_beat == 0) begin
+      @(negedge clk);
+    end
+    repeat (2000) @(negedge clk);
+    agent_check(ADDR_ERROR, 32'd0, "ERROR with the NaN beat accepted and the matrix open");
+    r_credit = -1;
+    wait_traffic(2000, "rest of the matrix");
+    agent_idle("NaN beat accepted first");
+    agent_clear(NONFINITE_FLAGS, "after the first beat");
+
+    progress("finite matrices with long result stalls raise no flag");
+    r_long_stall_percent = 3;
+    r_stall_percent = 50;
+    for (int n = 0; n < 3; n++) begin
+      make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'hF1);
+      submit(vector, matrix);
+    end
+    wait_traffic_reading(40000, "finite with stalls");
+    r_long_stall_percent = 0;
+    r_stall_percent = 0;
+    agent_idle("finite with stalls");
+  endtask
+
+  // Send a vector and its matrix and check the cycles that the vector takes. A beat at an
+  // idle port reaches the gated logic on the second edge, so a vector that meets a closed
+  // gate takes one cycle more than its beats.
+  task automatic send_probe(string what, bit gate_closed);
+    vector_job vector;
+    matrix_job matrix;
+    longint cycles;
+    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'hA7);
+    submit(vector, matrix, 1'b1, 1'b1);
+    wait_loaded(vector, 1000, what);
+    cycles = vector.last_cycle - vector.first_cycle + 1;
+    progress($sformatf("vector %s: %0d cycles for %0d beats", what, cycles, vector.beats()));
+    if (cycles != vector.beats() + gate_closed) begin
+      fail($sformatf("vector %s took %0d cycles for %0d beats, expected %0d", what, cycles, vector.beats(),
+                     vector.beats() + gate_closed));
+    end
+    release_matrix(matrix);
+    wait_traffic(5000, what);
+  endtask
+
+  // STATUS, ERROR and COUNTS are final by the gate's close bound after the last beat of a
+  // flagged matrix, and after the runtime's clear, and the gate is then closed.
+  task automatic test_nonfinite_close_bound();
+    vector_job vector;
+    matrix_job matrix;
+    realtime start;
+    logic [31:0] status_idle;
+
+    agent_configure(64, 32, EPSILON_RESET, 8'hA7);
+    for (int pass = 0; pass < 2; pass++) begin
+      make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'hA7);
+      if (pass == 0) begin
+        vector.x[33] = 16'hFF80;
+      end else begin
+        matrix.weights[30 * 64 + 1] = 8'hFF;
+      end
+      r_credit = matrix.result_beats() - 1;
+      submit(vector, matrix);
+      wait_last_beat_held(matrix, 2000, "close bound");
+      repeat (400) @(negedge clk);
+      r_credit = 1;
+      wait_traffic(100, "close bound");
+      r_credit = -1;
+      start = last_finish_time;
+      progress($sformatf("flags %b: last beat at %0d ns, reads from %0d ns", matrix.nonfinite_flags(),
+                         longint'(start), longint'(start + close_bound_ns())));
+      status_idle = {16'd0, last_started_tag, 8'h03};
+      wait_close_bound(start);
+      agent_check(ADDR_STATUS, status_idle, "STATUS at the close bound after a flagged matrix");
+      agent_check(ADDR_ERROR, error_word(), "ERROR at the close bound after a flagged matrix");
+      agent_check(ADDR_COUNTS, {16'd0, 8'(matrices_finished), 8'(vectors_started)},
+                  "COUNTS at the close bound after a flagged matrix");
+      send_probe("after the close bound of a flagged matrix", 1'b1);
+
+      agent_write(ADDR_ERROR, {26'd0, NONFINITE_FLAGS});
+      wait_close_bound($realtime);
+      agent_check(ADDR_STATUS, status_idle, "STATUS at the close bound after the clear");
+      agent_check(ADDR_ERROR, error_word(), "ERROR at the close bound after the clear");
+      send_probe("after the close bound of the clear", 1'b1);
+
+      // The configuration word of a write keeps the gate open for a transfer, which
+      // shows what a vector takes with the gate open.
+      agent_write(ADDR_ERROR, 32'd0);
+      repeat (30) @(negedge clk);
+      send_probe("30 cycles after a write, gate open", 1'b0);
+      repeat (400) @(negedge clk);
+    end
+    agent_idle("close bound");
+  endtask
+
+  // Each non-finite run is a process of its own, started by its number, so that the
+  // compiler gets it as a function of its own and not as part of one large one.
+  task automatic run_part(int number);
+    part_running = number;
+    wait (part_running == -1);
+  endtask
+
+  initial begin
+    wait (part_running == 0);
+    test_nonfinite();
+    part_running = -1;
+  end
+
+  initial begin
+    wait (part_running == 1);
+    test_nonfinite_in_flight();
+    part_running = -1;
+  end
+
+  initial begin
+    wait (part_running == 2);
+    test_nonfinite_idle_clear();
+    part_running = -1;
+  end
+
+  initial begin
+    wait (part_running == 3);
+    test_nonfinite_clear_event();
+    part_running = -1;
+  end
+
+  initial begin
+    wait (part_running == 4);
+    test_nonfinite_resets();
+    part_running = -1;
+  end
+
+  initial begin
+    wait (part_running == 5);
+    test_nonfinite_backpressure();
+    part_running = -1;
+  end
+
+  initial begin
+    wait (part_running == 6);
+    test_nonfinite_close_bound();
+    part_running = -1;
+  end
+
+  //--------------------------------------------------------------------------
   initial begin
     realtime limit_ns;
+    string parts[$];
     #0;
     case (test_name)
       "workload": limit_ns = 200_000.0;
       "random": limit_ns = 400_000.0;
       "reset_sweep": limit_ns = 2_000_000.0;
+      "nonfinite_all": limit_ns = 2_000_000.0;
       default: limit_ns = 600_000.0;
     endcase
     fork
@@ -2186,23 +3148,47 @@
     progress($sformatf("seed %0d, clk period %0.3f ns, pclk period %0.3f ns, pclk phase %0.3f ns", seed, period_ns,
                        pclk_ns, pclk_phase_ns));
     initial_reset();
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "strips": test_strips();
-      "specials": test_specials();
-      "framing": test_framing();
-      "registers": test_registers();
-      "core_reset": test_core_reset();
-      "apb_reset": test_apb_reset();
-      "reset_sweep": test_reset_sweep();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Run nonfinite_all as its parts in turn.
+    if (test_name == "nonfinite_all") begin
+      parts = '{"nonfinite", "nonfinite_in_flight", "nonfinite_idle_clear", "nonfinite_clear_event",
+                "nonfinite_resets", "nonfinite_backpressure", "nonfinite_close_bound"};
+    end else begin
+      parts = '{test_name};
+    end
+    foreach (parts[part]) begin
+      if (parts.size() > 1) begin
+        progress($sformatf("part %0d of %0d: %s", part + 1, parts.size(), parts[part]));
+      end
+      case (parts[part])
+        "workload": test_workload();
+        "random": test_random();
+        "strips": test_strips();
+        "specials": test_specials();
+        "framing": test_framing();
+        "registers": test_registers();
+        "core_reset": test_core_reset();
+        "apb_reset": test_apb_reset();
+        "reset_sweep": test_reset_sweep();
+        "nonfinite": run_part(0);
+        "nonfinite_in_flight": run_part(1);
+        "nonfinite_idle_clear": run_part(2);
+        "nonfinite_clear_event": run_part(3);
+        "nonfinite_resets": run_part(4);
+        "nonfinite_backpressure": run_part(5);
+        "nonfinite_close_bound": run_part(6);
+        default: fail($sformatf("unknown test %s", parts[part]));
+      endcase
+      if (parts.size() > 1 && expected_errors != 6'd0) begin
+        agent_clear(6'b11_1111, {parts[part], ", flags cleared for the next part"});
+      end
+    end
     if (error_count == 0 && traffic_pending()) begin
       fail("traffic still pending at the end");
     end
     progress($sformatf("%0d result beats checked; %0d strips checked for latency, longest %0d cycles; %0d APB wait states",
                        results_checked, latency_checked, latency_max, apb_wait_total));
+    progress($sformatf("%0d ERROR reads checked against the model's non-finite flags", flag_reads));
     if (results_checked == 0) begin
       fail("no result beat was checked");
     end
