// nqg top-level testbench

`timescale 1ns / 1ps

module nqg_tb;
  import nqg_pkg::*;
  import nqg_model_pkg::*;
  import nqg_job_pkg::*;
  import nqg_pkg::BLOCK;

  localparam int LATENCY_LIMIT = 16;
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CONFIG_GUARD_PCLK = 20;
  localparam int RESULT_BEATS_PER_STRIP = ROWS / 4;
  localparam int WORKLOAD_MATRIX_CYCLES = 32832;
  localparam int IDLE_WINDOW_CYCLES = 400;
  localparam int NO_PROGRESS_CYCLES = 20000;
  localparam int READY_RUN_FOR_LATENCY = 64;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h020;
  localparam logic [31:0] STATUS_VALID = 32'h1;
  localparam logic [31:0] STATUS_CONFIGURED = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h4;
  localparam logic [31:0] EPSILON_SMALL = 32'h3A83126F;
  localparam int FLAG_X_NONFINITE = 4;
  localparam int FLAG_R_NONFINITE = 5;
  localparam logic [5:0] NONFINITE_FLAGS = 6'b11_0000;

  // A status word trails an event or a clear by at most four transfers of 6 pclk periods
  // and 6 clk cycles, and a clear reaches the core within two. The windows below are set
  // wider than both.
  localparam int STATUS_LAG_PCLK = 30;
  localparam int STATUS_LAG_CLK = 30;
  localparam int CLEAR_WINDOW_PCLK = 20;
  localparam int CLEAR_WINDOW_CLK = 20;
  localparam int CLOSE_BOUND_PCLK = 18;
  localparam int CLOSE_BOUND_CLK = 22;

  // clocks and resets
  real period_ns = 0.909;
  real pclk_ns = 10.0;
  real pclk_phase_ns = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // weight stream
  logic [255:0] w_tdata = '0;
  logic w_tvalid = 1'b0;
  logic w_tlast = 1'b0;
  logic w_tready;

  // activation stream
  logic [63:0] a_tdata = '0;
  logic a_tvalid = 1'b0;
  logic a_tlast = 1'b0;
  logic a_tready;

  // result stream
  logic [63:0] r_tdata;
  logic r_tvalid;
  logic r_tlast;
  logic r_tready = 1'b0;

  // APB3
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nqg dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .w_tdata(w_tdata),
    .w_tvalid(w_tvalid),
    .w_tlast(w_tlast),
    .w_tready(w_tready),
    .a_tdata(a_tdata),
    .a_tvalid(a_tvalid),
    .a_tlast(a_tlast),
    .a_tready(a_tready),
    .r_tdata(r_tdata),
    .r_tvalid(r_tvalid),
    .r_tlast(r_tlast),
    .r_tready(r_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  longint cycle = 0;
  bit monitor_on = 1'b0;
  bit stream_stop = 1'b1;
  int epoch = 0;
  int job_count = 0;

  // register shadows
  bit prog_enable = 1'b0;
  int prog_length = 1024;
  int prog_rows = 1024;
  logic [31:0] prog_epsilon = EPSILON_RESET;
  logic [7:0] prog_tag = 8'd0;

  // expected core status
  int vectors_started = 0;
  int matrices_finished = 0;
  logic [7:0] last_started_tag = 8'd0;
  logic [5:0] expected_errors = 6'd0;

  // stream traffic shape
  int a_gap_percent = 0;
  int w_gap_percent = 0;
  int r_stall_percent = 0;
  int r_long_stall_percent = 0;
  int r_long_stall = 0;
  int r_credit = -1;

  // queues
  vector_job plan_vectors[$];
  vector_job a_queue[$];
  vector_job a_watch[$];
  matrix_job w_queue[$];
  matrix_job w_watch[$];
  matrix_job r_watch[$];
  vector_job last_released;

  // latency records
  typedef struct {
    int first_index;
    longint last_column_cycle;
    bit eligible;
    int matrix_id;
    int strip;
  } latency_record_t;
  latency_record_t latency_records[$];
  int latency_max = 0;
  int latency_checked = 0;
  bit trace_latency = 1'b0;

  // Non-finite flags of the model over time. A flag raised while a clear of it may
  // still be in flight is marked unsure, because either order is then allowed.
  typedef struct {
    realtime at;
    logic [1:0] value;
    logic [1:0] unsure;
  } flag_state_t;
  flag_state_t flag_history[$];
  logic [1:0] flag_value = 2'b00;
  logic [1:0] flag_unsure = 2'b00;
  realtime flag_clear_at[2] = '{-1.0e9, -1.0e9};
  logic [1:0] finished_flags[$];
  int flag_reads = 0;

  // monitor state
  int a_watch_beat = 0;
  int w_watch_beat = 0;
  int w_result_base = 0;
  int r_watch_beat = 0;
  int results_index = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 100;
  int rst_last_low_run = 0;
  int presetn_low_edges = 0;
  int presetn_high_edges = 100;
  int quiet_cycles = 0;
  int ready_run = 0;
  int results_checked = 0;
  bit prev_r_valid = 1'b0;
  bit prev_r_ready = 1'b0;
  logic [63:0] prev_r_data = '0;
  bit prev_r_last = 1'b0;
  int apb_wait_total = 0;

  // non-finite runs
  realtime last_finish_time = 0.0;
  int part_running = -1;
  bit flag_reader_on = 1'b0;
  int credit_delay = -1;

  // Report an error and go on.
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("%0d ns ERROR [%s] %s", longint'($realtime), test_name, message);
    end
    if (error_count == 40) begin
      $display("further errors are not printed");
    end
  endfunction

  // End the run at once.
  task automatic fatal(string message);
    fail(message);
    $display("state: cycle %0d, queues plan %0d a %0d/%0d w %0d/%0d r %0d, a_tready %b w_tready %b r_tvalid %b",
             cycle, plan_vectors.size(), a_queue.size(), a_watch.size(), w_queue.size(), w_watch.size(),
             r_watch.size(), a_tready, w_tready, r_tvalid);
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic void progress(string message);
    $display("%0d ns [%s] %s", longint'($realtime), test_name, message);
  endfunction

  // How long a read of ERROR may still show a status word from before an event or clear
  function automatic realtime status_lag_ns();
    return STATUS_LAG_PCLK * pclk_ns + STATUS_LAG_CLK * period_ns;
  endfunction

  // How long after an ERROR write its clear may still be on its way to the core
  function automatic realtime clear_window_ns();
    return CLEAR_WINDOW_PCLK * pclk_ns + CLEAR_WINDOW_CLK * period_ns;
  endfunction

  function automatic void flag_record();
    flag_state_t state;
    state.at = $realtime;
    state.value = flag_value;
    state.unsure = flag_unsure;
    flag_history.push_back(state);
    while (flag_history.size() > 2 && flag_history[1].at < $realtime - 2 * status_lag_ns()) begin
      void'(flag_history.pop_front());
    end
    expected_errors[FLAG_R_NONFINITE:FLAG_X_NONFINITE] = flag_value;
  endfunction

  // A matrix finished with these flags.
  function automatic void flag_event(logic [1:0] raised);
    if (raised == 2'b00) begin
      return;
    end
    for (int b = 0; b < 2; b++) begin
      if (raised[b]) begin
        flag_unsure[b] = $realtime - flag_clear_at[b] < clear_window_ns();
        flag_value[b] = 1'b1;
      end
    end
    flag_record();
  endfunction

  // An ERROR write with these clear bits completed.
  function automatic void flag_clear(logic [1:0] mask);
    if (mask == 2'b00) begin
      return;
    end
    for (int b = 0; b < 2; b++) begin
      if (mask[b]) begin
        flag_value[b] = 1'b0;
        flag_unsure[b] = 1'b0;
        flag_clear_at[b] = $realtime;
      end
    end
    flag_record();
  endfunction

  // Take a flag value read once the engine is idle, where the status has settled.
  function automatic void flag_settle(logic [1:0] seen);
    flag_value = seen;
    flag_unsure = 2'b00;
    flag_record();
  endfunction

  function automatic void flag_core_reset();
    flag_value = 2'b00;
    flag_unsure = 2'b00;
    flag_clear_at = '{-1.0e9, -1.0e9};
    flag_record();
  endfunction

  // After presetn the APB side reads 0 until the next status word arrives.
  function automatic void flag_apb_reset();
    logic [1:0] kept_value;
    logic [1:0] kept_unsure;
    kept_value = flag_value;
    kept_unsure = flag_unsure;
    flag_value = 2'b00;
    flag_unsure = 2'b00;
    flag_record();
    flag_value = kept_value;
    flag_unsure = kept_unsure;
    flag_record();
  endfunction

  // Compare bits 5:4 of an ERROR read with every model state of the last status lag.
  function automatic void check_flag_read(logic [31:0] data);
    realtime window_start;
    logic [1:0] seen;
    logic [1:0] allowed;
    string names[2] = '{"X_NONFINITE", "R_NONFINITE"};
    window_start = $realtime - status_lag_ns();
    seen = data[FLAG_R_NONFINITE:FLAG_X_NONFINITE];
    flag_reads++;
    for (int b = 0; b < 2; b++) begin
      allowed = 2'b00;
      for (int i = 0; i < flag_history.size(); i++) begin
        if (i + 1 < flag_history.size() && flag_history[i + 1].at < window_start) begin
          continue;
        end
        if (flag_history[i].unsure[b]) begin
          allowed = 2'b11;
        end else begin
          allowed[flag_history[i].value[b]] = 1'b1;
        end
      end
      if (!allowed[seen[b]]) begin
        fail($sformatf("ERROR reads %h: %s is %b, the model allows only %b over the last %0d ns", data, names[b],
                       seen[b], !seen[b], longint'(status_lag_ns())));
      end
    end
  endfunction

  function automatic logic [31:0] error_word();
    return {26'd0, expected_errors};
  endfunction

  // Flags raised while their clear was in flight are left out of exact compares.
  function automatic logic [31:0] error_mask();
    return ~{26'd0, flag_unsure, 4'd0};
  endfunction

  // run options
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("pclk_ns=%f", pclk_ns)) begin
    end
    trace_latency = $test$plusargs("trace_latency");

    // The clear-and-event sweep needs a fixed phase between the clocks, so pclk is set
    // to the whole number of clk periods nearest 10 ns unless the run gives it.
    if ((test_name == "nonfinite_clear_event" || test_name == "nonfinite_all") && !$test$plusargs("pclk_ns=")) begin
      pclk_ns = period_ns * $rtoi(10.0 / period_ns + 0.5);
    end
    random_seed(seed);
    pclk_phase_ns = real'(random_range(0, 9000)) / 1000.0 * pclk_ns / 10.0;
  end

  // clocks
  initial begin
    realtime high_ns;
    realtime low_ns;
    #0;
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0;
    #(pclk_phase_ns + 1.0);
    forever begin
      #(pclk_ns / 2.0) pclk = 1'b1;
      #(pclk_ns / 2.0) pclk = 1'b0;
    end
  end

  // activation driver
  vector_job a_current;
  int a_beat = 0;
  int a_paused = 0;

  always @(posedge clk) begin
    if (stream_stop) begin
      a_tvalid <= 1'b0;
      a_tlast <= 1'b0;
      a_current = null;
    end else begin
      if (a_tvalid && a_tready && a_current != null) begin
        a_beat++;
        if (a_beat == a_current.beats()) begin
          a_current = null;
        end
      end
      if (!(a_tvalid && !a_tready)) begin
        if (a_current == null && a_queue.size() != 0) begin
          a_current = a_queue.pop_front();
          a_beat = 0;
          a_paused = 0;
        end
        if (a_current != null && a_beat == a_current.pause_beat && a_paused < a_current.pause_cycles) begin
          a_paused++;
          a_tvalid <= 1'b0;
          a_tdata <= {random_word(), random_word()};
          a_tlast <= random_word() % 2 == 0;
        end else if (a_current != null && (a_gap_percent == 0 || !random_percent(a_gap_percent))) begin
          a_tvalid <= 1'b1;
          a_tdata <= a_current.beat_data(a_beat);
          a_tlast <= a_current.beat_last(a_beat);
        end else begin
          a_tvalid <= 1'b0;
          a_tdata <= {random_word(), random_word()};
          a_tlast <= random_word() % 2 == 0;
        end
      end
    end
  end

  // weight driver
  matrix_job w_current;
  int w_beat = 0;

  always @(posedge clk) begin
    if (stream_stop) begin
      w_tvalid <= 1'b0;
      w_tlast <= 1'b0;
      w_current = null;
    end else begin
      if (w_tvalid && w_tready && w_current != null) begin
        w_beat++;
        if (w_beat == w_current.beats()) begin
          w_current = null;
        end
      end
      if (!(w_tvalid && !w_tready)) begin
        if (w_current == null && w_queue.size() != 0) begin
          w_current = w_queue.pop_front();
          w_beat = 0;
        end
        if (w_current != null && (w_gap_percent == 0 || !random_percent(w_gap_percent))) begin
          w_tvalid <= 1'b1;
          w_tdata <= w_current.beat_data(w_beat);
          w_tlast <= w_current.beat_last(w_beat);
        end else begin
          w_tvalid <= 1'b0;
          w_tdata[31:0] <= random_word();
          w_tdata[255:224] <= random_word();
          w_tlast <= random_word() % 2 == 0;
        end
      end
    end
  end

  // result ready
  always @(posedge clk) begin
    if (stream_stop || !monitor_on) begin
      r_tready <= 1'b0;
    end else if (r_credit >= 0) begin
      if (r_tvalid === 1'b1 && r_tready) begin
        r_credit--;
      end
      r_tready <= r_credit > 0;
    end else if (r_long_stall > 0) begin
      r_long_stall--;
      r_tready <= 1'b0;
    end else if (r_long_stall_percent != 0 && random_percent(r_long_stall_percent)) begin
      r_long_stall = random_range(50, 400);
      r_tready <= 1'b0;
    end else begin
      r_tready <= r_stall_percent == 0 || !random_percent(r_stall_percent);
    end
  end

  // stream monitor
  always @(posedge clk) begin
    vector_job vector;
    matrix_job matrix;
    latency_record_t record;
    logic [63:0] expected_data;
    bit expected_last;
    bit handshake;
    int latency;

    cycle++;
    handshake = 0;
    ready_run = r_tready ? ready_run + 1 : 0;

    // reset windows
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      if (rst_low_edges != 0) begin
        rst_last_low_run = rst_low_edges;
        flag_core_reset();
      end
      rst_low_edges = 0;
      if (rst_high_edges < 1000) begin
        rst_high_edges++;
      end
    end
    if (monitor_on && (rst_low_edges >= 5 || (rst_high_edges >= 1 && rst_high_edges <= 2 && rst_last_low_run >= 5))) begin
      if (a_tready !== 1'b0 || w_tready !== 1'b0) begin
        fail($sformatf("a_tready %b or w_tready %b high while the core is in reset", a_tready, w_tready));
      end
      if (r_tvalid !== 1'b0) begin
        fail("r_tvalid high while the core is in reset");
      end
    end

    if (monitor_on && !stream_stop) begin
      // results and their latency
      if (r_tvalid && latency_records.size() != 0 && latency_records[0].first_index == results_index) begin
        record = latency_records.pop_front();
        latency = int'(cycle - record.last_column_cycle);
        if (trace_latency) begin
          $display("latency: matrix %0d strip %0d first beat %0d at cycle %0d, %0d cycles, eligible %b",
                   record.matrix_id, record.strip, record.first_index, cycle, latency, record.eligible);
        end
        if (record.eligible) begin
          latency_checked++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("matrix %0d strip %0d: first result beat %0d cycles after the last column beat, limit %0d",
                           record.matrix_id, record.strip, latency, LATENCY_LIMIT));
          end
        end
      end
      if (r_tvalid && r_tready) begin
        handshake = 1;
        if (r_watch.size() == 0) begin
          fail($sformatf("result beat %h with no result expected", r_tdata));
        end else begin
          matrix = r_watch[0];
          expected_data = matrix.result_data(r_watch_beat);
          expected_last = r_watch_beat == matrix.result_beats() - 1;
          if (r_tdata !== expected_data) begin
            fail($sformatf("matrix %0d (d %0d, M %0d) result beat %0d, rows %0d to %0d: expected %h, got %h",
                           matrix.id, matrix.length, matrix.rows_total, r_watch_beat, 4 * r_watch_beat,
                           4 * r_watch_beat + 3, expected_data, r_tdata));
          end
          if (r_tlast !== expected_last) begin
            fail($sformatf("matrix %0d result beat %0d: r_tlast %b, expected %b", matrix.id, r_watch_beat,
                           r_tlast, expected_last));
          end
          r_watch_beat++;
          results_index++;
          results_checked++;
          if (r_watch_beat == matrix.result_beats()) begin
            r_watch_beat = 0;
            matrix.last_cycle = cycle;
            last_finish_time = $realtime;
            void'(r_watch.pop_front());
            matrices_finished++;
            finished_flags.push_back(matrix.nonfinite_flags());
            flag_event(matrix.nonfinite_flags());
          end
        end
      end

      // activation beats
      if (a_tvalid && a_tready) begin
        handshake = 1;
        if (a_watch.size() == 0) begin
          fail("activation beat accepted with no vector pending");
        end else begin
          vector = a_watch[0];
          if (a_watch_beat == 0) begin
            vector.started = 1;
            vector.first_cycle = cycle;
            vectors_started++;
            last_started_tag = vector.tag;
          end
          a_watch_beat++;
          if (a_watch_beat == vector.beats()) begin
            vector.loaded = 1;
            vector.last_cycle = cycle;
            a_watch_beat = 0;
            void'(a_watch.pop_front());
            if (vector.early_beats.size() != 0) begin
              expected_errors[ERR_A_TLAST_EARLY] = 1'b1;
            end
            if (vector.missing_last) begin
              expected_errors[ERR_A_TLAST_MISSING] = 1'b1;
            end
          end
        end
      end

      // weight beats
      if (w_tvalid && w_tready) begin
        handshake = 1;
        if (w_watch.size() == 0) begin
          fail("weight beat accepted with no matrix pending");
        end else begin
          matrix = w_watch[0];
          if (w_watch_beat == 0) begin
            matrix.started = 1;
            matrix.first_cycle = cycle;
            matrix.first_time = $realtime;
          end
          if (matrix.strip_end(w_watch_beat)) begin
            record.first_index = w_result_base + (w_watch_beat / matrix.strip_beats()) * RESULT_BEATS_PER_STRIP;
            record.last_column_cycle = cycle;
            record.eligible = ready_run >= READY_RUN_FOR_LATENCY;
            record.matrix_id = matrix.id;
            record.strip = w_watch_beat / matrix.strip_beats();
            latency_records.push_back(record);
            if (trace_latency) begin
              $display("latency: matrix %0d strip %0d last column at cycle %0d, results %0d of %0d, ready for %0d",
                       matrix.id, record.strip, cycle, results_index, record.first_index, ready_run);
            end
          end
          w_watch_beat++;
          if (w_watch_beat == matrix.beats()) begin
            matrix.weights_last_cycle = cycle;
            matrix.weights_last_time = $realtime;
            w_watch_beat = 0;
            w_result_base += matrix.result_beats();
            void'(w_watch.pop_front());
            if (matrix.early_beats.size() != 0) begin
              expected_errors[ERR_W_TLAST_EARLY] = 1'b1;
            end
            if (matrix.missing_last) begin
              expected_errors[ERR_W_TLAST_MISSING] = 1'b1;
            end
          end
        end
      end

      // latency needs r_tready high throughout
      if (!r_tready) begin
        foreach (latency_records[i]) begin
          latency_records[i].eligible = 0;
        end
      end

      // result stream rules
      if (prev_r_valid && !prev_r_ready && rst_n && rst_high_edges > 4) begin
        if (r_tvalid !== 1'b1) begin
          fail("r_tvalid fell without a transfer");
        end else if (r_tdata !== prev_r_data || r_tlast !== prev_r_last) begin
          fail($sformatf("r_tdata or r_tlast changed while stalled: %h/%b to %h/%b", prev_r_data, prev_r_last,
                         r_tdata, r_tlast));
        end
      end

      // progress
      if (handshake || (a_watch.size() == 0 && w_watch.size() == 0 && r_watch.size() == 0)) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
        if (quiet_cycles == NO_PROGRESS_CYCLES) begin
          fatal($sformatf("no stream transfer for %0d cycles with work pending", NO_PROGRESS_CYCLES));
        end
      end
    end
    prev_r_valid = r_tvalid === 1'b1;
    prev_r_ready = r_tready;
    prev_r_data = r_tdata;
    prev_r_last = r_tlast;
  end

  // APB reset window
  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_low_edges++;
      presetn_high_edges = 0;
    end else begin
      if (presetn_low_edges != 0) begin
        flag_apb_reset();
      end
      presetn_low_edges = 0;
      if (presetn_high_edges < 1000) begin
        presetn_high_edges++;
      end
    end
    if (monitor_on && presetn_low_edges >= 5 && apb_pready !== 1'b0) begin
      fail("apb_pready high while presetn is asserted");
    end
  end

  // APB requests, served in order by one agent
  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit at_edge;
    bit done;
  endclass

  apb_request apb_requests[$];
  event apb_kick;
  event apb_done;

  // Drive on the falling edge and sample pready on the rising edge, so the
  // engine sees settled inputs. A request made at a falling edge with at_edge
  // set starts its setup phase at once.
  initial begin
    apb_request request;
    int waits;
    int outside_waits;
    forever begin
      while (apb_requests.size() == 0) begin
        @(apb_kick);
      end
      request = apb_requests.pop_front();
      if (!request.at_edge) begin
        @(negedge pclk);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.data;
      @(posedge pclk);
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      outside_waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          break;
        end
        waits++;
        if (presetn && presetn_high_edges > 5) begin
          outside_waits++;
        end
        if (waits > 2000) begin
          fatal($sformatf("APB %s of %h never completed", request.write ? "write" : "read", request.address));
        end
      end
      request.read_data = apb_prdata;
      request.error = apb_pslverr;
      if (!request.error && (request.address & 12'hFFC) == ADDR_ERROR) begin
        if (request.write) begin
          flag_clear(request.data[FLAG_R_NONFINITE:FLAG_X_NONFINITE]);
        end else begin
          check_flag_read(request.read_data);
        end
      end
      apb_wait_total += waits;
      if (outside_waits != 0) begin
        fail($sformatf("APB %s of %h took %0d wait states outside presetn", request.write ? "write" : "read",
                       request.address, outside_waits));
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(random_word());
      apb_pwdata = random_word();
      request.done = 1'b1;
      ->apb_done;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit at_edge = 1'b0);
    apb_request request;
    request = new;
    request.write = write;
    request.address = address;
    request.data = data;
    request.at_edge = at_edge && apb_requests.size() == 0;
    request.done = 1'b0;
    apb_requests.push_back(request);
    ->apb_kick;
    while (!request.done) begin
      @(apb_done);
    end
    read_data = request.read_data;
    error = request.error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, bit at_edge = 1'b0);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, read_data, error, at_edge);
    if (error !== expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
    if (!error) begin
      case (address & 12'hFFC)
        ADDR_CONTROL: prog_enable = data[0];
        ADDR_LENGTH: prog_length = int'(data[12:0]);
        ADDR_ROWS_TOTAL: prog_rows = int'(data[15:0]);
        ADDR_EPSILON: prog_epsilon = data;
        ADDR_TAG: prog_tag = data[7:0];
        default: begin
        end
      endcase
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input bit at_edge = 1'b0);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error, at_edge);
    if (error !== expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
    if (error && data !== 32'd0) begin
      fail($sformatf("APB read of %h with pslverr returned %h, expected 0", address, data));
    end
  endtask

  // Read a register and compare it.
  task automatic apb_check(logic [11:0] address, logic [31:0] expected, string what, bit at_edge = 1'b0);
    logic [31:0] data;
    apb_read(address, data, 1'b0, at_edge);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  function automatic logic [31:0] shadow_value(logic [11:0] address);
    case (address & 12'hFFC)
      ADDR_CONTROL: return {31'd0, prog_enable};
      ADDR_LENGTH: return 32'(prog_length);
      ADDR_ROWS_TOTAL: return 32'(prog_rows);
      ADDR_EPSILON: return prog_epsilon;
      ADDR_TAG: return {24'd0, prog_tag};
      default: return 32'd0;
    endcase
  endfunction

  // Check every configuration register against its shadow.
  task automatic check_configuration(string what);
    apb_check(ADDR_CONTROL, shadow_value(ADDR_CONTROL), what);
    apb_check(ADDR_LENGTH, shadow_value(ADDR_LENGTH), what);
    apb_check(ADDR_ROWS_TOTAL, shadow_value(ADDR_ROWS_TOTAL), what);
    apb_check(ADDR_EPSILON, shadow_value(ADDR_EPSILON), what);
    apb_check(ADDR_TAG, shadow_value(ADDR_TAG), what);
  endtask

  function automatic void reset_shadows();
    prog_enable = 1'b0;
    prog_length = int'(LENGTH_RESET);
    prog_rows = int'(ROWS_TOTAL_RESET);
    prog_epsilon = EPSILON_RESET;
    prog_tag = 8'd0;
  endfunction

  // Poll a register until the masked value matches.
  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, int limit,
                               string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < limit; attempt++) begin
      apb_read(address, data);
      if ((data & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: register %h reads %h after %0d reads, expected %h under mask %h", what, address, data,
                   limit, expected, mask));
  endtask

  // Let a configuration word reach the core. A pclk faster than clk needs the
  // guard in clk cycles as well.
  task automatic config_guard();
    repeat (CONFIG_GUARD_PCLK) @(posedge pclk);
    if (pclk_ns < period_ns) begin
      repeat (CONFIG_GUARD_PCLK) @(posedge clk);
    end
  endtask

  // Write the registers that differ, CONTROL last, and let the word reach the core.
  task automatic configure(int length, int rows, logic [31:0] epsilon, logic [7:0] tag, bit enable,
                           bit force_all = 1'b0);
    bit changed;
    changed = force_all;
    if (force_all || length != prog_length) begin
      apb_write(ADDR_LENGTH, 32'(length));
      changed = 1;
    end
    if (force_all || rows != prog_rows) begin
      apb_write(ADDR_ROWS_TOTAL, 32'(rows));
      changed = 1;
    end
    if (force_all || epsilon != prog_epsilon) begin
      apb_write(ADDR_EPSILON, epsilon);
      changed = 1;
    end
    if (force_all || tag != prog_tag) begin
      apb_write(ADDR_TAG, {24'd0, tag});
      changed = 1;
    end
    if (force_all || enable != prog_enable) begin
      apb_write(ADDR_CONTROL, {31'd0, enable});
      changed = 1;
    end
    if (changed) begin
      config_guard();
    end
  endtask

  function automatic bit settings_match(vector_job vector);
    return prog_enable && vector.length == prog_length && vector.rows_total == prog_rows &&
           vector.epsilon == prog_epsilon && vector.tag == prog_tag;
  endfunction

  // Release planned vectors in order once the core holds their settings. A
  // write waits until the previous vector is fully accepted, because its first
  // beat may sit in the skid buffer until its buffer is free.
  task automatic configurator();
    vector_job vector;
    int start_epoch;
    forever begin
      @(negedge clk);
      if (plan_vectors.size() == 0) begin
        continue;
      end
      vector = plan_vectors.pop_front();
      start_epoch = epoch;
      if (!settings_match(vector)) begin
        while (last_released != null && !last_released.loaded && epoch == start_epoch) begin
          @(negedge clk);
        end
        repeat (8) @(negedge clk);
        if (epoch != start_epoch) begin
          continue;
        end
        configure(vector.length, vector.rows_total, vector.epsilon, vector.tag, 1'b1);
        @(negedge clk);
      end
      if (epoch != start_epoch) begin
        continue;
      end
      a_queue.push_back(vector);
      a_watch.push_back(vector);
      last_released = vector;
    end
  endtask

  // Build a vector and its matrix.
  function automatic void make_pair(output vector_job vector, output matrix_job matrix, input int length,
                                    input int rows, input logic [31:0] epsilon, input logic [7:0] tag,
                                    input int centre = 127, input int spread = 6, input int zero_percent = 3);
    vector = new(job_count, length, rows, epsilon, tag);
    vector.fill(centre, spread, zero_percent);
    matrix = new(job_count, length, rows);
    matrix.fill(127, 3);
    job_count++;
  endfunction

  // Plan a pair; the matrix goes to the weight driver unless it is held.
  task automatic submit(vector_job vector, matrix_job matrix, bit hold_matrix = 1'b0, bit bypass = 1'b0);
    vector.quantize();
    matrix.predict(vector);
    @(negedge clk);
    if (bypass) begin
      a_queue.push_back(vector);
      a_watch.push_back(vector);
      last_released = vector;
    end else begin
      plan_vectors.push_back(vector);
    end
    r_watch.push_back(matrix);
    if (!hold_matrix) begin
      w_queue.push_back(matrix);
      w_watch.push_back(matrix);
    end
  endtask

  task automatic release_matrix(matrix_job matrix);
    @(negedge clk);
    w_queue.push_back(matrix);
    w_watch.push_back(matrix);
  endtask

  function automatic bit traffic_pending();
    return plan_vectors.size() != 0 || a_queue.size() != 0 || a_watch.size() != 0 || w_queue.size() != 0 ||
           w_watch.size() != 0 || r_watch.size() != 0;
  endfunction

  task automatic wait_traffic(int limit, string what);
    int count;
    count = 0;
    while (traffic_pending()) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fatal($sformatf("%s: traffic not finished after %0d cycles", what, limit));
      end
    end
  endtask

  task automatic wait_loaded(vector_job vector, int limit, string what);
    int count;
    count = 0;
    while (!vector.loaded) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fatal($sformatf("%s: vector %0d not loaded after %0d cycles", what, vector.id, limit));
      end
    end
  endtask

  // Check STATUS, COUNTS and ERROR once the engine is idle.
  task automatic check_idle(string what);
    poll_register(ADDR_STATUS, 32'h0000_FF07,
                  {16'd0, last_started_tag, 5'd0, 1'b0, 1'b1, 1'b1}, 60, {what, ", STATUS idle"});
    apb_check(ADDR_COUNTS, {16'd0, 8'(matrices_finished), 8'(vectors_started)}, {what, ", COUNTS"});
    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, {what, ", ERROR"});
  endtask

  // Clear error flags and wait for the clear to arrive.
  task automatic clear_errors(logic [5:0] flags, string what);
    apb_write(ADDR_ERROR, {26'd0, flags});
    expected_errors &= ~flags;
    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, {what, ", ERROR after clear"});
  endtask

  // Forget every stream transfer in flight, as a core reset does.
  function automatic void flush_streams();
    epoch++;
    stream_stop = 1'b1;
    plan_vectors.delete();
    a_queue.delete();
    a_watch.delete();
    w_queue.delete();
    w_watch.delete();
    r_watch.delete();
    latency_records.delete();
    last_released = null;
    a_watch_beat = 0;
    w_watch_beat = 0;
    r_watch_beat = 0;
    w_result_base = 0;
    results_index = 0;
    vectors_started = 0;
    matrices_finished = 0;
    last_started_tag = 8'd0;
    expected_errors = 6'd0;
    finished_flags.delete();
    quiet_cycles = 0;
    r_long_stall = 0;
  endfunction

  function automatic realtime reset_length_ns();
    realtime core_ns;
    realtime apb_ns;
    core_ns = RESET_CLK_CYCLES * period_ns;
    apb_ns = RESET_PCLK_CYCLES * pclk_ns;
    return core_ns > apb_ns ? core_ns : apb_ns;
  endfunction

  // Assert the chosen resets now, hold them for the minimum length plus
  // extra_ns, and release each at an edge of its own clock. A queued vector
  // and an APB read start in the first cycle after each release.
  task automatic pulse_resets(bit core, bit apb, realtime extra_ns = 0.0, bit first_access = 1'b1);
    realtime release_at;
    release_at = $realtime + reset_length_ns() + extra_ns;
    if (core) begin
      flush_streams();
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    fork
      begin
        if (core) begin
          // Let the drivers present a beat a cycle early, so the engine
          // samples it in the first cycle after the release.
          while ($realtime < release_at - period_ns) begin
            @(negedge clk);
          end
          stream_stop = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (apb) begin
          while ($realtime < release_at) begin
            @(negedge pclk);
          end
          presetn = 1'b1;
          reset_shadows();
        end
      end
    join
    if (first_access) begin
      first_access_checks(core, apb);
    end
  endtask

  // Access in the first cycle after a reset ends.
  task automatic first_access_checks(bit core, bit apb);
    logic [31:0] data;
    if (apb) begin
      apb_check(ADDR_LENGTH, 32'(LENGTH_RESET), "first access after presetn", 1'b1);
    end else begin
      apb_check(ADDR_LENGTH, 32'(prog_length), "first access after rst_n", 1'b1);
    end
    apb_read(ADDR_UNMAPPED, data, 1'b1, 1'b0);
    apb_read(ADDR_EPSILON, data);
    if (data !== prog_epsilon) begin
      fail($sformatf("EPSILON after reset reads %h, expected %h", data, prog_epsilon));
    end
  endtask

  // first reset of every run
  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_length_ns() + 2.0);
    fork
      begin
        @(negedge clk);
        stream_stop = 1'b0;
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (2) @(posedge pclk);
    monitor_on = 1'b1;
    reset_shadows();
    poll_register(ADDR_STATUS, 32'h0000_FF07, STATUS_VALID | STATUS_CONFIGURED, 60, "STATUS after reset");
  endtask

  //--------------------------------------------------------------------------
  // workload: 1024 x 1024 with x loaded beforehand, no stalls
  task automatic test_workload();
    vector_job vector;
    matrix_job matrix;
    realtime idle_start;
    realtime idle_end;
    realtime after_start;
    realtime after_end;
    realtime load_start;
    realtime load_end;
    longint matrix_cycles;

    configure(1024, 1024, EPSILON_RESET, 8'h5A, 1'b1);
    make_pair(vector, matrix, 1024, 1024, EPSILON_RESET, 8'h5A, 127, 8, 2);
    progress("vector of 1024 loads ahead of its matrix");
    submit(vector, matrix, 1'b1);
    wait_loaded(vector, 5000, "workload");
    repeat (100) @(negedge clk);

    idle_start = $realtime;
    repeat (IDLE_WINDOW_CYCLES) @(negedge clk);
    idle_end = $realtime;

    progress("1024 x 1024 matrix at full rate");
    release_matrix(matrix);
    wait_traffic(40000, "workload");

    after_start = $realtime;
    repeat (IDLE_WINDOW_CYCLES) @(negedge clk);
    after_end = $realtime;

    check_idle("workload");
    matrix_cycles = matrix.weights_last_cycle - matrix.first_cycle + 1;
    load_start = matrix.first_time;
    load_end = matrix.weights_last_time;
    $display("FIGURE matrix_cycles %0d", matrix_cycles);
    $display("FIGURE cycles %0d", matrix_cycles);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_after_start_ns %0d", longint'(after_start));
    $display("FIGURE idle_after_end_ns %0d", longint'(after_end));
    $display("FIGURE latency_max %0d", latency_max);
    if (matrix_cycles != WORKLOAD_MATRIX_CYCLES) begin
      fail($sformatf("1024 x 1024 matrix took %0d cycles from first to last weight beat, expected %0d",
                     matrix_cycles, WORKLOAD_MATRIX_CYCLES));
    end
    if (latency_checked != 1024 / ROWS) begin
      fail($sformatf("latency checked on %0d strips, expected %0d", latency_checked, 1024 / ROWS));
    end
  endtask

  //--------------------------------------------------------------------------
  // random lengths, heights, settings and stalls
  task automatic pick_traffic_shape();
    int shapes[4] = '{0, 10, 30, 60};
    a_gap_percent = shapes[random_range(0, 3)];
    w_gap_percent = shapes[random_range(0, 3)];
    r_stall_percent = shapes[random_range(0, 3)];
    r_long_stall_percent = random_percent(30) ? 1 : 0;
  endtask

  function automatic logic [31:0] random_epsilon();
    case (random_range(0, 5))
      0: return 32'h0000_0000;
      1: return 32'h0000_0005;
      2: return EPSILON_SMALL;
      3: return {1'b0, 8'(random_range(100, 130)), 23'(random_word())};
      default: return EPSILON_RESET;
    endcase
  endfunction

  task automatic test_random();
    vector_job vector;
    matrix_job matrix;
    int budget;
    int count;
    int length;
    int rows;
    int cost;

    budget = 45000;
    count = random_range(8, 14);
    pick_traffic_shape();
    configure(256, 64, EPSILON_RESET, 8'd1, 1'b1);
    fork
      begin
        while (traffic_pending() || count > 0) begin
          repeat (random_range(500, 3000)) @(negedge clk);
          pick_traffic_shape();
        end
      end
      begin
        for (int n = 0; n < count; n++) begin
          case (random_range(0, 4))
            0, 1: length = 32 * random_range(1, 8);
            2, 3: length = 32 * random_range(8, 32);
            default: length = 32 * random_range(32, 128);
          endcase
          rows = 32 * random_range(1, 8);
          cost = (rows / ROWS) * (length / COLUMNS_PER_BEAT + HEADER_BEATS);
          while (cost > budget / (count - n) && rows > 32) begin
            rows -= 32;
            cost = (rows / ROWS) * (length / COLUMNS_PER_BEAT + HEADER_BEATS);
          end
          while (cost > budget / (count - n) && length > 32) begin
            length = length / 2 - (length / 2) % 32;
            if (length < 32) begin
              length = 32;
            end
            cost = (rows / ROWS) * (length / COLUMNS_PER_BEAT + HEADER_BEATS);
          end
          budget -= cost;
          make_pair(vector, matrix, length, rows, random_percent(50) ? EPSILON_RESET : random_epsilon(),
                    8'(random_word()), random_range(90, 160), random_range(0, 20), random_range(0, 10));
          progress($sformatf("vector %0d: d %0d, M %0d, epsilon %h, tag %h", vector.id, length, rows,
                             vector.epsilon, vector.tag));
          submit(vector, matrix);
        end
        count = 0;
      end
      begin
        logic [31:0] data;
        while (traffic_pending() || count > 0) begin
          repeat (random_range(5, 60)) @(posedge pclk);
          case (random_range(0, 3))
            0: apb_read(ADDR_STATUS, data);
            1: apb_read(ADDR_COUNTS, data);
            2: apb_read(12'h100 + 12'(4 * random_range(0, 60)), data, 1'b1);
            default: begin
              apb_read(ADDR_ROWS_TOTAL, data);
              if (data !== 32'(prog_rows)) begin
                fail($sformatf("ROWS_TOTAL during traffic reads %h, expected %h", data, prog_rows));
              end
            end
          endcase
        end
      end
    join
    wait_traffic(200000, "random");
    a_gap_percent = 0;
    w_gap_percent = 0;
    r_stall_percent = 0;
    r_long_stall_percent = 0;
    check_idle("random");
    $display("FIGURE latency_max %0d", latency_max);
  endtask

  // Compare the cycles from the first to the last beat of a stream with a limit.
  function automatic void check_full_rate(string what, longint first_cycle, longint last_cycle, int limit);
    progress($sformatf("%s: %0d cycles, limit %0d", what, last_cycle - first_cycle + 1, limit));
    if (last_cycle - first_cycle + 1 > limit) begin
      fail($sformatf("%s: %0d cycles from the first to the last beat, limit %0d", what,
                     last_cycle - first_cycle + 1, limit));
    end
  endfunction

  //--------------------------------------------------------------------------
  // short strips back to back, queued vectors, back-pressure, late x
  task automatic test_strips();
    vector_job vector;
    matrix_job matrix;
    vector_job vectors[3];
    matrix_job matrices[3];
    int centres[3] = '{100, 127, 150};

    progress($sformatf("d 32, %0d strips back to back, a row-scale set per strip", 1024 / ROWS));
    configure(32, 1024, EPSILON_RESET, 8'h11, 1'b1);
    make_pair(vector, matrix, 32, 1024, EPSILON_RESET, 8'h11);
    for (int row = 0; row < 1024; row++) begin
      matrix.row_scales[row] = {1'(row / ROWS % 2), 8'(120 + row / ROWS % 16), 7'(random_word())};
    end
    submit(vector, matrix);
    wait_traffic(5000, "strips");
    if (latency_checked < 1024 / ROWS) begin
      fail($sformatf("latency checked on %0d of %0d strips", latency_checked, 1024 / ROWS));
    end

    progress("d 32, M 32, three vectors queued back to back with different norms");
    configure(32, 32, EPSILON_RESET, 8'h12, 1'b1);
    for (int n = 0; n < 3; n++) begin
      make_pair(vectors[n], matrices[n], 32, 32, EPSILON_RESET, 8'h12, centres[n], 2, 0);
    end
    for (int n = 0; n < 3; n++) begin
      vectors[n].quantize();
      matrices[n].predict(vectors[n]);
    end
    if (vectors[0].norm == vectors[1].norm || vectors[1].norm == vectors[2].norm) begin
      fail("queued vectors do not differ in norm");
    end
    @(negedge clk);
    for (int n = 0; n < 3; n++) begin
      a_queue.push_back(vectors[n]);
      a_watch.push_back(vectors[n]);
      r_watch.push_back(matrices[n]);
      w_queue.push_back(matrices[n]);
      w_watch.push_back(matrices[n]);
    end
    last_released = vectors[2];
    wait_traffic(5000, "queued vectors");

    progress("same with the weights ahead of x and x stalled");
    a_gap_percent = 80;
    for (int n = 0; n < 3; n++) begin
      make_pair(vectors[n], matrices[n], 32, 32, EPSILON_RESET, 8'h12, centres[2 - n], 3, 0);
      vectors[n].quantize();
      matrices[n].predict(vectors[n]);
    end
    @(negedge clk);
    for (int n = 0; n < 3; n++) begin
      r_watch.push_back(matrices[n]);
      w_queue.push_back(matrices[n]);
      w_watch.push_back(matrices[n]);
    end
    repeat (40) @(negedge clk);
    for (int n = 0; n < 3; n++) begin
      a_queue.push_back(vectors[n]);
      a_watch.push_back(vectors[n]);
    end
    last_released = vectors[2];
    wait_traffic(5000, "late x");
    a_gap_percent = 0;

    progress("late x with longer vectors: the last column waits for r");
    configure(256, 96, EPSILON_SMALL, 8'h13, 1'b1);
    a_gap_percent = 90;
    for (int n = 0; n < 2; n++) begin
      make_pair(vector, matrix, 256, 96, EPSILON_SMALL, 8'h13, 120 + 10 * n, 5, 2);
      submit(vector, matrix);
    end
    wait_traffic(20000, "late x, d 256");
    a_gap_percent = 0;

    // Pause x before its last beat, so that the vector ends with the status word
    // already sent and the weights still held back. The next vector then starts from
    // an idle engine and streams at the full rate after the one cycle in which the
    // root gate reopens. Each matrix, sent once r is known, streams at the full rate.
    progress("vectors from an idle engine and their matrices stream at the full rate");
    for (int n = 0; n < 2; n++) begin
      configure(96 + 160 * n, 2 * ROWS, EPSILON_RESET, 8'h17, 1'b1);
      for (int k = 0; k < 2; k++) begin
        make_pair(vectors[k], matrices[k], 96 + 160 * n, 2 * ROWS, EPSILON_RESET, 8'h17, 120 + 10 * k, 5, 2);
      end
      vectors[0].pause_beat = vectors[0].beats() - 1;
      vectors[0].pause_cycles = 200;
      submit(vectors[0], matrices[0], 1'b1);
      wait_loaded(vectors[0], 2000, "paused x");
      repeat (100) @(negedge clk);
      submit(vectors[1], matrices[1], 1'b1);
      wait_loaded(vectors[1], 2000, "x from idle");
      check_full_rate("x from idle", vectors[1].first_cycle, vectors[1].last_cycle, vectors[1].beats() + 1);
      repeat (100) @(negedge clk);
      for (int k = 0; k < 2; k++) begin
        release_matrix(matrices[k]);
        while (matrices[k].weights_last_cycle == 0) begin
          @(negedge clk);
        end
        check_full_rate("weights with x loaded", matrices[k].first_cycle, matrices[k].weights_last_cycle,
                        matrices[k].beats());
        repeat (50) @(negedge clk);
      end
      wait_traffic(4000, "matrices with x loaded");
    end

    // End a matrix while the next vector loads at the full rate, one cycle later each
    // time over two block periods, so that the reads of that vector's first blocks meet
    // the quantizer's writes of its later blocks in every phase and staging slot.
    progress("a matrix ends while the next vector loads, in every phase");
    for (int offset = 0; offset < 2 * BLOCK / 4; offset++) begin
      configure(32, 16 * ROWS, EPSILON_RESET, 8'h18, 1'b1);
      make_pair(vectors[0], matrices[0], 32, 16 * ROWS, EPSILON_RESET, 8'h18);
      submit(vectors[0], matrices[0], 1'b1);
      wait_loaded(vectors[0], 2000, "short vector");
      configure(1024, 2 * ROWS, EPSILON_RESET, 8'h19, 1'b1);
      make_pair(vectors[1], matrices[1], 1024, 2 * ROWS, EPSILON_RESET, 8'h19);
      vectors[1].quantize();
      matrices[1].predict(vectors[1]);
      release_matrix(matrices[0]);
      repeat (matrices[0].beats() - 120 + offset) @(negedge clk);
      a_queue.push_back(vectors[1]);
      a_watch.push_back(vectors[1]);
      r_watch.push_back(matrices[1]);
      last_released = vectors[1];
      wait_loaded(vectors[1], 4000, "long vector");
      release_matrix(matrices[1]);
      wait_traffic(20000, "matrix end during x");
    end

    progress("back-pressure on results");
    configure(128, 256, EPSILON_RESET, 8'h14, 1'b1);
    r_stall_percent = 70;
    r_long_stall_percent = 2;
    for (int n = 0; n < 3; n++) begin
      make_pair(vector, matrix, 128, 256, EPSILON_RESET, 8'h14, 127, 10, 5);
      submit(vector, matrix);
    end
    wait_traffic(60000, "back-pressure");
    r_stall_percent = 0;
    r_long_stall_percent = 0;

    progress("back-pressure with d 32 strips and stalls everywhere");
    configure(32, 512, EPSILON_RESET, 8'h15, 1'b1);
    r_stall_percent = 50;
    a_gap_percent = 30;
    w_gap_percent = 20;
    for (int n = 0; n < 3; n++) begin
      make_pair(vector, matrix, 32, 512, EPSILON_RESET, 8'h15, 110 + 10 * n, 4, 3);
      submit(vector, matrix);
    end
    wait_traffic(40000, "back-pressure at d 32");
    r_stall_percent = 0;
    a_gap_percent = 0;
    w_gap_percent = 0;

    progress("260 short pairs with stalls: COUNTS wraps");
    configure(32, 32, EPSILON_RESET, 8'h16, 1'b1);
    a_gap_percent = 10;
    w_gap_percent = 10;
    r_stall_percent = 10;
    for (int n = 0; n < 260; n++) begin
      make_pair(vector, matrix, 32, 32, EPSILON_RESET, 8'h16, random_range(60, 190), random_range(0, 10), 5);
      submit(vector, matrix);
    end
    wait_traffic(40000, "short pairs");
    a_gap_percent = 0;
    w_gap_percent = 0;
    r_stall_percent = 0;
    check_idle("strips");

    // matrices that read the buffer that their vector is still loading
    test_staging();
    $display("FIGURE latency_max %0d", latency_max);
  endtask

  //--------------------------------------------------------------------------
  // special values
  task automatic run_special(string what, vector_job vector, matrix_job matrix);
    progress(what);
    submit(vector, matrix);
    if (trace_latency) begin
      progress($sformatf("r %h, rows 0 to 7: %h %h %h %h %h %h %h %h", vector.norm, matrix.expected[0],
                         matrix.expected[1], matrix.expected[2], matrix.expected[3], matrix.expected[4],
                         matrix.expected[5], matrix.expected[6], matrix.expected[7]));
    end
    wait_traffic(20000, what);
  endtask

  task automatic test_specials();
    vector_job vector;
    matrix_job matrix;

    configure(64, 32, EPSILON_RESET, 8'h21, 1'b1);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h21, 127, 4, 40);
    run_special("zero and subnormal elements", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h21);
    vector.x[40] = 16'h7F80;
    run_special("infinity in block 1", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h21);
    vector.x[3] = 16'hFFC1;
    run_special("NaN in block 0", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h21);
    vector.x[63] = 16'hFF80;
    vector.x[0] = 16'h7FC0;
    run_special("NaN and negative infinity", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h21);
    for (int k = 0; k < 64; k++) begin
      vector.x[k] = k % 2 ? 16'h8000 : 16'h0000;
    end
    run_special("all-zero x with epsilon 1e-5", vector, matrix);

    configure(64, 32, 32'h0000_0000, 8'h22, 1'b1);
    make_pair(vector, matrix, 64, 32, 32'h0000_0000, 8'h22);
    for (int k = 0; k < 64; k++) begin
      vector.x[k] = 16'h0000;
    end
    run_special("all-zero x with epsilon 0, r is infinity", vector, matrix);

    configure(64, 32, 32'h0000_0001, 8'h23, 1'b1);
    make_pair(vector, matrix, 64, 32, 32'h0000_0001, 8'h23);
    for (int k = 0; k < 64; k++) begin
      vector.x[k] = k == 9 ? 16'h0001 : 16'h0000;
    end
    run_special("subnormal epsilon and subnormal x", vector, matrix);

    configure(64, 32, EPSILON_RESET, 8'h24, 1'b1);
    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24, 127, 2, 0);
    vector.x[0] = 16'h3FFF;
    vector.x[1] = 16'hBFF0;
    vector.x[2] = 16'h3FE0;
    vector.x[33] = 16'h3FF8;
    vector.x[34] = 16'h3F88;
    vector.x[35] = 16'h3F98;
    run_special("saturation at 448 and rounding ties", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24, 127, 40, 5);
    run_special("exponents spread over 80 binades, subnormal E4M3 elements", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24);
    matrix.weights[0 * 64 + 5] = 8'h7F;
    matrix.weights[7 * 64 + 63] = 8'hFF;
    matrix.weights[31 * 64 + 32] = 8'h7F;
    matrix.weights[31 * 64 + 33] = 8'hFF;
    run_special("NaN weights in rows 0, 7 and 31", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24);
    matrix.row_scales[0] = 16'h7F80;
    matrix.row_scales[1] = 16'hFF80;
    matrix.row_scales[2] = 16'h7FC0;
    matrix.row_scales[3] = 16'h0001;
    matrix.row_scales[4] = 16'h8000;
    matrix.row_scales[5] = 16'h7F7F;
    matrix.row_scales[6] = 16'h0080;
    matrix.row_scales[7] = 16'hFFFF;
    run_special("special row scales", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24, 250, 4, 0);
    run_special("huge x: square sum overflows, r is +0", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24, 127, 4, 0);
    for (int k = 32; k < 64; k++) begin
      vector.x[k] = {1'(random_word()), 8'(random_range(240, 254)), 7'(random_word())};
    end
    run_special("square sum overflows in the second block only", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24, 4, 3, 0);
    run_special("tiny x: block scale 0, square sum flushes", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24, 8, 0, 0);
    vector.x[0] = 16'h047F;
    run_special("largest exponent 8", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24, 200, 6, 0);
    for (int k = 0; k < 64 * 32; k++) begin
      matrix.weights[k] = k % 3 == 0 ? 8'h7E : 8'hFE;
    end
    run_special("largest weights with large x: block values overflow", vector, matrix);

    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h24);
    for (int k = 0; k < 64 * 32; k++) begin
      matrix.weights[k] = 8'(random_range(0, 7)) | (random_percent(50) ? 8'h80 : 8'h00);
    end
    run_special("subnormal weights", vector, matrix);

    configure(64, 32, 32'hBF80_0000, 8'h25, 1'b1);
    make_pair(vector, matrix, 64, 32, 32'hBF80_0000, 8'h25, 120, 2, 0);
    run_special("negative epsilon: t below zero gives NaN", vector, matrix);

    configure(64, 32, 32'h7F80_0000, 8'h26, 1'b1);
    make_pair(vector, matrix, 64, 32, 32'h7F80_0000, 8'h26);
    run_special("infinite epsilon: r is +0", vector, matrix);

    // Make r exactly 1 and put an FP32 rounding tie onto a BF16 tie, so a
    // wrong tie rule in the partial add or the block conversion shows.
    configure(64, 32, 32'h3F00_0000, 8'h28, 1'b1);
    make_pair(vector, matrix, 64, 32, 32'h3F00_0000, 8'h28);
    for (int k = 0; k < 64; k++) begin
      vector.x[k] = k < 32 ? 16'h3F80 : 16'h3800;
    end
    for (int row = 0; row < 8; row++) begin
      for (int k = 0; k < 64; k++) begin
        matrix.weights[row * 64 + k] = 8'h00;
      end
      matrix.row_scales[row] = row % 4 == 3 ? 16'h4000 : 16'h3F80;
      matrix.weights[row * 64 + 0] = 8'h38;
      matrix.weights[row * 64 + 1] = 8'h02;
      matrix.weights[row * 64 + 2] = row % 2 ? 8'h04 : 8'h00;
      matrix.weights[row * 64 + 32] = row < 4 ? 8'h01 : 8'h03;
      if (row >= 6) begin
        for (int k = 0; k < 64; k++) begin
          matrix.weights[row * 64 + k] = matrix.weights[row * 64 + k] ^ (matrix.weights[row * 64 + k] != 0 ? 8'h80 : 8'h00);
        end
      end
    end
    vector.quantize();
    if (vector.norm != 32'h3F80_0000) begin
      fail($sformatf("tie vector: r is %h, not 1.0", vector.norm));
    end
    run_special("rounding ties in the partial add", vector, matrix);

    make_pair(vector, matrix, 32, 32, EPSILON_RESET, 8'h29);
    for (int k = 0; k < 32; k++) begin
      vector.x[k] = 16'h0000;
    end
    vector.x[0] = 16'h4080;
    vector.x[1] = 16'h3E00;
    vector.x[2] = 16'h3C00;
    vector.x[3] = 16'h3800;
    vector.quantize();
    vector.epsilon = fp32_add(32'h3F80_0000, fp32_div(vector.sum, fp32_from_int(32)) ^ 32'h8000_0000);
    vector.quantize();
    if (vector.norm != 32'h3F80_0000) begin
      fail($sformatf("conversion tie vector: r is %h, not 1.0", vector.norm));
    end
    for (int row = 0; row < 8; row++) begin
      for (int k = 0; k < 32; k++) begin
        matrix.weights[row * 32 + k] = 8'h00;
      end
      matrix.row_scales[row] = 16'h3F80;
      matrix.weights[row * 32 + 1] = 8'h50;
      matrix.weights[row * 32 + 2] = 8'h30;
      matrix.weights[row * 32 + 3] = row % 2 ? 8'h03 : 8'h01;
      if (row >= 4) begin
        for (int k = 1; k < 4; k++) begin
          matrix.weights[row * 32 + k] = matrix.weights[row * 32 + k] | 8'h80;
        end
      end
    end
    configure(32, 32, vector.epsilon, 8'h29, 1'b1);
    run_special("rounding ties in the block conversion", vector, matrix);

    configure(4096, 32, EPSILON_RESET, 8'h27, 1'b1);
    make_pair(vector, matrix, 4096, 32, EPSILON_RESET, 8'h27, 127, 3, 1);
    run_special("longest vector, d 4096", vector, matrix);

    check_idle("specials");
  endtask

  //--------------------------------------------------------------------------
  // tlast in the wrong place
  task automatic run_framing(string what, vector_job vector, matrix_job matrix, logic [5:0] flags);
    progress(what);
    submit(vector, matrix);
    wait_traffic(20000, what);
    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, {what, ", ERROR"});
    if ((expected_errors & flags) != flags) begin
      fail($sformatf("%s: bench expected flags %b, not %b", what, expected_errors, flags));
    end
  endtask

  task automatic test_framing();
    vector_job vector;
    matrix_job matrix;

    configure(64, 64, EPSILON_RESET, 8'h31, 1'b1);

    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
    vector.early_beats.push_back(3);
    run_framing("a_tlast early", vector, matrix, 4'b0001);
    clear_errors(4'b0001, "a_tlast early");

    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
    vector.missing_last = 1;
    run_framing("a_tlast missing", vector, matrix, 4'b0010);
    clear_errors(4'b0010, "a_tlast missing");

    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
    vector.early_beats.push_back(0);
    vector.early_beats.push_back(7);
    vector.missing_last = 1;
    run_framing("a_tlast twice early and missing", vector, matrix, 4'b0011);
    clear_errors(4'b0001, "clear A_TLAST_EARLY alone");
    clear_errors(4'b0010, "clear A_TLAST_MISSING");

    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
    matrix.early_beats.push_back(0);
    run_framing("w_tlast on a header beat", vector, matrix, 4'b0100);
    clear_errors(4'b0100, "w_tlast on a header beat");

    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
    matrix.early_beats.push_back(matrix.strip_beats() + 20);
    run_framing("w_tlast on a column beat of the last strip", vector, matrix, 4'b0100);
    clear_errors(4'b0100, "w_tlast mid strip");

    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
    matrix.early_beats.push_back(matrix.strip_beats() - 1);
    run_framing("w_tlast at the end of the first strip", vector, matrix, 4'b0100);
    clear_errors(4'b0100, "w_tlast at strip end");

    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
    matrix.missing_last = 1;
    run_framing("w_tlast missing", vector, matrix, 4'b1000);
    clear_errors(4'b1000, "w_tlast missing");

    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
    matrix.early_beats.push_back(1);
    matrix.missing_last = 1;
    vector.early_beats.push_back(14);
    run_framing("three flags in one pair", vector, matrix, 4'b1101);

    progress("clears written back to back merge and none is lost");
    apb_write(ADDR_ERROR, 32'h0000_0001);
    apb_write(ADDR_ERROR, 32'h0000_0008);
    expected_errors &= 6'b11_0110;
    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, "ERROR after merged clears");

    progress("writes of 0 and of unused ERROR bits clear nothing");
    apb_write(ADDR_ERROR, 32'h0000_0000);
    apb_write(ADDR_ERROR, 32'hFFFF_FFC0);
    repeat (30) @(posedge pclk);
    apb_check(ADDR_ERROR, error_word(), "ERROR after clearing nothing");
    clear_errors(4'b1111, "clear all");

    progress("clean pairs back to back with stalls after the errors");
    a_gap_percent = 20;
    w_gap_percent = 20;
    r_stall_percent = 20;
    for (int n = 0; n < 3; n++) begin
      make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h31);
      if (n == 1) begin
        vector.early_beats.push_back(15 - 1);
        matrix.early_beats.push_back(matrix.beats() - 2);
      end
      submit(vector, matrix);
    end
    wait_traffic(20000, "pairs after errors");
    a_gap_percent = 0;
    w_gap_percent = 0;
    r_stall_percent = 0;
    check_idle("framing");
  endtask

  //--------------------------------------------------------------------------
  // registers and descriptors
  task automatic test_registers();
    vector_job vector;
    matrix_job matrix;
    logic [31:0] data;
    int started_before;
    logic [11:0] unmapped[4] = '{12'h020, 12'h024, 12'h100, 12'hFFC};
    logic [31:0] bad_lengths[5] = '{32'd0, 32'd16, 32'd40, 32'd4128, 32'h0000_1FE0};
    logic [31:0] bad_rows[5] = '{32'd0, 32'd16, 32'd48, 32'd65535, 32'h0001_0000};
    int writes;
    bit back_to_back;

    progress("reset values");
    apb_check(ADDR_CONTROL, 32'd0, "CONTROL reset");
    apb_check(ADDR_LENGTH, 32'd1024, "LENGTH reset");
    apb_check(ADDR_ROWS_TOTAL, 32'd1024, "ROWS_TOTAL reset");
    apb_check(ADDR_EPSILON, 32'h3727_C5AC, "EPSILON reset");
    apb_check(ADDR_TAG, 32'd0, "TAG reset");
    apb_check(ADDR_ERROR, 32'd0, "ERROR reset");
    apb_check(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, "STATUS after reset");
    apb_check(ADDR_COUNTS, 32'd0, "COUNTS reset");

    progress("unmapped addresses, read-only registers, ranges and unused bits");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_COUNTS, 32'hFFFF_FFFF, 1'b1);
    apb_check(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, "STATUS after a write");
    apb_check(ADDR_COUNTS, 32'd0, "COUNTS after a write");
    foreach (bad_lengths[i]) begin
      apb_write(ADDR_LENGTH, bad_lengths[i], 1'b1);
    end
    foreach (bad_rows[i]) begin
      apb_write(ADDR_ROWS_TOTAL, bad_rows[i], 1'b1);
    end
    check_configuration("after refused writes");
    apb_write(ADDR_LENGTH, 32'd4096);
    apb_write(ADDR_ROWS_TOTAL, 32'd65504);
    apb_write(ADDR_LENGTH, 32'hFFFF_E020);
    apb_write(ADDR_ROWS_TOTAL, 32'hABCD_0040);
    apb_write(ADDR_TAG, 32'h1234_5678);
    apb_write(ADDR_EPSILON, 32'h8000_0001);
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_configuration("after writes with unused bits");
    apb_check(ADDR_LENGTH | 12'h003, 32'h0000_0020, "LENGTH through byte address 0x007");
    apb_check(ADDR_TAG | 12'h001, 32'h0000_0078, "TAG through byte address 0x011");
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    apb_check(ADDR_CONTROL, 32'd1, "CONTROL ENABLE");
    apb_write(ADDR_CONTROL, 32'd0);

    progress("configure while idle, then poll STATUS to idle");
    repeat (3000) @(negedge clk);
    configure(64, 64, EPSILON_SMALL, 8'h41, 1'b1);
    make_pair(vector, matrix, 64, 64, EPSILON_SMALL, 8'h41);
    submit(vector, matrix);
    wait_traffic(5000, "vector after idle");
    check_idle("after idle");

    progress("register writes between vectors while a matrix runs");
    configure(2048, 64, EPSILON_RESET, 8'h42, 1'b1);
    make_pair(vector, matrix, 2048, 64, EPSILON_RESET, 8'h42);
    submit(vector, matrix);
    make_pair(vector, matrix, 256, 96, EPSILON_SMALL, 8'h43);
    submit(vector, matrix);
    make_pair(vector, matrix, 128, 32, 32'h3C23_D70A, 8'h44, 110, 4, 2);
    submit(vector, matrix);
    make_pair(vector, matrix, 1024, 64, EPSILON_RESET, 8'h45);
    submit(vector, matrix);
    fork
      begin
        while (traffic_pending()) begin
          repeat (random_range(3, 40)) @(posedge pclk);
          apb_read(ADDR_STATUS, data);
          apb_read(ADDR_COUNTS, data);
        end
      end
      wait_traffic(60000, "writes between vectors");
    join
    check_idle("writes between vectors");

    progress("the same buffer refilled with another LENGTH while its matrix finishes");
    w_gap_percent = 0;
    make_pair(vector, matrix, 1024, 32, EPSILON_RESET, 8'h46);
    submit(vector, matrix);
    make_pair(vector, matrix, 32, 32, EPSILON_RESET, 8'h47);
    submit(vector, matrix);
    make_pair(vector, matrix, 96, 64, EPSILON_SMALL, 8'h48, 140, 3, 0);
    submit(vector, matrix);
    make_pair(vector, matrix, 32, 32, 32'h0000_0000, 8'h49, 100, 3, 0);
    submit(vector, matrix);
    wait_traffic(20000, "same buffer");
    check_idle("same buffer");

    progress("writes merged while a word is in flight");
    apb_write(ADDR_TAG, 32'h0000_0050);
    apb_write(ADDR_TAG, 32'h0000_0051);
    apb_write(ADDR_EPSILON, 32'h3F80_0000);
    apb_write(ADDR_EPSILON, EPSILON_SMALL);
    apb_write(ADDR_LENGTH, 32'd64);
    apb_write(ADDR_ROWS_TOTAL, 32'd32);
    config_guard();
    make_pair(vector, matrix, 64, 32, EPSILON_SMALL, 8'h51);
    submit(vector, matrix);
    wait_traffic(5000, "merged writes");
    check_idle("merged writes");

    // Every write of a burst changes a field that the next vector shows, so a word
    // lost or torn between the clocks leaves that vector framed or scaled wrongly.
    progress($sformatf("bursts of back-to-back writes, pclk %0.3f ns against clk %0.3f ns", pclk_ns, period_ns));
    for (int burst = 0; burst < 24; burst++) begin
      repeat (random_range(0, 7)) @(posedge pclk);
      writes = random_range(2, 6);
      for (int n = 0; n < writes; n++) begin
        back_to_back = n != 0 && random_percent(50);
        case (random_range(0, 2))
          0: apb_write(ADDR_LENGTH, 32'(prog_length % 96 + 32), 1'b0, back_to_back);
          1: apb_write(ADDR_EPSILON, prog_epsilon == EPSILON_SMALL ? EPSILON_RESET : EPSILON_SMALL, 1'b0,
                       back_to_back);
          default: apb_write(ADDR_TAG, {24'd0, prog_tag + 8'd1}, 1'b0, back_to_back);
        endcase
      end
      apb_write(ADDR_TAG, {24'd0, 8'h80 + 8'(burst)}, 1'b0, random_percent(50));
      config_guard();
      make_pair(vector, matrix, prog_length, prog_rows, prog_epsilon, prog_tag, 120, 4, 0);
      submit(vector, matrix);
      wait_traffic(5000, "vector after a burst");
      check_idle($sformatf("burst %0d", burst));
    end

    progress("ENABLE 0 holds a new vector; a started vector completes");
    configure(1024, 32, EPSILON_RESET, 8'h52, 1'b1);
    make_pair(vector, matrix, 1024, 32, EPSILON_RESET, 8'h52);
    submit(vector, matrix);
    while (!vector.started) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    apb_write(ADDR_CONTROL, 32'd0);
    wait_traffic(20000, "vector started before ENABLE 0");
    config_guard();
    check_idle("after ENABLE 0");
    started_before = vectors_started;
    make_pair(vector, matrix, 1024, 32, EPSILON_RESET, 8'h52);
    submit(vector, matrix, 1'b0, 1'b1);
    repeat (60) @(posedge pclk);
    apb_check(ADDR_COUNTS, {16'd0, 8'(matrices_finished), 8'(started_before)}, "COUNTS with ENABLE 0");
    poll_register(ADDR_STATUS, 32'h0000_FF03, 32'h0000_5203, 1, "STATUS with ENABLE 0");
    apb_write(ADDR_CONTROL, 32'd1);
    wait_traffic(20000, "vector after ENABLE 1");
    check_idle("after ENABLE 1");
  endtask

  //--------------------------------------------------------------------------
  // core reset alone

  // Queue a pair whose first beat meets the first cycle after rst_n.
  task automatic queue_for_release(int length, int rows);
    vector_job vector;
    matrix_job matrix;
    make_pair(vector, matrix, length, rows, prog_epsilon, prog_tag);
    vector.quantize();
    matrix.predict(vector);
    a_queue.push_back(vector);
    a_watch.push_back(vector);
    r_watch.push_back(matrix);
    w_queue.push_back(matrix);
    w_watch.push_back(matrix);
    last_released = vector;
  endtask

  task automatic core_reset_now(string what, realtime extra_ns = 0.0);
    logic [31:0] status_before;
    logic [31:0] counts_before;
    logic [31:0] errors_before;
    progress({"rst_n ", what});
    status_before = {16'd0, last_started_tag, 8'h03};
    counts_before = {16'd0, 8'(matrices_finished), 8'(vectors_started)};
    errors_before = error_word();
    fork
      pulse_resets(1'b1, 1'b0, extra_ns);
      begin
        // The flush happens at assertion; queue the next pair before release.
        #1;
        queue_for_release(prog_length, prog_rows);
      end
      begin
        // A long reset from idle leaves time to read the last status word.
        if (extra_ns >= 200.0) begin
          @(posedge pclk);
          apb_check(ADDR_STATUS, status_before, {what, ", STATUS during rst_n"});
          apb_check(ADDR_COUNTS, counts_before, {what, ", COUNTS during rst_n"});
          apb_check(ADDR_ERROR, errors_before, {what, ", ERROR during rst_n"});
          if (rst_n) begin
            fail({what, ": rst_n ended before the status reads"});
          end
        end
      end
    join
    poll_register(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, STATUS_VALID | STATUS_CONFIGURED, 40,
                  {what, ", STATUS CONFIGURED"});
    wait_traffic(30000, {what, ", pair after rst_n"});
    check_idle({what, ", after rst_n"});
  endtask

  task automatic test_core_reset();
    vector_job vector;
    matrix_job matrix;

    configure(128, 64, EPSILON_SMALL, 8'h61, 1'b1);
    make_pair(vector, matrix, 128, 64, EPSILON_SMALL, 8'h61);
    vector.missing_last = 1;
    submit(vector, matrix);
    wait_traffic(5000, "pair before the first core reset");
    check_idle("flag before rst_n");

    // mid-vector
    make_pair(vector, matrix, 128, 64, EPSILON_SMALL, 8'h61);
    submit(vector, matrix);
    while (!vector.started) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    #(0.3);
    core_reset_now("while x loads");

    // mid-matrix, stalls on every stream
    a_gap_percent = 30;
    w_gap_percent = 30;
    r_stall_percent = 30;
    for (int n = 0; n < 3; n++) begin
      make_pair(vector, matrix, 128, 64, EPSILON_SMALL, 8'h61);
      submit(vector, matrix);
    end
    repeat (150) @(negedge clk);
    #(0.17);
    core_reset_now("while weights stream and x loads");
    a_gap_percent = 0;
    w_gap_percent = 0;
    r_stall_percent = 0;

    // results waiting
    r_long_stall_percent = 100;
    make_pair(vector, matrix, 128, 64, EPSILON_SMALL, 8'h61);
    submit(vector, matrix);
    repeat (120) @(negedge clk);
    r_long_stall_percent = 0;
    core_reset_now("with results waiting behind r_tready");
    r_long_stall = 0;

    // idle with the root gate closed, a flag set
    make_pair(vector, matrix, 128, 64, EPSILON_SMALL, 8'h61);
    matrix.early_beats.push_back(5);
    submit(vector, matrix);
    wait_traffic(5000, "pair with a flag before the idle reset");
    check_idle("flag before the idle reset");
    repeat (2000) @(negedge clk);
    core_reset_now("while idle", 300.0);

    // programmed settings survive
    configure(96, 32, 32'h3F00_0000, 8'h62, 1'b1);
    make_pair(vector, matrix, 96, 32, 32'h3F00_0000, 8'h62);
    submit(vector, matrix);
    repeat (30) @(negedge clk);
    core_reset_now("after a configuration change");
    check_configuration("after rst_n");

    // resets and arrivals around the end of a matrix
    test_gate_corners();
  endtask

  //--------------------------------------------------------------------------
  // APB reset alone
  task automatic apb_reset_now(string what, realtime extra_ns = 0.0);
    logic [31:0] data;
    progress({"presetn ", what});
    pulse_resets(1'b0, 1'b1, extra_ns);
    apb_check(ADDR_CONTROL, 32'd0, "CONTROL after presetn");
    apb_check(ADDR_TAG, 32'd0, "TAG after presetn");
    apb_check(ADDR_ROWS_TOTAL, 32'd1024, "ROWS_TOTAL after presetn");
    poll_register(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, STATUS_VALID | STATUS_CONFIGURED, 40,
                  {what, ", STATUS after presetn"});
  endtask

  task automatic test_apb_reset();
    vector_job vector;
    matrix_job matrix;
    logic [31:0] data;
    int started_before;

    configure(256, 96, EPSILON_SMALL, 8'h71, 1'b1);
    make_pair(vector, matrix, 256, 96, EPSILON_SMALL, 8'h71);
    vector.missing_last = 1;
    matrix.missing_last = 1;
    submit(vector, matrix);
    wait_traffic(5000, "pair before presetn");
    check_idle("flags before presetn");

    progress("presetn while weights stream and the next vector waits");
    a_gap_percent = 20;
    w_gap_percent = 20;
    for (int n = 0; n < 3; n++) begin
      make_pair(vector, matrix, 256, 96, EPSILON_SMALL, 8'h71);
      submit(vector, matrix);
    end
    repeat (200) @(negedge clk);
    #(0.4);
    apb_reset_now("during traffic");
    poll_register(ADDR_ERROR, error_mask(), error_word(), 20, "ERROR kept by the core");
    config_guard();
    configure(256, 96, EPSILON_SMALL, 8'h71, 1'b1, 1'b1);
    wait_traffic(30000, "traffic across presetn");
    a_gap_percent = 0;
    w_gap_percent = 0;
    check_idle("after presetn during traffic");

    progress("presetn while idle: ENABLE 0 holds the next vector");
    repeat (500) @(negedge clk);
    apb_reset_now("while idle", 200.0);
    check_configuration("after presetn while idle");
    started_before = vectors_started;
    make_pair(vector, matrix, 256, 96, EPSILON_SMALL, 8'h71);
    submit(vector, matrix, 1'b0, 1'b1);
    repeat (60) @(posedge pclk);
    apb_check(ADDR_COUNTS, {16'd0, 8'(matrices_finished), 8'(started_before)}, "COUNTS with ENABLE 0");
    configure(256, 96, EPSILON_SMALL, 8'h71, 1'b1, 1'b1);
    wait_traffic(20000, "vector after re-enable");
    check_idle("after presetn while idle");
    clear_errors(4'b1010, "clear after presetn");

    progress("presetn during an APB transfer");
    fork
      begin
        apb_read(ADDR_LENGTH, data);
        if (data !== 32'd256 && data !== 32'd1024) begin
          fail($sformatf("LENGTH read across presetn returned %h", data));
        end
      end
      begin
        @(posedge pclk);
        #(3.0);
        apb_reset_now("during a read");
      end
    join
    configure(64, 32, EPSILON_RESET, 8'h72, 1'b1, 1'b1);
    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'h72);
    submit(vector, matrix);
    wait_traffic(20000, "pair after presetn during a read");
    check_idle("after presetn during a read");
  endtask

  //--------------------------------------------------------------------------
  // resets at minimum length in every cycle of a configuration transfer
  task automatic sweep_iteration(int kind, int offset, int index);
    vector_job vector;
    matrix_job matrix;
    bit core;
    bit apb;
    int next_length;
    logic [7:0] next_tag;
    realtime assert_at;
    realtime phase;
    string what;

    core = kind != 1;
    apb = kind != 0;
    next_length = prog_length;
    if (index % 5 == 0) begin
      next_length = prog_length == 32 ? 64 : 32;
    end
    next_tag = 8'(index + 1);
    what = $sformatf("%s at %0d clk cycles from a write", kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both",
                     offset);

    // traffic in flight
    a_gap_percent = random_range(0, 30);
    w_gap_percent = random_range(0, 30);
    r_stall_percent = random_range(0, 30);
    make_pair(vector, matrix, prog_length, prog_rows, prog_epsilon, prog_tag, random_range(100, 150), 5, 5);
    submit(vector, matrix);
    wait_loaded(vector, 3000, what);
    repeat (random_range(0, 20)) @(negedge clk);

    // configuration transfer with the reset at its offset
    if (next_length != prog_length) begin
      apb_write(ADDR_LENGTH, 32'(next_length));
      config_guard();
    end
    phase = real'(random_range(0, 900)) / 1000.0 * period_ns;
    if (offset < 0) begin
      fork
        apb_write(ADDR_TAG, {24'd0, next_tag});
        begin
          @(posedge pclk);
          #((20.0 + offset * period_ns > 0.0 ? 20.0 + offset * period_ns : 0.0) + phase);
          pulse_resets(core, apb, 0.0, 1'b0);
        end
      join
    end else begin
      apb_write(ADDR_TAG, {24'd0, next_tag});
      #(offset * period_ns + phase);
      pulse_resets(core, apb, 0.0, 1'b0);
    end
    if (!apb) begin
      prog_tag = next_tag;
    end

    // first accesses and recovery
    if (core) begin
      a_gap_percent = 0;
    end
    first_access_checks(core, apb);
    if (apb) begin
      poll_register(ADDR_STATUS, STATUS_VALID, STATUS_VALID, 40, {what, ", STATUS VALID"});
      configure(next_length, 32, prog_epsilon, next_tag, 1'b1, 1'b1);
    end else begin
      check_configuration({what, ", registers"});
      poll_register(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, STATUS_VALID | STATUS_CONFIGURED, 40,
                    {what, ", STATUS CONFIGURED"});
    end
    if (core) begin
      poll_register(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_VALID | STATUS_CONFIGURED, 40, {what, ", STATUS idle"});
      apb_check(ADDR_COUNTS, 32'd0, {what, ", COUNTS"});
      apb_check(ADDR_ERROR, 32'd0, {what, ", ERROR"});
    end

    // the next vector takes the programmed settings
    make_pair(vector, matrix, next_length, 32, prog_epsilon, next_tag, random_range(100, 150), 5, 5);
    submit(vector, matrix);
    wait_traffic(20000, what);
    a_gap_percent = 0;
    w_gap_percent = 0;
    r_stall_percent = 0;
    check_idle(what);
  endtask

  task automatic test_reset_sweep();
    int step;
    int first;
    int last;
    int index;
    if (!$value$plusargs("step=%d", step)) begin
      step = 2;
    end
    first = -16 + seed % step;
    last = 140;
    configure(32, 32, EPSILON_RESET, 8'd0, 1'b1);
    index = 0;
    for (int offset = first; offset <= last; offset += step) begin
      for (int kind = 0; kind < 3; kind++) begin
        sweep_iteration(kind, offset, index);
        index++;
      end
      if ((offset - first) % (10 * step) == 0) begin
        progress($sformatf("reset sweep at offset %0d, %0d errors", offset, error_count));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // corners of the root gate enable: matrices closing, vectors arriving, resets between
  task automatic wait_matrix_columns(matrix_job matrix, int limit, string what);
    int count;
    count = 0;
    while (matrix.weights_last_cycle == 0) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fatal($sformatf("%s: matrix %0d columns not in after %0d cycles", what, matrix.id, limit));
      end
    end
  endtask

  task automatic test_gate_corners();
    vector_job vector;
    matrix_job matrix;
    vector_job vectors[4];
    matrix_job matrices[4];
    int open_count;
    int reset_offsets[4] = '{1, 5, 12, 30};

    configure(32, 32, EPSILON_RESET, 8'h81, 1'b1);

    // Short matrices fit the result FIFO, so more of them open while r_tready is low.
    progress("short matrices open behind a stalled result stream");
    r_long_stall = 1_000_000;
    for (int n = 0; n < 4; n++) begin
      make_pair(vectors[n], matrices[n], 32, 32, EPSILON_RESET, 8'h81, 110 + 10 * n, 4, 2);
      submit(vectors[n], matrices[n]);
    end
    repeat (600) @(negedge clk);
    open_count = 0;
    foreach (r_watch[i]) begin
      open_count += r_watch[i].started;
    end
    progress($sformatf("%0d matrices open with their results held", open_count));
    r_long_stall = 0;
    wait_traffic(5000, "matrices behind stalled results");

    // Hold the results of one matrix, then let them go and send the next vector at the
    // full rate so that its first beat meets the last result beat, one cycle later each time.
    progress("a vector arrives at the full rate as a matrix closes");
    for (int offset = 0; offset < 16; offset++) begin
      make_pair(vectors[0], matrices[0], 32, 32, EPSILON_RESET, 8'h81, 120, 4, 2);
      make_pair(vectors[1], matrices[1], 32, 32, EPSILON_RESET, 8'h81, 130, 4, 2);
      r_long_stall = 1_000_000;
      submit(vectors[0], matrices[0]);
      wait_matrix_columns(matrices[0], 2000, "held results");
      repeat (40) @(negedge clk);
      r_long_stall = 0;
      repeat (offset) @(negedge clk);
      submit(vectors[1], matrices[1], 1'b0, 1'b1);
      wait_traffic(5000, "vector as a matrix closes");
    end

    // core reset between a matrix's last column and its last result beat
    foreach (reset_offsets[k]) begin
      make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'h81);
      configure(64, 64, EPSILON_RESET, 8'h81, 1'b1);
      r_long_stall = 1_000_000;
      submit(vector, matrix);
      wait_matrix_columns(matrix, 3000, "reset after the last column");
      repeat (reset_offsets[k]) @(negedge clk);
      core_reset_now($sformatf("%0d cycles after the last column beat, results held", reset_offsets[k]));
    end

    // core reset as the last result beat leaves, with the next vector arriving
    for (int offset = 6; offset < 12; offset++) begin
      configure(32, 32, EPSILON_RESET, 8'h82, 1'b1);
      make_pair(vectors[0], matrices[0], 32, 32, EPSILON_RESET, 8'h82, 120, 4, 2);
      make_pair(vectors[1], matrices[1], 32, 32, EPSILON_RESET, 8'h82, 130, 4, 2);
      r_long_stall = 1_000_000;
      submit(vectors[0], matrices[0]);
      wait_matrix_columns(matrices[0], 2000, "results before a reset");
      repeat (40) @(negedge clk);
      r_long_stall = 0;
      submit(vectors[1], matrices[1], 1'b1, 1'b1);
      repeat (offset) @(negedge clk);
      core_reset_now($sformatf("%0d cycles after the results were let go", offset));
    end
    check_idle("gate corners");
  endtask

  //--------------------------------------------------------------------------
  // A matrix reads its own vector's buffer while that vector loads at the full rate, so
  // the reads hold back the quantizer's writes. The weights start one cycle later each
  // time, from ahead of x to well after it.
  task automatic test_staging();
    vector_job vector;
    matrix_job matrix;

    configure(256, 32, EPSILON_RESET, 8'h91, 1'b1);
    for (int pass = 0; pass < 2; pass++) begin
      progress($sformatf("weights start from 8 cycles ahead of x to 40 after it, weight gaps %0d%%", 20 * pass));
      w_gap_percent = 20 * pass;
      for (int offset = -8; offset <= 40; offset++) begin
        make_pair(vector, matrix, 256, 32, EPSILON_RESET, 8'h91, random_range(100, 150), random_range(0, 12), 3);
        vector.quantize();
        matrix.predict(vector);
        @(negedge clk);
        r_watch.push_back(matrix);
        if (offset < 0) begin
          w_queue.push_back(matrix);
          w_watch.push_back(matrix);
          repeat (-offset) @(negedge clk);
        end
        a_queue.push_back(vector);
        a_watch.push_back(vector);
        last_released = vector;
        if (offset >= 0) begin
          repeat (offset) @(negedge clk);
          w_queue.push_back(matrix);
          w_watch.push_back(matrix);
        end
        wait_traffic(5000, $sformatf("weights at offset %0d", offset));
      end
    end
    w_gap_percent = 0;
    check_idle("staging");
  endtask

  //--------------------------------------------------------------------------
  // non-finite flags

  // The register work of these runs is served in order by one process. Every call of
  // a task adds a copy of it to the compiled bench, and these runs check registers in
  // many places, so they hand each check to this process to keep the build time down.
  typedef enum {
    AGENT_READ,
    AGENT_WRITE,
    AGENT_EXPECT,
    AGENT_IDLE,
    AGENT_CLEAR,
    AGENT_CONFIGURE
  } agent_kind_t;

  class agent_request;
    agent_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int limit;
    string what;
    int length;
    int rows;
    logic [31:0] epsilon;
    logic [7:0] tag;
    bit force_all;
    bit done;
  endclass

  agent_request agent_requests[$];
  event agent_kick;
  event agent_done;

  initial begin
    agent_request request;
    forever begin
      while (agent_requests.size() == 0) begin
        @(agent_kick);
      end
      request = agent_requests.pop_front();
      case (request.kind)
        AGENT_READ: apb_read(request.address, request.data);
        AGENT_WRITE: apb_write(request.address, request.data);
        AGENT_EXPECT: poll_register(request.address, request.mask, request.data, request.limit, request.what);
        AGENT_IDLE: check_idle(request.what);
        AGENT_CLEAR: clear_errors(request.data[5:0], request.what);
        default: configure(request.length, request.rows, request.epsilon, request.tag, 1'b1, request.force_all);
      endcase
      request.done = 1'b1;
      ->agent_done;
    end
  end

  task automatic agent_serve(agent_request request);
    request.done = 1'b0;
    agent_requests.push_back(request);
    ->agent_kick;
    while (!request.done) begin
      @(agent_done);
    end
  endtask

  task automatic agent_read(logic [11:0] address, output logic [31:0] data);
    agent_request request;
    request = new;
    request.kind = AGENT_READ;
    request.address = address;
    agent_serve(request);
    data = request.data;
  endtask

  task automatic agent_write(logic [11:0] address, logic [31:0] data);
    agent_request request;
    request = new;
    request.kind = AGENT_WRITE;
    request.address = address;
    request.data = data;
    agent_serve(request);
  endtask

  // Read a register until the masked value matches, at most limit times.
  task automatic agent_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, int limit,
                              string what);
    agent_request request;
    request = new;
    request.kind = AGENT_EXPECT;
    request.address = address;
    request.mask = mask;
    request.data = expected;
    request.limit = limit;
    request.what = what;
    agent_serve(request);
  endtask

  task automatic agent_check(logic [11:0] address, logic [31:0] expected, string what);
    agent_expect(address, 32'hFFFF_FFFF, expected, 1, what);
  endtask

  task automatic agent_idle(string what);
    agent_request request;
    request = new;
    request.kind = AGENT_IDLE;
    request.what = what;
    agent_serve(request);
  endtask

  task automatic agent_clear(logic [5:0] flags, string what);
    agent_request request;
    request = new;
    request.kind = AGENT_CLEAR;
    request.data = {26'd0, flags};
    request.what = what;
    agent_serve(request);
  endtask

  task automatic agent_configure(int length, int rows, logic [31:0] epsilon, logic [7:0] tag, bit force_all = 1'b0);
    agent_request request;
    request = new;
    request.kind = AGENT_CONFIGURE;
    request.length = length;
    request.rows = rows;
    request.epsilon = epsilon;
    request.tag = tag;
    request.force_all = force_all;
    agent_serve(request);
  endtask

  // Read ERROR and COUNTS now and then while traffic runs, so that the flags are
  // compared with the model at the status words in flight. These runs use no fork,
  // which the compiler's split of large processes can break.
  task automatic wait_traffic_reading(int limit, string what);
    flag_reader_on = 1'b1;
    wait_traffic(limit, what);
    flag_reader_on = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    forever begin
      wait (flag_reader_on);
      repeat (random_range(2, 12)) @(posedge pclk);
      if (flag_reader_on) begin
        agent_read(ADDR_ERROR, data);
        agent_read(ADDR_COUNTS, data);
      end
    end
  end

  // Let the last result beat go a number of clk cycles from now.
  initial begin
    forever begin
      wait (credit_delay >= 0);
      repeat (credit_delay) @(negedge clk);
      r_credit = 1;
      credit_delay = -1;
    end
  end

  // Run a pair whose matrix must raise the given flags, and check them at idle.
  task automatic run_flagged(string what, vector_job vector, matrix_job matrix, logic [1:0] flags,
                             int limit = 20000);
    progress(what);
    submit(vector, matrix);
    if (matrix.nonfinite_flags() != flags) begin
      fail($sformatf("%s: the model gives flags %b, the case is built for %b", what, matrix.nonfinite_flags(), flags));
    end
    wait_traffic_reading(limit, what);
    agent_idle(what);
  endtask

  // Wait until the last result beat of a matrix is valid and held back by r_credit.
  task automatic wait_last_beat_held(matrix_job matrix, int limit, string what);
    int count;
    count = 0;
    while (!(r_watch.size() != 0 && r_watch[0] == matrix && r_watch_beat == matrix.result_beats() - 1 &&
             r_tvalid === 1'b1)) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fatal($sformatf("%s: last result beat of matrix %0d not waiting after %0d cycles", what, matrix.id, limit));
      end
    end
  endtask

  task automatic wait_finished(int count, int limit, string what);
    int cycles;
    cycles = 0;
    while (matrices_finished < count) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        fatal($sformatf("%s: %0d matrices finished after %0d cycles, expected %0d", what, matrices_finished, limit,
                        count));
      end
    end
  endtask

  // finished count from the 8 bits of COUNTS, taken as the nearest at or below the model's
  function automatic int counted_matrices(logic [31:0] counts);
    return matrices_finished - ((matrices_finished - int'(counts[15:8])) & 255);
  endfunction

  // Do as the runtime does after a matrix: once COUNTS shows it, read COUNTS, ERROR and
  // COUNTS again, then clear both flags. ERROR must hold the flags of every matrix that the
  // first read counts, and none of a matrix that the second read does not count. Matrices
  // before index cleared were cleared earlier.
  task automatic read_and_clear_flags(int finished, int cleared, string what);
    logic [31:0] counts_first;
    logic [31:0] error_data;
    logic [31:0] counts_second;
    int first;
    int second;
    logic [1:0] lower;
    logic [1:0] upper;
    logic [1:0] seen;

    agent_expect(ADDR_COUNTS, 32'h0000_FF00, {16'd0, 8'(finished), 8'd0}, 60, {what, ", COUNTS"});
    agent_read(ADDR_COUNTS, counts_first);
    agent_read(ADDR_ERROR, error_data);
    agent_read(ADDR_COUNTS, counts_second);
    first = counted_matrices(counts_first);
    second = counted_matrices(counts_second);
    lower = 2'b00;
    upper = 2'b00;
    for (int n = cleared; n < second; n++) begin
      upper |= finished_flags[n];
      if (n < first) begin
        lower |= finished_flags[n];
      end
    end
    seen = error_data[FLAG_R_NONFINITE:FLAG_X_NONFINITE];
    progress($sformatf("%s: COUNTS %0d, ERROR %h, COUNTS %0d", what, first, error_data, second));
    if ((seen & lower) != lower || (seen & ~upper) != 2'b00) begin
      fail($sformatf("%s: ERROR bits 5:4 read %b between COUNTS %0d and %0d, the matrices give %b to %b", what,
                     seen, first, second, lower, upper));
    end
    agent_write(ADDR_ERROR, {26'd0, NONFINITE_FLAGS});
  endtask

  function automatic realtime close_bound_ns();
    return CLOSE_BOUND_PCLK * pclk_ns + CLOSE_BOUND_CLK * period_ns;
  endfunction

  // Wait for the gate's close bound from a time, by which the status has settled.
  task automatic wait_close_bound(realtime start);
    while ($realtime < start + close_bound_ns()) begin
      @(negedge clk);
    end
  endtask

  // each flag from each of its causes
  task automatic test_nonfinite();
    vector_job vector;
    matrix_job matrix;
    int length;
    logic [31:0] epsilon;
    logic [1:0] flags;
    string what;

    for (int index = 0; index < 10; index++) begin
      length = index < 5 ? 4096 : 64;
      epsilon = index < 8 ? EPSILON_RESET : 32'h3F00_0000;
      agent_configure(length, 32, epsilon, 8'hA1);
      make_pair(vector, matrix, length, 32, epsilon, 8'hA1);
      flags = index < 5 ? 2'b11 : 2'b10;
      case (index)
        0: begin
          what = "finite x of 4096 raises no flag";
          flags = 2'b00;
        end
        1: begin
          what = "+infinity in x[0], first block";
          vector.x[0] = 16'h7F80;
        end
        2: begin
          what = "NaN in x[31], first block";
          vector.x[31] = 16'hFFC0;
        end
        3: begin
          what = "-infinity in x[4064], last block";
          vector.x[4064] = 16'hFF80;
        end
        4: begin
          what = "NaN in x[4095], last block";
          vector.x[4095] = 16'h7F81;
        end
        5: begin
          what = "NaN weight 0x7F in row 5, first block";
          matrix.weights[5 * 64 + 3] = 8'h7F;
        end
        6: begin
          what = "NaN weight 0xFF in the last row and column";
          matrix.weights[31 * 64 + 63] = 8'hFF;
        end
        7: begin
          what = "-infinity row scale in row 17";
          matrix.row_scales[17] = 16'hFF80;
        end
        default: begin
          // With r exactly 1 and the largest finite row scale, a partial of 1 gives the
          // largest finite BF16, and a partial of 1 + 2^-8 gives an FP32 result that rounds
          // to BF16 infinity.
          if (index == 8) begin
            what = "largest finite BF16 results raise no flag";
            flags = 2'b00;
          end else begin
            what = "results that round to BF16 infinity in rows 16 to 31";
          end
          for (int k = 0; k < 64; k++) begin
            vector.x[k] = k < 32 ? 16'h3F80 : 16'h3800;
          end
          for (int row = 0; row < 32; row++) begin
            for (int k = 0; k < 64; k++) begin
              matrix.weights[row * 64 + k] = 8'h00;
            end
            matrix.weights[row * 64] = row % 2 ? 8'hB8 : 8'h38;
            if (index == 9 && row >= 16) begin
              matrix.weights[row * 64 + 32] = row % 2 ? 8'hF0 : 8'h70;
            end
            matrix.row_scales[row] = 16'h7F7F;
          end
          vector.quantize();
          if (vector.norm != 32'h3F80_0000) begin
            fail($sformatf("overflow vector: r is %h, not 1.0", vector.norm));
          end
        end
      endcase
      run_flagged(what, vector, matrix, flags);
      if (flags != 2'b00) begin
        agent_clear(NONFINITE_FLAGS, what);
      end
    end
  endtask

  // Vectors n finite and n+1 non-finite back to back, the runtime clearing after each matrix
  task automatic test_nonfinite_in_flight();
    vector_job vectors[4];
    matrix_job matrices[4];
    int base;
    string what;

    agent_configure(1024, 64, EPSILON_RESET, 8'hB1);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        what = "x finite, non-finite, finite, finite";
      end else begin
        what = "NaN weight in the second of four matrices";
      end
      progress($sformatf("%s, back to back, ERROR cleared after each matrix", what));
      for (int n = 0; n < 4; n++) begin
        make_pair(vectors[n], matrices[n], 1024, 64, EPSILON_RESET, 8'hB1);
      end
      if (pass == 0) begin
        vectors[1].x[200] = 16'h7F80;
      end else begin
        matrices[1].weights[3 * 1024 + 10] = 8'hFF;
      end
      base = matrices_finished;
      for (int n = 0; n < 4; n++) begin
        submit(vectors[n], matrices[n]);
      end
      flag_reader_on = 1'b1;
      for (int n = 0; n < 4; n++) begin
        wait_finished(base + n + 1, 20000, what);
        read_and_clear_flags(base + n + 1, base + n, $sformatf("%s, after matrix %0d", what, n));
      end
      wait_traffic_reading(40000, what);
      if (vectors[1].last_cycle >= matrices[0].last_cycle) begin
        fail($sformatf("%s: vector n+1 was not loaded while matrix n streamed", what));
      end
      for (int n = 0; n < 4; n++) begin
        if (matrices[n].nonfinite_flags() != (n == 1 ? (pass == 0 ? 2'b11 : 2'b10) : 2'b00)) begin
          fail($sformatf("%s: the model gives flags %b to matrix %0d", what, matrices[n].nonfinite_flags(), n));
        end
      end
      agent_idle(what);
    end

    what = "non-finite vector quantized, its matrix held";
    progress($sformatf("%s while the runtime clears after the matrix before", what));
    for (int n = 0; n < 2; n++) begin
      make_pair(vectors[n], matrices[n], 1024, 64, EPSILON_RESET, 8'hB1);
    end
    vectors[1].x[1023] = 16'hFFC0;
    base = matrices_finished;
    submit(vectors[0], matrices[0]);
    submit(vectors[1], matrices[1], 1'b1);
    wait_finished(base + 1, 20000, what);
    read_and_clear_flags(base + 1, base, {what, ", after matrix n"});
    wait_loaded(vectors[1], 2000, what);
    repeat (1500) @(negedge clk);
    agent_check(ADDR_ERROR, 32'd0, {what, ", ERROR before matrix n+1"});
    release_matrix(matrices[1]);
    wait_traffic_reading(20000, what);
    read_and_clear_flags(base + 2, base + 1, {what, ", after matrix n+1"});
    agent_idle(what);
  endtask

  // Clear each flag after the engine has been idle far longer than the gate's close bound.
  task automatic clear_while_idle(logic [5:0] flags, string what);
    repeat (2000) @(negedge clk);
    progress($sformatf("clear %b with the engine idle: %s", flags, what));
    agent_clear(flags, what);
  endtask

  task automatic test_nonfinite_idle_clear();
    vector_job vector;
    matrix_job matrix;
    logic [5:0] clears[3][3] = '{'{6'b01_0000, 6'b10_0000, 6'b00_0010}, '{6'b10_0000, 6'd0, 6'd0},
                                 '{6'b11_0000, 6'd0, 6'd0}};
    string names[3] = '{"NaN in x and a_tlast missing", "NaN weight", "-infinity in x"};

    agent_configure(64, 32, EPSILON_RESET, 8'hC1);
    for (int index = 0; index < 3; index++) begin
      make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'hC1);
      case (index)
        0: begin
          vector.x[10] = 16'h7FC0;
          vector.missing_last = 1;
        end
        1: matrix.weights[20 * 64 + 33] = 8'h7F;
        default: vector.x[63] = 16'hFF80;
      endcase
      run_flagged(names[index], vector, matrix, index == 1 ? 2'b10 : 2'b11);
      foreach (clears[index][k]) begin
        if (clears[index][k] != 6'd0) begin
          clear_while_idle(clears[index][k], names[index]);
        end
      end
    end
    repeat (2000) @(negedge clk);
    agent_check(ADDR_ERROR, 32'd0, "ERROR long after the idle clears");
  endtask

  // A clear and a matrix finish in every cycle around the clear's arrival. Before it the
  // flag is cleared, from its cycle on it stays set, so the outcome must step once from 0
  // to 1 as the finish moves later. pclk is a whole number of clk periods in this run, so
  // each offset meets the clear in the same phase.
  task automatic test_nonfinite_clear_event();
    vector_job vector;
    matrix_job matrix;
    logic [31:0] data;
    logic [1:0] outcome;
    int first_set;
    int clk_per_pclk;
    int first_offset;
    int last_offset;
    string outcomes;

    clk_per_pclk = $rtoi(pclk_ns / period_ns + 0.5);
    first_offset = -8;
    last_offset = 80;
    first_set = last_offset + 1;
    outcomes = "";
    agent_configure(32, 32, EPSILON_RESET, 8'hD1);
    progress($sformatf("finish of a flagged matrix %0d to %0d clk cycles after an ERROR write, pclk %0.3f ns",
                       first_offset, last_offset, pclk_ns));
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      make_pair(vector, matrix, 32, 32, EPSILON_RESET, 8'hD1);
      if (offset % 2 == 0) begin
        vector.x[5] = 16'h7F80;
      end else begin
        matrix.weights[31 * 32 + 7] = 8'h7F;
      end
      r_credit = matrix.result_beats() - 1;
      submit(vector, matrix);
      wait_last_beat_held(matrix, 2000, "clear and event");
      repeat (20) @(negedge clk);
      @(negedge pclk);
      credit_delay = clk_per_pclk + offset;
      @(negedge pclk);
      apb_write(ADDR_ERROR, {26'd0, NONFINITE_FLAGS}, 1'b0, 1'b1);
      wait_traffic(2000, "clear and event");
      r_credit = -1;
      wait_close_bound($realtime);
      agent_read(ADDR_ERROR, data);
      outcome = data[FLAG_R_NONFINITE:FLAG_X_NONFINITE];
      outcomes = {outcomes, $sformatf("%b", outcome[1])};
      if (matrix.x_nonfinite && outcome[0] != outcome[1]) begin
        fail($sformatf("offset %0d: X_NONFINITE %b and R_NONFINITE %b from one finish", offset, outcome[0],
                       outcome[1]));
      end
      if (!matrix.x_nonfinite && outcome[0]) begin
        fail($sformatf("offset %0d: X_NONFINITE set with a finite vector", offset));
      end
      if (outcome[1] && first_set > last_offset) begin
        first_set = offset;
      end
      if (!outcome[1] && first_set <= last_offset) begin
        fail($sformatf("offset %0d: flag cleared although a finish at offset %0d kept it", offset, first_set));
      end
      flag_settle(outcome);
    end
    progress($sformatf("R_NONFINITE after the clear, by offset: %s", outcomes));
    if (first_set == first_offset || first_set > last_offset) begin
      fail($sformatf("the sweep did not cross the clear's arrival: first set at offset %0d", first_set));
    end else begin
      progress($sformatf("a finish at offset %0d or later keeps the flag", first_set));
    end
    agent_clear(NONFINITE_FLAGS, "after the sweep");
    agent_idle("clear and event");
  endtask

  // Each reset alone in mid-traffic with flags set
  task automatic test_nonfinite_resets();
    vector_job vector;
    matrix_job matrix;
    vector_job vectors[3];
    matrix_job matrices[3];
    realtime release_at;
    string what;

    agent_configure(256, 64, EPSILON_RESET, 8'hE1);
    make_pair(vector, matrix, 256, 64, EPSILON_RESET, 8'hE1);
    vector.x[77] = 16'h7FC0;
    run_flagged("flags set before rst_n", vector, matrix, 2'b11);

    // A NaN weight's beats are accepted and the next vector, non-finite, is loaded when
    // rst_n arrives. Neither may raise a flag after the reset.
    what = "rst_n with a NaN result beat accepted and a non-finite vector loaded";
    for (int n = 0; n < 3; n++) begin
      make_pair(vectors[n], matrices[n], 256, 64, EPSILON_RESET, 8'hE1);
    end
    matrices[0].weights[2 * 256 + 5] = 8'h7F;
    vectors[1].x[100] = 16'hFF80;
    for (int n = 0; n < 3; n++) begin
      submit(vectors[n], matrices[n]);
    end
    while (!(vectors[1].loaded && r_watch.size() != 0 && r_watch[0] == matrices[0] && r_watch_beat >= ROWS / 4)) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    progress(what);
    release_at = $realtime + reset_length_ns() + 300.0;
    flush_streams();
    rst_n = 1'b0;
    @(posedge pclk);
    agent_check(ADDR_ERROR, {26'd0, 2'b11, 4'd0}, {what, ", ERROR during rst_n"});
    if ($realtime > release_at - period_ns) begin
      fail({what, ": the read of ERROR ended after rst_n"});
    end
    queue_for_release(prog_length, prog_rows);
    while ($realtime < release_at - period_ns) begin
      @(negedge clk);
    end
    stream_stop = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    agent_expect(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, STATUS_VALID | STATUS_CONFIGURED, 40,
                  {what, ", STATUS CONFIGURED"});
    agent_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'd0, 20, {what, ", ERROR after rst_n"});
    for (int n = 0; n < 2; n++) begin
      make_pair(vector, matrix, 256, 64, EPSILON_RESET, 8'hE1);
      submit(vector, matrix);
    end
    wait_traffic_reading(20000, what);
    agent_idle({what, ", after"});

    // presetn with R_NONFINITE set while matrices stream; the last of them sets X_NONFINITE
    what = "presetn with R_NONFINITE set, during traffic";
    make_pair(vector, matrix, 256, 64, EPSILON_RESET, 8'hE1);
    vector.x[0] = 16'h7F80;
    run_flagged("flags set before presetn", vector, matrix, 2'b11);
    agent_clear(6'b01_0000, "X_NONFINITE cleared before presetn");
    a_gap_percent = 20;
    w_gap_percent = 20;
    for (int n = 0; n < 3; n++) begin
      make_pair(vectors[n], matrices[n], 256, 64, EPSILON_RESET, 8'hE1);
    end
    vectors[2].x[255] = 16'hFFC0;
    for (int n = 0; n < 3; n++) begin
      submit(vectors[n], matrices[n]);
    end
    repeat (200) @(negedge clk);
    #(0.4);
    progress(what);
    release_at = $realtime + reset_length_ns();
    presetn = 1'b0;
    while ($realtime < release_at) begin
      @(negedge pclk);
    end
    presetn = 1'b1;
    reset_shadows();
    agent_check(ADDR_CONTROL, 32'd0, {what, ", CONTROL after presetn"});
    agent_expect(ADDR_STATUS, STATUS_VALID | STATUS_CONFIGURED, STATUS_VALID | STATUS_CONFIGURED, 40,
                 {what, ", STATUS after presetn"});
    agent_expect(ADDR_ERROR, error_mask(), error_word(), 20, {what, ", flags kept by the core"});
    config_guard();
    agent_configure(256, 64, EPSILON_RESET, 8'hE1, 1'b1);
    wait_traffic_reading(30000, what);
    a_gap_percent = 0;
    w_gap_percent = 0;
    if (matrices[2].nonfinite_flags() != 2'b11) begin
      fail({what, ": the last matrix is not flagged in the model"});
    end
    agent_idle({what, ", after"});
  endtask

  // A result beat held back by r_tready for a long time counts once, when it is accepted.
  task automatic test_nonfinite_backpressure();
    vector_job vector;
    matrix_job matrix;
    logic [31:0] counts_before;

    agent_configure(64, 64, EPSILON_RESET, 8'hF1);

    progress("NaN in the last result beat, held with r_tready low for 3000 cycles");
    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'hF1);
    matrix.weights[63 * 64 + 20] = 8'h7F;
    r_credit = matrix.result_beats() - 1;
    submit(vector, matrix);
    wait_last_beat_held(matrix, 4000, "last beat held");
    counts_before = {16'd0, 8'(matrices_finished), 8'(vectors_started)};
    for (int n = 0; n < 10; n++) begin
      repeat (300) @(negedge clk);
      agent_check(ADDR_ERROR, 32'd0, "ERROR with the last beat held");
      agent_check(ADDR_COUNTS, counts_before, "COUNTS with the last beat held");
      if (n == 4) begin
        agent_write(ADDR_ERROR, {26'd0, NONFINITE_FLAGS});
      end
    end
    r_credit = 1;
    wait_traffic(2000, "last beat let go");
    r_credit = -1;
    agent_idle("last beat accepted once");
    agent_clear(NONFINITE_FLAGS, "after the held beat");
    repeat (2000) @(negedge clk);
    agent_check(ADDR_ERROR, 32'd0, "ERROR long after the held beat");
    agent_idle("held beat counted once");

    progress("NaN in the first result beat, held, then the rest of the matrix held");
    make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'hF1);
    matrix.weights[1 * 64 + 40] = 8'hFF;
    r_credit = 0;
    submit(vector, matrix);
    while (!(r_watch.size() != 0 && r_watch[0] == matrix && r_tvalid === 1'b1)) begin
      @(negedge clk);
    end
    repeat (2000) @(negedge clk);
    agent_check(ADDR_ERROR, 32'd0, "ERROR with the NaN beat held");
    r_credit = 1;
    while (r_watch_beat == 0) begin
      @(negedge clk);
    end
    repeat (2000) @(negedge clk);
    agent_check(ADDR_ERROR, 32'd0, "ERROR with the NaN beat accepted and the matrix open");
    r_credit = -1;
    wait_traffic(2000, "rest of the matrix");
    agent_idle("NaN beat accepted first");
    agent_clear(NONFINITE_FLAGS, "after the first beat");

    progress("finite matrices with long result stalls raise no flag");
    r_long_stall_percent = 3;
    r_stall_percent = 50;
    for (int n = 0; n < 3; n++) begin
      make_pair(vector, matrix, 64, 64, EPSILON_RESET, 8'hF1);
      submit(vector, matrix);
    end
    wait_traffic_reading(40000, "finite with stalls");
    r_long_stall_percent = 0;
    r_stall_percent = 0;
    agent_idle("finite with stalls");
  endtask

  // Send a vector and its matrix and check the cycles that the vector takes. A beat at an
  // idle port reaches the gated logic on the second edge, so a vector that meets a closed
  // gate takes one cycle more than its beats.
  task automatic send_probe(string what, bit gate_closed);
    vector_job vector;
    matrix_job matrix;
    longint cycles;
    make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'hA7);
    submit(vector, matrix, 1'b1, 1'b1);
    wait_loaded(vector, 1000, what);
    cycles = vector.last_cycle - vector.first_cycle + 1;
    progress($sformatf("vector %s: %0d cycles for %0d beats", what, cycles, vector.beats()));
    if (cycles != vector.beats() + gate_closed) begin
      fail($sformatf("vector %s took %0d cycles for %0d beats, expected %0d", what, cycles, vector.beats(),
                     vector.beats() + gate_closed));
    end
    release_matrix(matrix);
    wait_traffic(5000, what);
  endtask

  // STATUS, ERROR and COUNTS are final by the gate's close bound after the last beat of a
  // flagged matrix, and after the runtime's clear, and the gate is then closed.
  task automatic test_nonfinite_close_bound();
    vector_job vector;
    matrix_job matrix;
    realtime start;
    logic [31:0] status_idle;

    agent_configure(64, 32, EPSILON_RESET, 8'hA7);
    for (int pass = 0; pass < 2; pass++) begin
      make_pair(vector, matrix, 64, 32, EPSILON_RESET, 8'hA7);
      if (pass == 0) begin
        vector.x[33] = 16'hFF80;
      end else begin
        matrix.weights[30 * 64 + 1] = 8'hFF;
      end
      r_credit = matrix.result_beats() - 1;
      submit(vector, matrix);
      wait_last_beat_held(matrix, 2000, "close bound");
      repeat (400) @(negedge clk);
      r_credit = 1;
      wait_traffic(100, "close bound");
      r_credit = -1;
      start = last_finish_time;
      progress($sformatf("flags %b: last beat at %0d ns, reads from %0d ns", matrix.nonfinite_flags(),
                         longint'(start), longint'(start + close_bound_ns())));
      status_idle = {16'd0, last_started_tag, 8'h03};
      wait_close_bound(start);
      agent_check(ADDR_STATUS, status_idle, "STATUS at the close bound after a flagged matrix");
      agent_check(ADDR_ERROR, error_word(), "ERROR at the close bound after a flagged matrix");
      agent_check(ADDR_COUNTS, {16'd0, 8'(matrices_finished), 8'(vectors_started)},
                  "COUNTS at the close bound after a flagged matrix");
      send_probe("after the close bound of a flagged matrix", 1'b1);

      agent_write(ADDR_ERROR, {26'd0, NONFINITE_FLAGS});
      wait_close_bound($realtime);
      agent_check(ADDR_STATUS, status_idle, "STATUS at the close bound after the clear");
      agent_check(ADDR_ERROR, error_word(), "ERROR at the close bound after the clear");
      send_probe("after the close bound of the clear", 1'b1);

      // The configuration word of a write keeps the gate open for a transfer, which
      // shows what a vector takes with the gate open.
      agent_write(ADDR_ERROR, 32'd0);
      repeat (30) @(negedge clk);
      send_probe("30 cycles after a write, gate open", 1'b0);
      repeat (400) @(negedge clk);
    end
    agent_idle("close bound");
  endtask

  // Each non-finite run is a process of its own, started by its number, so that the
  // compiler gets it as a function of its own and not as part of one large one.
  task automatic run_part(int number);
    part_running = number;
    wait (part_running == -1);
  endtask

  initial begin
    wait (part_running == 0);
    test_nonfinite();
    part_running = -1;
  end

  initial begin
    wait (part_running == 1);
    test_nonfinite_in_flight();
    part_running = -1;
  end

  initial begin
    wait (part_running == 2);
    test_nonfinite_idle_clear();
    part_running = -1;
  end

  initial begin
    wait (part_running == 3);
    test_nonfinite_clear_event();
    part_running = -1;
  end

  initial begin
    wait (part_running == 4);
    test_nonfinite_resets();
    part_running = -1;
  end

  initial begin
    wait (part_running == 5);
    test_nonfinite_backpressure();
    part_running = -1;
  end

  initial begin
    wait (part_running == 6);
    test_nonfinite_close_bound();
    part_running = -1;
  end

  //--------------------------------------------------------------------------
  initial begin
    realtime limit_ns;
    string parts[$];
    #0;
    case (test_name)
      "workload": limit_ns = 200_000.0;
      "random": limit_ns = 400_000.0;
      "reset_sweep": limit_ns = 2_000_000.0;
      "nonfinite_all": limit_ns = 2_000_000.0;
      default: limit_ns = 600_000.0;
    endcase
    fork
      begin
        #(limit_ns);
        fatal($sformatf("watchdog: run still going after %0d ns", longint'(limit_ns)));
      end
      configurator();
    join_none

    progress($sformatf("seed %0d, clk period %0.3f ns, pclk period %0.3f ns, pclk phase %0.3f ns", seed, period_ns,
                       pclk_ns, pclk_phase_ns));
    initial_reset();

    // Run nonfinite_all as its parts in turn.
    if (test_name == "nonfinite_all") begin
      parts = '{"nonfinite", "nonfinite_in_flight", "nonfinite_idle_clear", "nonfinite_clear_event",
                "nonfinite_resets", "nonfinite_backpressure", "nonfinite_close_bound"};
    end else begin
      parts = '{test_name};
    end
    foreach (parts[part]) begin
      if (parts.size() > 1) begin
        progress($sformatf("part %0d of %0d: %s", part + 1, parts.size(), parts[part]));
      end
      case (parts[part])
        "workload": test_workload();
        "random": test_random();
        "strips": test_strips();
        "specials": test_specials();
        "framing": test_framing();
        "registers": test_registers();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "reset_sweep": test_reset_sweep();
        "nonfinite": run_part(0);
        "nonfinite_in_flight": run_part(1);
        "nonfinite_idle_clear": run_part(2);
        "nonfinite_clear_event": run_part(3);
        "nonfinite_resets": run_part(4);
        "nonfinite_backpressure": run_part(5);
        "nonfinite_close_bound": run_part(6);
        default: fail($sformatf("unknown test %s", parts[part]));
      endcase
      if (parts.size() > 1 && expected_errors != 6'd0) begin
        agent_clear(6'b11_1111, {parts[part], ", flags cleared for the next part"});
      end
    end
    if (error_count == 0 && traffic_pending()) begin
      fail("traffic still pending at the end");
    end
    progress($sformatf("%0d result beats checked; %0d strips checked for latency, longest %0d cycles; %0d APB wait states",
                       results_checked, latency_checked, latency_max, apb_wait_total));
    progress($sformatf("%0d ERROR reads checked against the model's non-finite flags", flag_reads));
    if (results_checked == 0) begin
      fail("no result beat was checked");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
