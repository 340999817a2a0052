// nqg directed tests

`timescale 1ns / 1ps

module nqg_directed_tb;
  import nqg_pkg::*;
  import nqg_model_pkg::*;
  import nqg_job_pkg::*;
  import nqg_pkg::BLOCK;

  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CONFIG_GUARD_PCLK = 20;
  localparam int BEATS_PER_X_BLOCK = BLOCK / 4;
  localparam int STALL_CYCLES = 1000;
  localparam int QUIET_CYCLES = 300;
  localparam int SETTLE_EDGES = 8;
  localparam int OPEN_MATRICES_MOST = 4;
  localparam logic [31:0] STATUS_READ_VALID = 32'h1;
  localparam logic [31:0] STATUS_READ_CONFIGURED = 32'h2;
  localparam logic [31:0] STATUS_READ_BUSY = 32'h4;

  // A status word trails an event or a clear by a few transfers of 6 pclk periods and
  // 6 clk cycles, and a clear reaches the core within two. The windows are wider than both.
  localparam int STATUS_LAG_PCLK = 30;
  localparam int STATUS_LAG_CLK = 30;
  localparam int CLEAR_WINDOW_PCLK = 20;
  localparam int CLEAR_WINDOW_CLK = 20;
  localparam int CLOSE_BOUND_PCLK = 18;
  localparam int CLOSE_BOUND_CLK = 22;

  // clocks and resets
  real period_ns = 0.909;
  real pclk_ns = 10.0;
  real pclk_phase_ns = 3.3;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // streams
  wire [255:0] w_tdata;
  wire w_tvalid;
  wire w_tlast;
  logic w_tready;
  wire [63:0] a_tdata;
  wire a_tvalid;
  wire a_tlast;
  logic a_tready;
  logic [63:0] r_tdata;
  logic r_tvalid;
  logic r_tlast;
  wire r_tready;

  // stream sources, ahead of the port delay
  logic [255:0] w_data_source = '0;
  logic w_valid_source = 1'b0;
  logic w_last_source = 1'b0;
  logic [63:0] a_data_source = '0;
  logic a_valid_source = 1'b0;
  logic a_last_source = 1'b0;
  logic r_ready_source = 1'b0;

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

  // The root gate's enable and the control's count of open matrices are read inside the
  // engine, as neither is seen at the ports.
  wire root_enable = dut.u_root_gate.enable;
  wire [31:0] engine_open = 32'(dut.u_engine_control.matrices_open);

  // run state
  string test_name = "";
  int error_count = 0;
  longint cycle = 0;
  bit streams_on = 1'b0;
  bit checks_on = 1'b0;
  bit r_hold = 1'b0;
  int r_credit = 0;
  int job_count = 0;
  realtime last_activity = 0.0;

  // counts as seen at the ports
  int vectors_started = 0;
  int matrices_finished = 0;
  int open_matrices = 0;
  int open_most = 0;
  int open_last_edge = 0;
  int open_stable = 0;
  int results_checked = 0;
  int gate_checks = 0;
  int count_checks = 0;
  bit gate_wrong = 1'b0;
  bit open_count_checks = 1'b1;
  bit count_wrong = 1'b0;
  int rst_low_edges = 0;

  // weight stream measurement
  bit w_measuring = 1'b0;
  int w_measured_beats = 0;
  int w_stalls = 0;
  string w_first_stall = "";

  // queues
  vector_job a_queue[$];
  vector_job a_watch[$];
  matrix_job w_queue[$];
  matrix_job w_watch[$];
  matrix_job r_watch[$];
  int block_pause[int];
  int a_watch_beat = 0;
  int w_watch_beat = 0;
  int r_watch_beat = 0;

  // result stream rules
  bit previous_r_valid = 1'b0;
  bit previous_r_ready = 1'b0;
  logic [63:0] previous_r_data = '0;
  bit previous_r_last = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("%0d ns ERROR [%s] %s", longint'($realtime), test_name, message);
    end
  endfunction

  function automatic void progress(string message);
    $display("%0d ns [%s] %s", longint'($realtime), test_name, message);
  endfunction

  function automatic realtime status_lag_ns();
    return STATUS_LAG_PCLK * pclk_ns + STATUS_LAG_CLK * period_ns;
  endfunction

  function automatic realtime clear_window_ns();
    return CLEAR_WINDOW_PCLK * pclk_ns + CLEAR_WINDOW_CLK * period_ns;
  endfunction

  function automatic realtime close_bound_ns();
    return CLOSE_BOUND_PCLK * pclk_ns + CLOSE_BOUND_CLK * period_ns;
  endfunction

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
    #(pclk_phase_ns);
    forever begin
      #(pclk_ns / 2.0) pclk = 1'b1;
      #(pclk_ns / 2.0) pclk = 1'b0;
    end
  end

  // idle cycles ahead of an activation beat
  function automatic int vector_pause(vector_job vector, int beat);
    int cycles;
    cycles = 0;
    if (beat == vector.pause_beat) begin
      cycles += vector.pause_cycles;
    end
    if (block_pause.exists(vector.id) && beat != 0 && beat % BEATS_PER_X_BLOCK == 0) begin
      cycles += block_pause[vector.id];
    end
    return cycles;
  endfunction

  // activation driver
  vector_job a_current;
  int a_beat = 0;
  int a_waited = 0;

  always @(posedge clk) begin
    if (!streams_on) begin
      a_valid_source <= 1'b0;
      a_last_source <= 1'b0;
      a_current = null;
    end else begin
      if (a_tvalid && a_tready && a_current != null) begin
        a_beat++;
        a_waited = 0;
        if (a_beat == a_current.beats()) begin
          a_current = null;
        end
      end
      if (!(a_tvalid && !a_tready)) begin
        if (a_current == null && a_queue.size() != 0) begin
          a_current = a_queue.pop_front();
          a_beat = 0;
          a_waited = 0;
        end
        if (a_current != null && a_waited >= vector_pause(a_current, a_beat)) begin
          a_valid_source <= 1'b1;
          a_data_source <= a_current.beat_data(a_beat);
          a_last_source <= a_current.beat_last(a_beat);
        end else begin
          if (a_current != null) begin
            a_waited++;
          end
          a_valid_source <= 1'b0;
          a_data_source <= {random_word(), random_word()};
          a_last_source <= random_word() % 2 == 0;
        end
      end
    end
  end

  // weight driver, with idle cycles between beats while a test paces the stream
  matrix_job w_current;
  int w_beat = 0;
  int w_pace = 0;
  int w_waited = 0;

  always @(posedge clk) begin
    if (!streams_on) begin
      w_valid_source <= 1'b0;
      w_last_source <= 1'b0;
      w_current = null;
    end else begin
      if (w_tvalid && w_tready && w_current != null) begin
        w_beat++;
        w_waited = 0;
        if (w_beat == w_current.beats()) begin
          w_current = null;
        end
      end
      if (!(w_tvalid && !w_tready)) begin
        if (w_current == null && w_queue.size() != 0) begin
          w_current = w_queue.pop_front();
          w_beat = 0;
        end
        if (w_current != null && w_waited >= w_pace) begin
          w_valid_source <= 1'b1;
          w_data_source <= w_current.beat_data(w_beat);
          w_last_source <= w_current.beat_last(w_beat);
        end else begin
          if (w_current != null) begin
            w_waited++;
          end
          w_valid_source <= 1'b0;
          w_data_source[31:0] <= random_word();
          w_last_source <= random_word() % 2 == 0;
        end
      end
    end
  end

  // result ready, with a number of beats let through while held, and random low cycles
  // where a test asks for them
  int r_low_percent = 0;

  always @(posedge clk) begin
    if (r_tvalid === 1'b1 && r_tready && r_credit > 0) begin
      r_credit--;
    end
    r_ready_source <= streams_on && (!r_hold || r_credit > 0)
                      && !(r_low_percent != 0 && random_percent(r_low_percent));
  end

  // Where a test asks for it, the inputs change a set time after each rising edge of clk
  // instead of at the edge. A source whose valid is cut drops it at once, as an AXI4-Stream
  // master does when its own reset falls.
  bit inputs_late = 1'b0;
  real a_delay_ns = 0.0;
  real w_delay_ns = 0.0;
  real r_delay_ns = 0.0;
  bit valid_cut = 1'b0;
  logic [255:0] w_data_late = '0;
  logic w_valid_late = 1'b0;
  logic w_last_late = 1'b0;
  logic [63:0] a_data_late = '0;
  logic a_valid_late = 1'b0;
  logic a_last_late = 1'b0;
  logic r_ready_late = 1'b0;

  // Choose between the copies at the ports and not inside the processes, because Verilator
  // 5.046 dropped the delay where one process held both the delayed and the plain assignment.
  always @(a_data_source, a_valid_source, a_last_source) begin
    a_data_late <= #(a_delay_ns) a_data_source;
    a_valid_late <= #(a_delay_ns) a_valid_source;
    a_last_late <= #(a_delay_ns) a_last_source;
  end

  always @(w_data_source, w_valid_source, w_last_source) begin
    w_data_late <= #(w_delay_ns) w_data_source;
    w_valid_late <= #(w_delay_ns) w_valid_source;
    w_last_late <= #(w_delay_ns) w_last_source;
  end

  always @(r_ready_source) begin
    r_ready_late <= #(r_delay_ns) r_ready_source;
  end

  assign a_tdata = inputs_late ? a_data_late : a_data_source;
  assign a_tvalid = (inputs_late ? a_valid_late : a_valid_source) && !valid_cut;
  assign a_tlast = inputs_late ? a_last_late : a_last_source;
  assign w_tdata = inputs_late ? w_data_late : w_data_source;
  assign w_tvalid = (inputs_late ? w_valid_late : w_valid_source) && !valid_cut;
  assign w_tlast = inputs_late ? w_last_late : w_last_source;
  assign r_tready = inputs_late ? r_ready_late : r_ready_source;

  // stream monitor
  always @(posedge clk) begin
    vector_job vector;
    matrix_job matrix;
    logic [63:0] expected_data;
    bit expected_last;
    int open_now;

    cycle++;
    open_now = open_matrices;

    // Check that the ports are shut in reset, from the edge after the synchronizer and the
    // port register have taken it.
    if (!rst_n) begin
      rst_low_edges++;
      if (checks_on && rst_low_edges >= 5) begin
        if (a_tready !== 1'b0 || w_tready !== 1'b0 || r_tvalid !== 1'b0) begin
          fail($sformatf("a_tready %b, w_tready %b, r_tvalid %b at edge %0d of the core reset", a_tready, w_tready,
                         r_tvalid, rst_low_edges));
        end
      end
    end else begin
      rst_low_edges = 0;
    end

    if (checks_on && rst_n && streams_on) begin
      // The gate opens on the edge after a beat waits, so a matrix counts from its second edge.
      // Report each wrong stretch once, at its start.
      if (open_now >= 1 && open_last_edge >= 1) begin
        gate_checks++;
        if (root_enable !== 1'b1 && !gate_wrong) begin
          fail($sformatf("root gate enable is %b while %0d matrices are open", root_enable, open_now));
        end
        gate_wrong = root_enable !== 1'b1;
      end
      open_stable = open_now == open_last_edge ? open_stable + 1 : 0;
      if (open_count_checks && open_now >= 1 && open_stable >= SETTLE_EDGES) begin
        count_checks++;
        if ((engine_open == 0 || engine_open > open_now) && !count_wrong) begin
          fail($sformatf("the engine counts %0d open matrices while %0d are open at the ports", engine_open,
                         open_now));
        end
        count_wrong = engine_open == 0 || engine_open > open_now;
      end

      // results
      if (r_tvalid === 1'b1 && r_tready) begin
        last_activity = $realtime;
        if (r_watch.size() == 0) begin
          fail($sformatf("result beat %h with no result expected", r_tdata));
        end else begin
          matrix = r_watch[0];
          expected_data = matrix.result_data(r_watch_beat);
          expected_last = r_watch_beat == matrix.result_beats() - 1;
          if (r_tdata !== expected_data || r_tlast !== expected_last) begin
            fail($sformatf("matrix %0d (d %0d, M %0d) result beat %0d: expected %h last %b, got %h last %b",
                           matrix.id, matrix.length, matrix.rows_total, r_watch_beat, expected_data,
                           expected_last, r_tdata, r_tlast));
          end
          r_watch_beat++;
          results_checked++;
          if (r_watch_beat == matrix.result_beats()) begin
            r_watch_beat = 0;
            void'(r_watch.pop_front());
            matrices_finished++;
            open_matrices--;
          end
        end
      end

      // activations
      if (a_tvalid && a_tready) begin
        last_activity = $realtime;
        if (a_watch.size() == 0) begin
          fail("activation beat accepted with no vector pending");
        end else begin
          vector = a_watch[0];
          if (a_watch_beat == 0) begin
            vector.started = 1;
            vector.first_cycle = cycle;
            vectors_started++;
          end
          a_watch_beat++;
          if (a_watch_beat == vector.beats()) begin
            vector.loaded = 1;
            vector.last_cycle = cycle;
            a_watch_beat = 0;
            void'(a_watch.pop_front());
          end
        end
      end

      // weight stalls from the first beat that a test measures
      if (w_measuring && w_measured_beats != 0 && w_tvalid && !w_tready && w_watch.size() != 0) begin
        if (w_stalls == 0) begin
          w_first_stall = $sformatf("matrix %0d beat %0d", w_watch[0].id, w_watch_beat);
        end
        w_stalls++;
      end

      // weights
      if (w_tvalid && w_tready) begin
        last_activity = $realtime;
        if (w_measuring) begin
          w_measured_beats++;
        end
        if (w_watch.size() == 0) begin
          fail("weight beat accepted with no matrix pending");
        end else begin
          matrix = w_watch[0];
          if (w_watch_beat == 0) begin
            matrix.started = 1;
            matrix.first_cycle = cycle;
            open_matrices++;
            if (open_matrices > open_most) begin
              open_most = open_matrices;
            end
          end
          w_watch_beat++;
          if (w_watch_beat == matrix.beats()) begin
            matrix.weights_last_cycle = cycle;
            w_watch_beat = 0;
            void'(w_watch.pop_front());
          end
        end
      end

      // held beats stay put
      if (previous_r_valid && !previous_r_ready) begin
        if (r_tvalid !== 1'b1) begin
          fail("r_tvalid fell without a transfer");
        end else if (r_tdata !== previous_r_data || r_tlast !== previous_r_last) begin
          fail("r_tdata or r_tlast changed while the beat was held");
        end
      end
    end
    open_last_edge = open_now;
    previous_r_valid = r_tvalid === 1'b1 && rst_n;
    previous_r_ready = r_tready;
    previous_r_data = r_tdata;
    previous_r_last = r_tlast;
  end

  // rst_n reaches the logic by the third rising edge of clk after the pin falls, so from the
  // fourth edge on no beat may transfer at any stream port. Each port is reported once a reset.
  bit reset_port_checks = 1'b0;
  int reset_edge = 0;
  int reset_edges_checked = 0;
  bit [2:0] reset_port_wrong = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edge = 0;
      reset_port_wrong = '0;
    end else begin
      reset_edge++;
      if (reset_port_checks && reset_edge >= 4) begin
        reset_edges_checked++;
        if (a_tready !== 1'b0 && !reset_port_wrong[0]) begin
          reset_port_wrong[0] = 1'b1;
          fail($sformatf("a_tready is %b at edge %0d after rst_n fell%s", a_tready, reset_edge,
                         a_tvalid ? ", and the beat offered transfers" : ""));
        end
        if (w_tready !== 1'b0 && !reset_port_wrong[1]) begin
          reset_port_wrong[1] = 1'b1;
          fail($sformatf("w_tready is %b at edge %0d after rst_n fell%s", w_tready, reset_edge,
                         w_tvalid ? ", and the beat offered transfers" : ""));
        end
        if (r_tvalid !== 1'b0 && !reset_port_wrong[2]) begin
          reset_port_wrong[2] = 1'b1;
          fail($sformatf("r_tvalid is %b at edge %0d after rst_n fell%s", r_tvalid, reset_edge,
                         r_tready ? ", and the beat transfers" : ""));
        end
      end
    end
  end

  // A staging row changes only at a beat of its own slot and place, so that a block stays
  // whole until the quantizer releases its slot. The rows are read inside the front end, as
  // the quantizer has read the first group by the time a wrong load can land, and no port
  // shows it.
  bit staging_checks_on = 1'b0;
  int staging_row_loads = 0;
  logic [63:0] row_seen [2][8];
  bit row_beat [2][8];

  always @(negedge clk) begin
    logic [63:0] row_now;
    bit beat_here;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 8; p++) begin
        row_now = dut.u_front_end.u_ingress.staging[s][p];
        beat_here = dut.u_front_end.u_ingress.beat_valid === 1'b1 && dut.u_front_end.u_ingress.beat_slot == 1'(s)
                    && dut.u_front_end.u_ingress.beat_position == 3'(p);
        if (staging_checks_on && rst_n && row_now !== row_seen[s][p]) begin
          if (row_beat[s][p]) begin
            staging_row_loads++;
          end else begin
            fail($sformatf("staging row %0d of slot %0d changed from %h to %h with no beat of its own", p, s,
                           row_seen[s][p], row_now));
          end
        end
        row_seen[s][p] = row_now;
        row_beat[s][p] = beat_here;
      end
    end
  end

  //--------------------------------------------------------------------------
  // APB master, driven on the falling edge and sampled on the rising edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (write) begin
      last_activity = $realtime;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %h ended with pslverr", address));
    end
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // Read until the masked value matches or the window has passed.
  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, realtime window_ns,
                               string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(address, data);
      if ((data & mask) === (expected & mask)) begin
        return;
      end
      if ($realtime - start > window_ns) begin
        fail($sformatf("%s: register %h reads %h after %0d ns, expected %h under mask %h", what, address, data,
                       longint'(window_ns), expected, mask));
        return;
      end
    end
  endtask

  function automatic logic [31:0] counts_word();
    return {16'd0, 8'(matrices_finished), 8'(vectors_started)};
  endfunction

  // Write every setting, CONTROL last, and let the word reach the core.
  task automatic configure(int length, int rows, logic [31:0] epsilon, logic [7:0] tag);
    apb_write(ADDR_LENGTH, 32'(length));
    apb_write(ADDR_ROWS_TOTAL, 32'(rows));
    apb_write(ADDR_EPSILON, epsilon);
    apb_write(ADDR_TAG, {24'd0, tag});
    apb_write(ADDR_CONTROL, 32'd1);
    repeat (CONFIG_GUARD_PCLK) @(posedge pclk);
  endtask

  //--------------------------------------------------------------------------
  // jobs
  function automatic void make_pair(output vector_job vector, output matrix_job matrix, input int length,
                                    input int rows, input logic [7:0] tag, input int centre = 127,
                                    input int spread = 6);
    vector = new(job_count, length, rows, EPSILON_RESET, tag);
    vector.fill(centre, spread, 3);
    matrix = new(job_count, length, rows);
    matrix.fill(127, 3);
    job_count++;
  endfunction

  // Queue a pair: the vector, its expected results, and its weights unless held back.
  task automatic submit(vector_job vector, matrix_job matrix, bit hold_matrix = 1'b0);
    vector.quantize();
    matrix.predict(vector);
    @(negedge clk);
    a_queue.push_back(vector);
    a_watch.push_back(vector);
    r_watch.push_back(matrix);
    if (!hold_matrix) begin
      w_queue.push_back(matrix);
      w_watch.push_back(matrix);
    end
  endtask

  // Queue a vector with no matrix behind it.
  task automatic submit_vector(vector_job vector);
    vector.quantize();
    @(negedge clk);
    a_queue.push_back(vector);
    a_watch.push_back(vector);
  endtask

  function automatic bit traffic_pending();
    return a_queue.size() != 0 || a_watch.size() != 0 || w_queue.size() != 0 || w_watch.size() != 0 ||
           r_watch.size() != 0;
  endfunction

  task automatic wait_traffic(int limit, string what);
    int count;
    count = 0;
    while (traffic_pending()) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: traffic not finished after %0d cycles (a %0d, w %0d, r %0d pending)", what, limit,
                       a_watch.size(), w_watch.size(), r_watch.size()));
        return;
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
        fail($sformatf("%s: vector %0d not loaded after %0d cycles", what, vector.id, limit));
        return;
      end
    end
  endtask

  // Wait until the vector's first beats are accepted.
  task automatic wait_beats(vector_job vector, int beats, int limit, string what);
    int count;
    count = 0;
    while (!vector.loaded && !(a_watch.size() != 0 && a_watch[0] == vector && a_watch_beat >= beats)) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d beats of vector %0d not accepted after %0d cycles", what, beats, vector.id, limit));
        return;
      end
    end
  endtask

  task automatic wait_finished(int count_wanted, int limit, string what);
    int count;
    count = 0;
    while (matrices_finished < count_wanted) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d matrices finished after %0d cycles, expected %0d", what, matrices_finished, limit,
                       count_wanted));
        return;
      end
    end
  endtask

  // The matrix still has weight beats to come.
  function automatic bit weights_pending(matrix_job matrix);
    foreach (w_watch[i]) begin
      if (w_watch[i] == matrix) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Check that the root gate closes within its bound after the last beat or write and stays
  // closed while nothing happens.
  task automatic check_gate_closes(string what);
    realtime deadline;
    longint closed_cycles;
    deadline = last_activity + close_bound_ns() + period_ns;
    while (root_enable !== 1'b0) begin
      @(posedge clk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: root gate still open %0d ns after the last beat or write, bound %0d ns", what,
                       longint'($realtime - last_activity), longint'(close_bound_ns())));
        return;
      end
    end
    closed_cycles = longint'(($realtime - last_activity) / period_ns);
    progress($sformatf("%s: root gate closed about %0d cycles after the last beat or write", what, closed_cycles));
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      if (root_enable !== 1'b0) begin
        fail($sformatf("%s: root gate opened with no traffic", what));
        return;
      end
    end
  endtask

  // Forget every transfer in flight, as a core reset does.
  function automatic void flush_streams();
    streams_on = 1'b0;
    a_queue.delete();
    a_watch.delete();
    w_queue.delete();
    w_watch.delete();
    r_watch.delete();
    a_watch_beat = 0;
    w_watch_beat = 0;
    r_watch_beat = 0;
    vectors_started = 0;
    matrices_finished = 0;
    open_matrices = 0;
  endfunction

  // Hold rst_n alone low for its minimum length, then let the streams go.
  task automatic core_reset(string what);
    progress($sformatf("rst_n alone for %0d clk and %0d pclk cycles: %s", RESET_CLK_CYCLES, RESET_PCLK_CYCLES,
                       what));
    flush_streams();
    rst_n = 1'b0;
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    streams_on = 1'b1;
    last_activity = $realtime;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (RESET_CLK_CYCLES + 4) @(posedge clk);
      repeat (RESET_PCLK_CYCLES + 2) @(posedge pclk);
    join
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        streams_on = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    checks_on = 1'b1;
    poll_register(ADDR_STATUS, 32'h0000_0007, STATUS_READ_VALID | STATUS_READ_CONFIGURED, 2000.0,
                  "STATUS after reset");
  endtask

  // Check STATUS, COUNTS and ERROR once the traffic is done.
  task automatic check_idle(logic [7:0] tag, logic [5:0] flags, string what);
    poll_register(ADDR_STATUS, 32'h0000_FF07, {16'd0, tag, 8'd0} | STATUS_READ_VALID | STATUS_READ_CONFIGURED,
                  4 * status_lag_ns(), {what, ", STATUS"});
    check_register(ADDR_COUNTS, 32'h0000_FFFF, counts_word(), {what, ", COUNTS"});
    check_register(ADDR_ERROR, 32'h0000_003F, {26'd0, flags}, {what, ", ERROR"});
  endtask

  // Check the registers a status lag after the traffic, so that a word sent before the last
  // beats cannot pass for the idle one.
  task automatic check_idle_later(logic [7:0] tag, logic [5:0] flags, string what);
    #(status_lag_ns());
    check_idle(tag, flags, what);
  endtask

  // Clear flags and see them read 0, then read again after a status lag so that a flag set
  // again by a held event is seen.
  task automatic clear_and_check(logic [5:0] flags, logic [5:0] remaining, string what);
    apb_write(ADDR_ERROR, {26'd0, flags});
    poll_register(ADDR_ERROR, 32'h0000_003F, {26'd0, remaining}, clear_window_ns() + status_lag_ns(),
                  {what, ", ERROR after the clear"});
    repeat (2) begin
      #(status_lag_ns());
      check_register(ADDR_ERROR, 32'h0000_003F, {26'd0, remaining}, {what, ", ERROR well after the clear"});
    end
  endtask

  // Hold presetn alone low for its minimum length.
  task automatic apb_reset(string what, bit report = 1'b1);
    if (report) begin
      progress($sformatf("presetn alone for %0d pclk and %0d clk cycles: %s", RESET_PCLK_CYCLES, RESET_CLK_CYCLES,
                         what));
    end
    presetn = 1'b0;
    fork
      repeat (RESET_PCLK_CYCLES) @(posedge pclk);
      repeat (RESET_CLK_CYCLES) @(posedge clk);
    join
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Offer a matrix that was held back at its submission.
  task automatic release_matrix(matrix_job matrix);
    w_queue.push_back(matrix);
    w_watch.push_back(matrix);
  endtask

  // pair whose elements are all 0.125, so that epsilon shows in every result
  function automatic void make_flat_pair(output vector_job vector, output matrix_job matrix, input int length,
                                         input int rows, input logic [31:0] epsilon, input logic [7:0] tag);
    make_pair(vector, matrix, length, rows, tag);
    vector.epsilon = epsilon;
    foreach (vector.x[k]) begin
      vector.x[k] = 16'h3E00;
    end
  endfunction

  task automatic wait_started(vector_job vector, int limit, string what);
    int count;
    count = 0;
    while (!vector.started) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: no beat of vector %0d accepted after %0d cycles", what, vector.id, limit));
        return;
      end
    end
  endtask

  task automatic wait_matrix_started(matrix_job matrix, int limit, string what);
    int count;
    count = 0;
    while (!matrix.started) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: no beat of matrix %0d accepted after %0d cycles", what, matrix.id, limit));
        return;
      end
    end
  endtask

  // Watch that no beat of the vector is accepted for a number of cycles.
  task automatic check_not_started(vector_job vector, int cycles, string what);
    repeat (cycles) begin
      @(negedge clk);
      if (vector.started) begin
        fail($sformatf("%s: a beat of vector %0d was accepted", what, vector.id));
        return;
      end
    end
  endtask

  // Start counting weight stalls from the next accepted beat.
  function automatic void measure_weights();
    w_measuring = 1'b1;
    w_measured_beats = 0;
    w_stalls = 0;
    w_first_stall = "";
  endfunction

  // Check that every matrix took one cycle a beat from its first to its last weight beat, and
  // where asked the whole run from the first matrix's first beat to the last one's last.
  function automatic void check_weight_rate(matrix_job matrices[$], bit whole, string what);
    longint cycles;
    int beats;
    int slow;
    slow = 0;
    beats = 0;
    foreach (matrices[n]) begin
      cycles = matrices[n].weights_last_cycle - matrices[n].first_cycle + 1;
      beats += matrices[n].beats();
      if (cycles != matrices[n].beats()) begin
        if (slow < 4) begin
          fail($sformatf("%s: matrix %0d of %0d took %0d cycles for its %0d weight beats", what, n + 1,
                         matrices.size(), cycles, matrices[n].beats()));
        end
        slow++;
      end
    end
    cycles = matrices[matrices.size() - 1].weights_last_cycle - matrices[0].first_cycle + 1;
    progress($sformatf("%s: %0d weight beats in %0d cycles, %0d stall cycles%s", what, beats, cycles, w_stalls,
                       w_stalls != 0 ? {", the first at ", w_first_stall} : ""));
    progress($sformatf("%s: %0d of %0d matrices took more cycles than beats", what, slow, matrices.size()));
    if (whole && cycles != beats) begin
      fail($sformatf("%s: %0d weight beats took %0d cycles with w_tvalid high throughout", what, beats, cycles));
    end
    w_measuring = 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // Wait until the weight stream has made no progress for long, or has nothing left.
  task automatic wait_weight_stall(string what);
    int stalled;
    int count;
    stalled = 0;
    count = 0;
    while (stalled < STALL_CYCLES && count < 20 * STALL_CYCLES) begin
      @(posedge clk);
      stalled = (w_tvalid && !w_tready) || w_watch.size() == 0 ? stalled + 1 : 0;
      count++;
    end
    if (stalled < STALL_CYCLES) begin
      fail($sformatf("%s: the weight stream never stalled", what));
    end
  endtask

  // Let beats through while results are held, and wait until they have gone.
  task automatic let_results_through(int beats, string what);
    int count;
    r_credit = beats;
    count = 0;
    while (r_credit != 0) begin
      @(negedge clk);
      count++;
      if (count > 5000) begin
        fail($sformatf("%s: %0d of %0d result beats never came", what, r_credit, beats));
        r_credit = 0;
      end
    end
  endtask

  // Queue more short matrices than can be open behind held results. Results leave in
  // order, so the most are open when the oldest matrix holds only its last beat.
  task automatic test_open_matrices();
    localparam int PAIRS = 8;
    vector_job vectors[PAIRS];
    matrix_job matrices[PAIRS];
    int left;
    int beats;
    int started_before;
    logic [31:0] data;

    configure(32, 32, EPSILON_RESET, 8'h41);

    progress($sformatf("%0d pairs of d = 32, M = 32 queued with r_tready held low", PAIRS));
    r_hold = 1'b1;
    for (int n = 0; n < PAIRS; n++) begin
      make_pair(vectors[n], matrices[n], 32, 32, 8'h41, 100 + 5 * n, 4);
      submit(vectors[n], matrices[n]);
    end
    wait_weight_stall("results held");
    progress($sformatf("weights stalled: %0d matrices open, %0d vectors started at the port", open_matrices,
                       vectors_started));

    for (int round = 0; round < 3; round++) begin
      left = r_watch[0].result_beats() - r_watch_beat;
      beats = left > 1 ? left - 1 : left + r_watch[1].result_beats() - 1;
      let_results_through(beats, "oldest matrix down to its last beat");
      wait_weight_stall("oldest matrix down to its last beat");
      progress($sformatf("round %0d: %0d beats let through, %0d matrices open, engine counts %0d", round, beats,
                         open_matrices, engine_open));
      if (root_enable !== 1'b1) begin
        fail("root gate closed while results are held");
      end

      // A vector's first beat can wait in the skid buffer for its buffer, so the engine
      // may count one vector fewer than the port.
      #(status_lag_ns());
      check_register(ADDR_COUNTS, 32'h0000_FF00, counts_word(), "finished count with results held");
      check_register(ADDR_STATUS, 32'h0000_FF07,
                     {16'd0, 8'h41, 8'd0} | STATUS_READ_VALID | STATUS_READ_CONFIGURED | STATUS_READ_BUSY,
                     "STATUS with results held");
      apb_read(ADDR_COUNTS, data);
      started_before = int'(data[7:0]);
      if (started_before > vectors_started || started_before < vectors_started - 1) begin
        fail($sformatf("COUNTS shows %0d vectors started, %0d started at the port", started_before,
                       vectors_started));
      end
    end
    progress($sformatf("at most %0d matrices open", open_most));
    if (open_most != OPEN_MATRICES_MOST) begin
      fail($sformatf("at most %0d matrices were open, expected %0d at d = 32, M = 32", open_most,
                     OPEN_MATRICES_MOST));
    end

    progress("r_tready released");
    r_hold = 1'b0;
    wait_traffic(20000, "matrices after the results were released");
    if (matrices_finished != PAIRS) begin
      fail($sformatf("%0d matrices finished, expected %0d", matrices_finished, PAIRS));
    end
    progress($sformatf("%0d result beats checked", results_checked));

    check_gate_closes("after the released results");
    check_idle(8'h41, 6'd0, "after the released results");
  endtask

  //--------------------------------------------------------------------------
  // A framing error of a vector that loads while another matrix streams, cleared while
  // that matrix keeps the root gate open, and then a vector whose blocks arrive apart.
  task automatic test_error_under_gate();
    vector_job streaming_vector;
    matrix_job streaming_matrix;
    vector_job vector;
    matrix_job matrix;
    string names[2] = '{"early a_tlast", "missing a_tlast"};
    logic [5:0] flag;
    logic [7:0] tag;

    for (int round = 0; round < 2; round++) begin
      flag = 6'(1 << round);
      tag = 8'(8'h20 + 2 * round);

      configure(1024, 256, EPSILON_RESET, tag);
      make_pair(streaming_vector, streaming_matrix, 1024, 256, tag);
      submit(streaming_vector, streaming_matrix);
      wait_loaded(streaming_vector, 5000, "streaming vector");

      // The next vector takes new settings, so they are written while the matrix streams.
      // An early a_tlast ends the first block and the vector then pauses for long, so the
      // flag is cleared while the front end idles in mid-vector.
      configure(256, 32, EPSILON_RESET, tag + 8'd1);
      make_pair(vector, matrix, 256, 32, tag + 8'd1, 120, 8);
      block_pause[vector.id] = 40;
      if (round == 0) begin
        vector.early_beats.push_back(BEATS_PER_X_BLOCK - 1);
        vector.pause_beat = BEATS_PER_X_BLOCK;
        vector.pause_cycles = 3000;
      end else begin
        vector.missing_last = 1;
      end
      progress($sformatf("vector with %s while a 1024 x 256 matrix streams", names[round]));
      submit(vector, matrix);
      if (round == 0) begin
        wait_beats(vector, BEATS_PER_X_BLOCK, 5000, names[round]);
      end else begin
        wait_loaded(vector, 5000, names[round]);
      end

      #(status_lag_ns());
      check_register(ADDR_ERROR, 32'h0000_003F, {26'd0, flag}, {names[round], ", ERROR before the clear"});
      progress($sformatf("%s flagged, cleared while weights stream", names[round]));
      clear_and_check(flag, 6'd0, names[round]);
      check_register(ADDR_COUNTS, 32'h0000_FFFF, counts_word(), {names[round], ", COUNTS after the clear"});
      if (round == 0 && vector.loaded) begin
        fail("the paused vector went on before the clear was checked");
      end
      if (!weights_pending(streaming_matrix)) begin
        fail($sformatf("%s: the streaming matrix ended before the clear was checked", names[round]));
      end
      if (root_enable !== 1'b1) begin
        fail($sformatf("%s: root gate closed while the matrix streams", names[round]));
      end
      wait_traffic(20000, names[round]);
      check_idle(tag + 8'd1, 6'd0, names[round]);
    end

    // blocks arrive apart while their matrix waits for each of them
    progress("vector of 8 blocks, 60 idle cycles after each, its matrix waiting on every block");
    configure(256, 64, EPSILON_RESET, 8'h2A);
    make_pair(vector, matrix, 256, 64, 8'h2A, 135, 10);
    block_pause[vector.id] = 60;
    submit(vector, matrix);
    wait_traffic(20000, "paced blocks");
    progress("paced blocks: results checked");
    check_idle(8'h2A, 6'd0, "paced blocks");
    progress($sformatf("%0d result beats checked", results_checked));
  endtask

  //--------------------------------------------------------------------------
  // Core resets at the minimum length with the datapath's gates closed.
  task automatic test_reset_with_gates();
    vector_job vectors[2];
    vector_job vector;
    matrix_job matrix;
    logic [31:0] data;

    // Both buffers hold a vector and its r, the engine goes idle and its gates close.
    progress("two vectors loaded with no matrix, one with an early a_tlast, engine idle");
    configure(64, 32, EPSILON_RESET, 8'h51);
    for (int n = 0; n < 2; n++) begin
      vectors[n] = new(job_count, 64, 32, EPSILON_RESET, 8'h51);
      vectors[n].fill(150, 4, 0);
      job_count++;
    end
    vectors[0].early_beats.push_back(3);
    submit_vector(vectors[0]);
    submit_vector(vectors[1]);
    wait_loaded(vectors[1], 5000, "vectors before the reset");
    check_gate_closes("loaded vectors");
    check_register(ADDR_ERROR, 32'h0000_003F, 32'h1, "ERROR before the reset");

    core_reset("engine idle, root gate closed, r of both buffers held");
    poll_register(ADDR_STATUS, 32'h0000_FF07, STATUS_READ_VALID | STATUS_READ_CONFIGURED, 4 * status_lag_ns(),
                  "STATUS after the idle reset");
    check_register(ADDR_COUNTS, 32'h0000_FFFF, 32'h0, "COUNTS after the idle reset");
    check_register(ADDR_ERROR, 32'h0000_003F, 32'h0, "ERROR after the idle reset");

    // The matrix reaches its strip end before x is complete, so it must wait for a new r.
    progress("matrix ahead of a late vector after the reset");
    make_pair(vector, matrix, 64, 32, 8'h51, 110, 4);
    vector.pause_beat = vector.beats() - 1;
    vector.pause_cycles = 300;
    submit(vector, matrix);
    wait_traffic(10000, "matrix ahead of a late vector");
    check_idle(8'h51, 6'd0, "after the idle reset");

    // reset while a matrix streams and the front end has been idle for long
    progress("1024 x 64 matrix streaming, its vector long loaded");
    configure(1024, 64, EPSILON_RESET, 8'h52);
    make_pair(vector, matrix, 1024, 64, 8'h52, 140, 4);
    submit(vector, matrix);
    wait_loaded(vector, 5000, "vector before the streaming reset");
    repeat (400) @(negedge clk);
    if (!weights_pending(matrix)) begin
      fail("the matrix ended before the reset");
    end
    core_reset("matrix streaming, front end idle");
    poll_register(ADDR_STATUS, 32'h0000_FF07, STATUS_READ_VALID | STATUS_READ_CONFIGURED, 4 * status_lag_ns(),
                  "STATUS after the streaming reset");
    check_register(ADDR_COUNTS, 32'h0000_FFFF, 32'h0, "COUNTS after the streaming reset");
    make_pair(vector, matrix, 1024, 64, 8'h52, 105, 4);
    vector.pause_beat = vector.beats() - 1;
    vector.pause_cycles = 200;
    submit(vector, matrix);
    wait_traffic(20000, "pair after the streaming reset");
    check_idle(8'h52, 6'd0, "after the streaming reset");

    // reset while held results sit in the result FIFO
    progress("two matrices' results held until the result stage idles");
    configure(32, 32, EPSILON_RESET, 8'h53);
    r_hold = 1'b1;
    for (int n = 0; n < 2; n++) begin
      make_pair(vector, matrix, 32, 32, 8'h53, 115 + 10 * n, 4);
      submit(vector, matrix);
    end
    while (w_watch.size() != 0) begin
      @(negedge clk);
    end
    repeat (300) @(negedge clk);
    if (r_tvalid !== 1'b1) begin
      fail("no result beat waits before the reset");
    end
    core_reset("results held in the result FIFO");
    r_hold = 1'b0;
    repeat (500) begin
      @(posedge clk);
      if (r_tvalid !== 1'b0) begin
        fail("a result beat left after the reset with no matrix sent");
        break;
      end
    end
    poll_register(ADDR_STATUS, 32'h0000_FF07, STATUS_READ_VALID | STATUS_READ_CONFIGURED, 4 * status_lag_ns(),
                  "STATUS after the result reset");
    make_pair(vector, matrix, 32, 32, 8'h53, 125, 4);
    submit(vector, matrix);
    wait_traffic(10000, "pair after the result reset");
    check_idle(8'h53, 6'd0, "after the result reset");
    apb_read(ADDR_COUNTS, data);
    progress($sformatf("COUNTS reads %h, %0d result beats checked", data, results_checked));
  endtask

  //--------------------------------------------------------------------------
  // Flags raised by a finishing matrix and by the weight path, cleared while another matrix
  // keeps the root gate open, and again with the engine idle.
  task automatic test_events_from_gated_banks();
    vector_job vector;
    matrix_job matrix;
    vector_job streaming_vector;
    matrix_job streaming_matrix;
    logic [5:0] flags;

    progress("matrix with an infinity in x and an early w_tlast, then a long matrix");
    configure(32, 32, EPSILON_RESET, 8'h61);
    make_pair(vector, matrix, 32, 32, 8'h61);
    vector.x[5] = 16'h7F80;
    matrix.early_beats.push_back(3);
    submit(vector, matrix);
    wait_loaded(vector, 2000, "non-finite vector");

    configure(1024, 256, EPSILON_RESET, 8'h62);
    make_pair(streaming_vector, streaming_matrix, 1024, 256, 8'h62);
    submit(streaming_vector, streaming_matrix);
    wait_finished(1, 5000, "non-finite matrix");

    flags = 6'b11_0100;
    #(status_lag_ns());
    check_register(ADDR_ERROR, 32'h0000_003F, {26'd0, flags}, "ERROR after the non-finite matrix");
    check_register(ADDR_COUNTS, 32'h0000_FF00, counts_word(), "COUNTS after the non-finite matrix");
    progress("clearing X_NONFINITE, R_NONFINITE and W_TLAST_EARLY while the long matrix streams");
    clear_and_check(flags, 6'd0, "flags of the finished matrix");
    check_register(ADDR_COUNTS, 32'h0000_FFFF, counts_word(), "COUNTS after the clear");
    if (!weights_pending(streaming_matrix)) begin
      fail("the long matrix ended before the clear was checked");
    end
    wait_traffic(20000, "long matrix");
    check_idle(8'h62, 6'd0, "after the long matrix");

    // NaN weight and a missing w_tlast, flags cleared with every gate closed
    progress("matrix with a NaN weight and no w_tlast, flags cleared with the engine idle");
    configure(64, 32, EPSILON_RESET, 8'h63);
    make_pair(vector, matrix, 64, 32, 8'h63);
    matrix.weights[70] = 8'hFF;
    matrix.missing_last = 1;
    submit(vector, matrix);
    wait_traffic(5000, "NaN weight");
    if (!matrix.r_nonfinite) begin
      fail("the NaN weight gave no non-finite result in the model");
    end
    flags = 6'b10_1000;
    check_gate_closes("after the NaN weight");
    check_idle(8'h63, flags, "after the NaN weight");
    clear_and_check(flags, 6'd0, "flags with the engine idle");
    check_register(ADDR_COUNTS, 32'h0000_FFFF, counts_word(), "COUNTS after the idle clear");
  endtask

  //--------------------------------------------------------------------------
  // A matrix reads its own vector's buffer while the vector loads at the full rate, so its
  // reads hold back the quantizer's writes while the next block fills the other staging slot.
  // The weights start later each time, and the blocks come back to back or a few cycles apart.
  task automatic test_staging_rows();
    vector_job vector;
    matrix_job matrix;
    int lengths[2] = '{64, 256};
    int pauses[3] = '{0, 1, 5};

    staging_checks_on = 1'b1;
    foreach (lengths[l]) begin
      configure(lengths[l], 32, EPSILON_RESET, 8'(8'h70 + l));
      foreach (pauses[p]) begin
        progress($sformatf("d = %0d, %0d idle cycles between blocks, weights 0 to 40 cycles after x", lengths[l],
                           pauses[p]));
        for (int offset = 0; offset <= 40; offset++) begin
          make_pair(vector, matrix, lengths[l], 32, 8'(8'h70 + l), 110 + offset % 30, 8);
          block_pause[vector.id] = pauses[p];
          vector.quantize();
          matrix.predict(vector);
          @(negedge clk);
          a_queue.push_back(vector);
          a_watch.push_back(vector);
          r_watch.push_back(matrix);
          repeat (offset) @(negedge clk);
          w_queue.push_back(matrix);
          w_watch.push_back(matrix);
          wait_traffic(20000, $sformatf("d = %0d, weights %0d cycles after x", lengths[l], offset));
        end
      end
      check_idle(8'(8'h70 + l), 6'd0, $sformatf("staging at d = %0d", lengths[l]));
    end
    progress($sformatf("%0d staging row loads checked", staging_row_loads));
    if (staging_row_loads == 0) begin
      fail("no staging row load was seen");
    end
  endtask

  //--------------------------------------------------------------------------
  // Vectors a, b and c go back to back and their matrices at one weight beat in 50 cycles, so
  // that a and b hold both buffers when c is offered. A change on the APB side follows c's first
  // accepted beat by 30 cycles, and c must still run with the descriptor that it started with.
  // The next vector shows that the change took effect.
  task automatic third_vector_keeps_descriptor(string change);
    localparam logic [31:0] EPSILON_OLD = 32'h3C80_0000;
    localparam logic [31:0] EPSILON_NEW = 32'h3D00_0000;
    localparam logic [7:0] TAG_OLD = 8'h81;
    vector_job vectors[3];
    matrix_job matrices[3];
    vector_job vector;
    matrix_job matrix;
    logic [31:0] data;

    configure(32, 32, EPSILON_OLD, TAG_OLD);
    progress("vectors a, b and c of 0.125 at d = 32, epsilon 2^-6, weights at one beat in 50 cycles");
    w_pace = 49;
    for (int n = 0; n < 3; n++) begin
      make_flat_pair(vectors[n], matrices[n], 32, 32, EPSILON_OLD, TAG_OLD);
      submit(vectors[n], matrices[n]);
    end
    wait_started(vectors[2], 5000, "vector c");
    progress($sformatf("first beat of c accepted %0d cycles after the first beat of a", vectors[2].first_cycle
                       - vectors[0].first_cycle));

    repeat (30) @(posedge clk);
    case (change)
      "epsilon": begin
        progress("EPSILON = 2^-5 written");
        apb_write(ADDR_EPSILON, EPSILON_NEW);
      end
      "length": begin
        progress("LENGTH = 64 written");
        apb_write(ADDR_LENGTH, 32'd64);
      end
      "disable": begin
        progress("CONTROL = 0 written");
        apb_write(ADDR_CONTROL, 32'd0);
      end
      default: begin
        apb_reset("30 cycles after the first beat of c");
        poll_register(ADDR_STATUS, STATUS_READ_VALID, STATUS_READ_VALID, status_lag_ns(), "STATUS after presetn");
      end
    endcase
    repeat (CONFIG_GUARD_PCLK) @(posedge pclk);
    progress($sformatf("change in the core with %0d beats of c accepted, weights at full rate", vectors[2].loaded ?
                       vectors[2].beats() : a_watch_beat));
    w_pace = 0;
    wait_traffic(5000, "vectors a, b and c");
    check_idle_later(TAG_OLD, 6'd0, "after vector c");

    case (change)
      "epsilon": begin
        progress("next vector with epsilon 2^-5");
        make_flat_pair(vector, matrix, 32, 32, EPSILON_NEW, TAG_OLD);
        submit(vector, matrix);
      end
      "length": begin
        progress("next vector with d = 64");
        make_flat_pair(vector, matrix, 64, 32, EPSILON_OLD, TAG_OLD);
        submit(vector, matrix);
      end
      default: begin
        // ENABLE is 0 now, so the next vector must wait for it with its matrix held back.
        progress("next vector offered with ENABLE = 0");
        if (change != "disable") begin
          check_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after presetn");
          check_register(ADDR_LENGTH, 32'hFFFF_FFFF, 32'(LENGTH_RESET), "LENGTH after presetn");
        end
        make_flat_pair(vector, matrix, 32, 32, EPSILON_OLD, TAG_OLD);
        submit(vector, matrix, 1'b1);
        check_not_started(vector, QUIET_CYCLES, "ENABLE = 0");
        check_gate_closes("a vector offered with ENABLE = 0");
        check_idle(TAG_OLD, 6'd0, "a vector offered with ENABLE = 0");
        if (change == "disable") begin
          apb_write(ADDR_CONTROL, 32'd1);
        end else begin
          configure(32, 32, EPSILON_OLD, TAG_OLD);
        end
        progress("ENABLE = 1 written again");
        wait_started(vector, 2000, "vector after ENABLE = 1");
        release_matrix(matrix);
      end
    endcase
    wait_traffic(5000, "next vector");
    check_idle_later(TAG_OLD, 6'd0, "after the next vector");
    apb_read(ADDR_COUNTS, data);
    progress($sformatf("COUNTS reads %h, %0d result beats checked", data, results_checked));
  endtask

  task automatic test_vector_keeps_epsilon();
    third_vector_keeps_descriptor("epsilon");
  endtask

  task automatic test_vector_keeps_length();
    third_vector_keeps_descriptor("length");
  endtask

  task automatic test_vector_survives_disable();
    third_vector_keeps_descriptor("disable");
  endtask

  task automatic test_vector_survives_apb_reset();
    third_vector_keeps_descriptor("apb_reset");
  endtask

  //--------------------------------------------------------------------------
  // ENABLE = 0 reaches the core while vector p loads, and vector q follows p at once. No beat of
  // q may be accepted, and the engine must go idle behind it.
  task automatic test_disabled_vector_waits();
    localparam logic [7:0] TAG = 8'h85;
    vector_job first;
    matrix_job first_matrix;
    vector_job second;
    matrix_job second_matrix;

    configure(1024, 32, EPSILON_RESET, TAG);
    make_pair(first, first_matrix, 1024, 32, TAG);
    first.pause_beat = first.beats() / 2;
    first.pause_cycles = 300;
    make_pair(second, second_matrix, 1024, 32, TAG);
    progress("vector p at d = 1024 and vector q straight after it");
    submit(first, first_matrix);
    submit(second, second_matrix, 1'b1);
    wait_started(first, 2000, "vector p");

    apb_write(ADDR_CONTROL, 32'd0);
    repeat (13) @(posedge pclk);
    repeat (12) @(posedge clk);
    if (first.loaded) begin
      fail("vector p ended before ENABLE = 0 had reached the core");
    end
    progress("ENABLE = 0 in the core while p loads");
    wait_loaded(first, 2000, "vector p");
    wait_finished(1, 10000, "matrix of p");
    if (second.started) begin
      fail($sformatf("%0d beats of q were accepted with ENABLE = 0", second.loaded ? second.beats() : a_watch_beat));
    end else begin
      check_not_started(second, QUIET_CYCLES, "ENABLE = 0 after p");
    end
    check_gate_closes("q offered with ENABLE = 0");
    check_idle(TAG, 6'd0, "q offered with ENABLE = 0");

    progress("ENABLE = 1 written again");
    apb_write(ADDR_CONTROL, 32'd1);
    wait_started(second, 2000, "vector q after ENABLE = 1");
    release_matrix(second_matrix);
    wait_traffic(10000, "vector q");
    check_idle_later(TAG, 6'd0, "after q");
  endtask

  //--------------------------------------------------------------------------
  // presetn ends while ENABLE = 1 and d = 32 are in force, and a vector with its matrix is offered
  // 0 to 160 cycles later. The vector runs on the old word whole, or it waits for ENABLE with the
  // reset word. The old settings are then written again, and the engine must end idle.
  task automatic test_apb_reset_word_sweep();
    localparam logic [31:0] EPSILON_OLD = 32'h3C80_0000;
    localparam logic [7:0] TAG = 8'h86;
    localparam int LAST_OFFSET = 160;
    vector_job vector;
    matrix_job matrix;
    int errors_before;
    int ran;
    int waited;
    int count;
    bit started_early;
    longint reset_end;
    longint word_bound;
    string missed;

    // A matrix whose vector waits for ENABLE has its first beats in the weight skid buffer, where
    // the engine does not count it as open yet, so the count check is left out here.
    open_count_checks = 1'b0;
    ran = 0;
    waited = 0;
    missed = "";
    word_bound = longint'(close_bound_ns() / period_ns) + 1;
    configure(32, 32, EPSILON_OLD, TAG);
    progress($sformatf("vector offered 0 to %0d cycles after presetn, d = 32, epsilon 2^-6", LAST_OFFSET));
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      errors_before = error_count;
      make_flat_pair(vector, matrix, 32, 32, EPSILON_OLD, TAG);
      apb_reset($sformatf("vector offered %0d cycles after", offset), offset % 20 == 0);
      reset_end = cycle;
      repeat (offset) @(posedge clk);
      submit(vector, matrix);

      // Give the vector time to run on the old word, then write the old settings again.
      count = 0;
      while (traffic_pending() && count < 300) begin
        @(negedge clk);
        count++;
      end
      // The reset word, which has ENABLE = 0, is in the core by the status bound.
      started_early = vector.started;
      if (started_early && vector.first_cycle > reset_end + word_bound) begin
        fail($sformatf("offset %0d: the vector started %0d cycles after presetn, past the reset word's arrival",
                       offset, vector.first_cycle - reset_end));
      end
      if (started_early) begin
        ran++;
      end else begin
        waited++;
      end
      configure(32, 32, EPSILON_OLD, TAG);
      wait_traffic(5000, $sformatf("offset %0d", offset));
      check_idle_later(TAG, 6'd0, $sformatf("offset %0d", offset));

      // Start again from a core reset after a miss, so that the next offsets are judged alone.
      if (error_count != errors_before) begin
        missed = {missed, $sformatf(" %0d", offset)};
        core_reset($sformatf("after the miss at offset %0d", offset));
        poll_register(ADDR_STATUS, 32'h0000_0007, STATUS_READ_VALID | STATUS_READ_CONFIGURED, 4 * status_lag_ns(),
                      "STATUS after the core reset");
      end else if (offset % 20 == 0 && started_early) begin
        progress($sformatf("offset %0d: the vector ran on the old word", offset));
      end else if (offset % 20 == 0) begin
        progress($sformatf("offset %0d: the vector waited for ENABLE", offset));
      end
    end
    progress($sformatf("%0d offsets ran on the old word, %0d waited for ENABLE", ran, waited));
    if (missed != "") begin
      fail($sformatf("offsets that failed:%s", missed));
    end
  endtask

  //--------------------------------------------------------------------------
  // Matrices back to back behind loaded vectors, with w_tvalid high throughout: one weight beat a
  // cycle for every matrix.
  task automatic test_back_to_back_weights();
    localparam int SHORT_PAIRS = 32;
    vector_job vectors[SHORT_PAIRS];
    matrix_job matrices[SHORT_PAIRS];
    matrix_job measured[$];

    progress("two vectors loaded at d = 1024, M = 32, both matrices back to back");
    configure(1024, 32, EPSILON_RESET, 8'h95);
    for (int n = 0; n < 2; n++) begin
      make_pair(vectors[n], matrices[n], 1024, 32, 8'h95);
      submit(vectors[n], matrices[n], 1'b1);
    end
    wait_loaded(vectors[1], 5000, "second vector");
    repeat (100) @(negedge clk);
    measure_weights();
    release_matrix(matrices[0]);
    release_matrix(matrices[1]);
    wait_traffic(10000, "two matrices of 1024 x 32");
    measured = '{matrices[0], matrices[1]};
    check_weight_rate(measured, 1'b1, "two matrices of 1024 x 32");
    check_idle_later(8'h95, 6'd0, "after two matrices of 1024 x 32");

    // The first two vectors are loaded ahead, and the others follow as their buffers free.
    progress($sformatf("%0d pairs at d = 32, M = 32, matrices back to back", SHORT_PAIRS));
    configure(32, 32, EPSILON_RESET, 8'h96);
    for (int n = 0; n < 2; n++) begin
      make_pair(vectors[n], matrices[n], 32, 32, 8'h96);
      submit(vectors[n], matrices[n], 1'b1);
    end
    wait_loaded(vectors[1], 5000, "second vector");
    repeat (100) @(negedge clk);
    measure_weights();
    release_matrix(matrices[0]);
    release_matrix(matrices[1]);
    for (int n = 2; n < SHORT_PAIRS; n++) begin
      make_pair(vectors[n], matrices[n], 32, 32, 8'h96);
      submit(vectors[n], matrices[n]);
    end
    wait_traffic(20000, "matrices of 32 x 32");
    measured.delete();
    foreach (matrices[n]) begin
      measured.push_back(matrices[n]);
    end
    check_weight_rate(measured, 1'b0, "matrices of 32 x 32");
    check_idle_later(8'h96, 6'd0, "after the matrices of 32 x 32");
  endtask

  // two 1024 x 1024 matrices back to back behind loaded vectors
  task automatic test_back_to_back_large();
    vector_job vectors[2];
    matrix_job matrices[2];
    matrix_job measured[$];

    progress("two vectors loaded at d = 1024, M = 1024, both matrices back to back");
    configure(1024, 1024, EPSILON_RESET, 8'h97);
    for (int n = 0; n < 2; n++) begin
      make_pair(vectors[n], matrices[n], 1024, 1024, 8'h97);
      submit(vectors[n], matrices[n], 1'b1);
    end
    wait_loaded(vectors[1], 5000, "second vector");
    repeat (100) @(negedge clk);
    measure_weights();
    release_matrix(matrices[0]);
    release_matrix(matrices[1]);
    wait_traffic(80000, "two matrices of 1024 x 1024");
    measured = '{matrices[0], matrices[1]};
    check_weight_rate(measured, 1'b1, "two matrices of 1024 x 1024");
    check_idle_later(8'h97, 6'd0, "after two matrices of 1024 x 1024");
  endtask

  //--------------------------------------------------------------------------
  // rst_n falls at points across a clk cycle while both streams load at one beat a cycle from
  // sources that go on offering beats, and then while result beats wait behind r_tready.
  task automatic core_reset_in_traffic(real fraction, bit release_results_late, string what);
    realtime fall_ns;
    fall_ns = real'($rtoi(fraction * period_ns * 1000.0)) / 1000.0;
    @(posedge clk);
    #(fall_ns);
    progress($sformatf("rst_n falls %0d ps after a rising edge: %s", $rtoi(fall_ns * 1000.0), what));
    rst_n = 1'b0;
    if (!release_results_late) begin
      r_hold = 1'b0;
    end
    repeat (2) @(posedge clk);
    @(negedge clk);
    r_hold = 1'b0;
    repeat (6) @(posedge clk);
    flush_streams();
    fork
      repeat (RESET_CLK_CYCLES - 8) @(posedge clk);
      repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    streams_on = 1'b1;
    last_activity = $realtime;
    poll_register(ADDR_STATUS, 32'h0000_0007, STATUS_READ_VALID | STATUS_READ_CONFIGURED, 4 * status_lag_ns(),
                  "STATUS after the core reset");
  endtask

  // Each fall point is drawn from its own sixth of the cycle, so that together they cover it.
  function automatic real fall_point(int slice);
    return (real'(slice) + real'(random_range(1, 99)) / 100.0) / 6.0;
  endfunction

  task automatic test_ports_shut_in_reset();
    vector_job vector;
    matrix_job matrix;
    int count;

    reset_port_checks = 1'b1;
    configure(1024, 32, EPSILON_RESET, 8'h91);
    for (int n = 0; n < 6; n++) begin
      make_pair(vector, matrix, 1024, 32, 8'h91);
      submit(vector, matrix);
      wait_matrix_started(matrix, 2000, "matrix ahead of the reset");
      repeat (random_range(20, 150)) @(negedge clk);
      count = 0;
      while (!(a_tvalid && a_tready && w_tvalid && w_tready) && count < 100) begin
        @(negedge clk);
        count++;
      end
      if (count == 100) begin
        fail("the streams never ran together ahead of the reset");
      end
      core_reset_in_traffic(fall_point(n), 1'b0, "x and weights at one beat a cycle");
    end

    // results held in the output register, with r_tready rising as rst_n falls or at its third edge
    configure(32, 32, EPSILON_RESET, 8'h92);
    for (int n = 0; n < 2; n++) begin
      r_hold = 1'b1;
      for (int p = 0; p < 2; p++) begin
        make_pair(vector, matrix, 32, 32, 8'h92);
        submit(vector, matrix);
      end
      count = 0;
      while (w_watch.size() != 0 && count < 2000) begin
        @(negedge clk);
        count++;
      end
      repeat (200) @(negedge clk);
      if (r_tvalid !== 1'b1) begin
        fail("no result beat waits ahead of the reset");
      end
      core_reset_in_traffic(fall_point(2 + 3 * n), n == 1, n == 0 ? "results waiting, r_tready rising with it" :
                            "results waiting, r_tready rising at the third edge");
    end
    progress($sformatf("ports checked at %0d edges in reset", reset_edges_checked));

    make_pair(vector, matrix, 32, 32, 8'h92);
    submit(vector, matrix);
    wait_traffic(5000, "pair after the resets");
    check_idle_later(8'h92, 6'd0, "after the resets");
  endtask

  //--------------------------------------------------------------------------
  // Inputs change late in the cycle, within their port budgets: x 480 ps after the rising edge,
  // weights 350 ps and r_tready 440 ps after it. Every result must still be right.
  task automatic test_late_port_inputs();
    vector_job vector;
    matrix_job matrix;

    a_delay_ns = 0.48;
    w_delay_ns = 0.35;
    r_delay_ns = 0.44;
    repeat (2) @(negedge clk);
    inputs_late = 1'b1;
    progress("x 480 ps, weights 350 ps and r_tready 440 ps after each rising edge, d = 96, M = 96");
    configure(96, 96, EPSILON_RESET, 8'hA1);
    for (int n = 0; n < 6; n++) begin
      make_pair(vector, matrix, 96, 96, 8'hA1, 115 + 4 * n, 6);
      if (n >= 2) begin
        block_pause[vector.id] = n - 1;
        vector.pause_beat = 5;
        vector.pause_cycles = n;
      end
      submit(vector, matrix);
      if (n == 3) begin
        r_low_percent = 30;
      end
    end
    wait_traffic(20000, "late inputs");
    r_low_percent = 0;
    check_idle_later(8'hA1, 6'd0, "after the late inputs");
    progress($sformatf("%0d result beats checked", results_checked));
  endtask

  //--------------------------------------------------------------------------
  // rst_n falls in the low phase of clk while weights stream, and the sources drop their valid at
  // the same moment, as masters in reset do. No assertion may fail.
  task automatic test_reset_drops_valid();
    real fractions[4] = '{0.1, 0.4, 0.7, 0.95};
    vector_job vector;
    matrix_job matrix;
    realtime low_ns;
    realtime drop_ns;
    int count;
    bit both;

    low_ns = period_ns - real'($rtoi(period_ns * 500.0)) / 1000.0;
    configure(1024, 32, EPSILON_RESET, 8'hB1);
    foreach (fractions[n]) begin
      both = n % 2 == 1;
      make_pair(vector, matrix, 1024, 32, 8'hB1);
      submit(vector, matrix);
      if (both) begin
        wait_matrix_started(matrix, 2000, "matrix ahead of the reset");
        repeat (30) @(negedge clk);
      end else begin
        wait_loaded(vector, 2000, "vector ahead of the reset");
        repeat (50) @(negedge clk);
      end
      count = 0;
      while (!(w_tvalid && w_tready && (!both || (a_tvalid && a_tready))) && count < 100) begin
        @(negedge clk);
        count++;
      end
      if (count == 100) begin
        fail("the streams never ran ahead of the reset");
      end
      drop_ns = real'($rtoi(fractions[n] * low_ns * 1000.0)) / 1000.0;
      #(drop_ns);
      progress($sformatf("rst_n falls and valid drops %0d ps after a falling edge, %s", $rtoi(drop_ns * 1000.0),
                         both ? "x and weights streaming" : "weights streaming"));
      rst_n = 1'b0;
      valid_cut = 1'b1;
      flush_streams();
      fork
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
      join
      @(negedge clk);
      valid_cut = 1'b0;
      rst_n = 1'b1;
      streams_on = 1'b1;
      last_activity = $realtime;
      poll_register(ADDR_STATUS, 32'h0000_0007, STATUS_READ_VALID | STATUS_READ_CONFIGURED, 4 * status_lag_ns(),
                    "STATUS after the core reset");
    end

    make_pair(vector, matrix, 1024, 32, 8'hB1);
    submit(vector, matrix);
    wait_traffic(10000, "pair after the resets");
    check_idle_later(8'hB1, 6'd0, "after the resets");
  endtask

  //--------------------------------------------------------------------------
  // Activation rate with a_tvalid high throughout and both buffers free, each case from an idle
  // engine. The first vector may take one cycle more than its beats, and a vector sent straight
  // after another may end at most 13 cycles later than one beat a cycle gives.
  task automatic test_activation_rate();
    localparam int FIRST_EXTRA = 1;
    localparam int SECOND_EXTRA = 13;
    vector_job vectors[2];
    matrix_job matrices[2];
    longint cycles;

    // first vector into an idle engine
    configure(1024, 32, EPSILON_RESET, 8'hC1);
    check_gate_closes("before the first vector");
    make_pair(vectors[0], matrices[0], 1024, 32, 8'hC1);
    submit(vectors[0], matrices[0], 1'b1);
    wait_loaded(vectors[0], 5000, "first vector");
    cycles = vectors[0].last_cycle - vectors[0].first_cycle + 1;
    progress($sformatf("first vector into an idle engine, d = 1024: %0d beats in %0d cycles", vectors[0].beats(),
                       cycles));
    if (cycles > vectors[0].beats() + FIRST_EXTRA) begin
      fail($sformatf("the first vector took %0d cycles for %0d beats, bound %0d", cycles, vectors[0].beats(),
                     vectors[0].beats() + FIRST_EXTRA));
    end
    release_matrix(matrices[0]);
    wait_traffic(10000, "first vector");

    // two vectors straight after each other
    for (int round = 0; round < 2; round++) begin
      int length;
      length = round == 0 ? 32 : 1024;
      configure(length, 32, EPSILON_RESET, 8'hC2);
      check_gate_closes($sformatf("before two vectors at d = %0d", length));
      for (int n = 0; n < 2; n++) begin
        make_pair(vectors[n], matrices[n], length, 32, 8'hC2);
        submit(vectors[n], matrices[n], 1'b1);
      end
      wait_loaded(vectors[1], 5000, "second vector");
      if (round == 0) begin
        cycles = vectors[1].last_cycle - vectors[0].first_cycle + 1;
        progress($sformatf("two vectors at d = 32: %0d beats in %0d cycles", 2 * vectors[0].beats(), cycles));
        if (cycles > 2 * vectors[0].beats() + FIRST_EXTRA + SECOND_EXTRA) begin
          fail($sformatf("two vectors at d = 32 took %0d cycles for %0d beats, bound %0d", cycles,
                         2 * vectors[0].beats(), 2 * vectors[0].beats() + FIRST_EXTRA + SECOND_EXTRA));
        end
      end else begin
        cycles = vectors[1].last_cycle - vectors[0].last_cycle;
        progress($sformatf("two vectors at d = 1024: the first %0d beats in %0d cycles, the second %0d cycles later",
                           vectors[0].beats(), vectors[0].last_cycle - vectors[0].first_cycle + 1, cycles));
        if (cycles > vectors[1].beats() + SECOND_EXTRA) begin
          fail($sformatf("the second vector at d = 1024 ended %0d cycles after the first, bound %0d", cycles,
                         vectors[1].beats() + SECOND_EXTRA));
        end
      end
      release_matrix(matrices[0]);
      release_matrix(matrices[1]);
      wait_traffic(10000, $sformatf("two vectors at d = %0d", length));
    end
    check_idle_later(8'hC2, 6'd0, "after the rate cases");
  endtask

  //--------------------------------------------------------------------------
  initial begin
    realtime limit_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "open_matrices";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("pclk_ns=%f", pclk_ns)) begin
    end
    if ($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
    end
    random_seed(1);
    limit_ns = test_name == "apb_reset_word_sweep" ? 2_000_000.0 : 200_000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: still running after %0d ns", longint'(limit_ns)));
        $display("FAIL %s: %0d errors", test_name, error_count);
        $finish;
      end
    join_none

    progress($sformatf("clk %0.3f ns, pclk %0.3f ns, ROWS %0d", period_ns, pclk_ns, ROWS));
    initial_reset();
    case (test_name)
      "open_matrices": test_open_matrices();
      "error_under_gate": test_error_under_gate();
      "reset_with_gates": test_reset_with_gates();
      "events_from_gated_banks": test_events_from_gated_banks();
      "staging_rows": test_staging_rows();
      "vector_keeps_epsilon": test_vector_keeps_epsilon();
      "vector_keeps_length": test_vector_keeps_length();
      "vector_survives_disable": test_vector_survives_disable();
      "vector_survives_apb_reset": test_vector_survives_apb_reset();
      "disabled_vector_waits": test_disabled_vector_waits();
      "apb_reset_word_sweep": test_apb_reset_word_sweep();
      "back_to_back_weights": test_back_to_back_weights();
      "back_to_back_large": test_back_to_back_large();
      "ports_shut_in_reset": test_ports_shut_in_reset();
      "late_port_inputs": test_late_port_inputs();
      "reset_drops_valid": test_reset_drops_valid();
      "activation_rate": test_activation_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (traffic_pending()) begin
      fail("traffic still pending at the end");
    end
    progress($sformatf("%0d result beats checked, gate enable checked in %0d cycles, open count in %0d",
                       results_checked, gate_checks, count_checks));
    if (results_checked == 0 || gate_checks == 0) begin
      fail("no result beat or gate enable was checked");
    end
    if (error_count == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
