// top-level control bench

`timescale 1ps/1ps

module ctl_top_tb;
  import nqg_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // The core clock's period can be changed, and a shift stretches one low phase to move clk
  // against pclk.
  int unsigned clk_period = 908;
  int unsigned clk_shift = 0;
  time         clk_last_rise = 0;

  always begin
    #(clk_period - clk_period / 2 + clk_shift);
    clk_shift = 0;
    clk = 1'b1;
    clk_last_rise = $time;
    #(clk_period / 2);
    clk = 1'b0;
  end

  always #5000 pclk = !pclk;

  // streams
  logic [255:0] w_tdata = '0;
  logic         w_tvalid = 1'b0;
  logic         w_tlast = 1'b0;
  logic         w_tready;
  logic [63:0]  a_tdata = '0;
  logic         a_tvalid = 1'b0;
  logic         a_tlast = 1'b0;
  logic         a_tready;
  logic [63:0]  r_tdata;
  logic         r_tvalid;
  logic         r_tlast;
  logic         r_tready = 1'b1;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // scan
  logic [15:0] scan_out;

  nqg u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .w_tdata    (w_tdata),
    .w_tvalid   (w_tvalid),
    .w_tlast    (w_tlast),
    .w_tready   (w_tready),
    .a_tdata    (a_tdata),
    .a_tvalid   (a_tvalid),
    .a_tlast    (a_tlast),
    .a_tready   (a_tready),
    .r_tdata    (r_tdata),
    .r_tvalid   (r_tvalid),
    .r_tlast    (r_tlast),
    .r_tready   (r_tready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  int unsigned errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ctl_top: ERROR at %0t ps: %s", $time, message);
      errors++;
    end
  endtask

  // count gated clock edges
  int unsigned gclk_edges = 0;

  always @(posedge u_dut.gclk) begin
    gclk_edges++;
  end

  // collect results
  int unsigned result_beats = 0;
  int unsigned result_last = 0;
  int unsigned result_wrong = 0;

  bit started = 1'b0;
  bit check_values = 1'b1;
  int unsigned ready_limit = '1;

  always @(negedge clk) begin
    r_tready = result_beats < ready_limit;
    if (started && r_tvalid && r_tready) begin
      result_beats++;
      if (r_tlast) begin
        result_last++;
      end
      if (check_values && r_tdata != {4{16'h4200}}) begin
        $display("ctl_top: result %h at %0t ps", r_tdata, $time);
        result_wrong++;
      end
    end
  end

  // record the non-finite events of each finished matrix
  logic [1:0] finish_flags [$];

  always @(posedge clk) begin
    if (!u_dut.rst && u_dut.matrix_done) begin
      finish_flags.push_back(u_dut.u_engine_control.error_events[ERR_R_NONFINITE:ERR_X_NONFINITE]);
    end
  end

  // crossing events, kept to split a latency between the two clocks
  typedef enum int {
    PRESETN_RELEASE,
    RST_N_RELEASE,
    APB_RESET_END,
    CORE_RESET_END,
    APB_WRITE,
    UNCONFIGURED_STATUS,
    CONFIG_REQUEST_RISE,
    CONFIG_REQUEST_FALL,
    CONFIG_ACKNOWLEDGE_RISE,
    CONFIG_ACKNOWLEDGE_FALL,
    STATUS_REQUEST_RISE,
    STATUS_REQUEST_FALL,
    STATUS_ACKNOWLEDGE_RISE,
    STATUS_ACKNOWLEDGE_FALL,
    EVENT_KINDS
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    time         at;
  } crossing_event_t;

  crossing_event_t events [$];
  event_kind_t config_triggers [3] = '{APB_RESET_END, UNCONFIGURED_STATUS, APB_WRITE};
  bit          show_chain = 1'b0;

  task automatic record_event(input event_kind_t kind);
    crossing_event_t entry;
    entry.kind = kind;
    entry.at = $time;
    events.push_back(entry);
  endtask

  task automatic clear_events();
    events.delete();
  endtask

  always @(negedge u_dut.prst) record_event(APB_RESET_END);
  always @(negedge u_dut.rst) record_event(CORE_RESET_END);
  always @(posedge u_dut.config_request) record_event(CONFIG_REQUEST_RISE);
  always @(negedge u_dut.config_request) record_event(CONFIG_REQUEST_FALL);
  always @(posedge u_dut.config_acknowledge) record_event(CONFIG_ACKNOWLEDGE_RISE);
  always @(negedge u_dut.config_acknowledge) record_event(CONFIG_ACKNOWLEDGE_FALL);
  always @(posedge u_dut.status_request) record_event(STATUS_REQUEST_RISE);
  always @(negedge u_dut.status_request) record_event(STATUS_REQUEST_FALL);
  always @(negedge u_dut.status_acknowledge) record_event(STATUS_ACKNOWLEDGE_FALL);

  // A status word without a configuration makes the APB side send one.
  always @(posedge u_dut.status_acknowledge) begin
    record_event(STATUS_ACKNOWLEDGE_RISE);
    if (!u_dut.status_word[STATUS_CONFIGURED]) begin
      record_event(UNCONFIGURED_STATUS);
    end
  end

  function automatic bit on_pclk(input event_kind_t kind);
    return kind inside {APB_RESET_END, APB_WRITE, UNCONFIGURED_STATUS, CONFIG_REQUEST_RISE,
                        CONFIG_REQUEST_FALL, STATUS_ACKNOWLEDGE_RISE, STATUS_ACKNOWLEDGE_FALL};
  endfunction

  // latest event of a kind before a time, 0 if there is none
  function automatic time latest(input event_kind_t kind, input time limit);
    time found;
    found = 0;
    foreach (events[index]) begin
      if (events[index].kind == kind && events[index].at < limit) begin
        found = events[index].at;
      end
    end
    return found;
  endfunction

  // earliest event of a kind from one time and before another, 0 if there is none
  function automatic time earliest(input event_kind_t kind, input time from, input time limit);
    foreach (events[index]) begin
      if (events[index].kind == kind && events[index].at >= from && events[index].at < limit) begin
        return events[index].at;
      end
    end
    return 0;
  endfunction

  function automatic void take_later(inout event_kind_t cause_kind, inout time cause_time,
                                     input event_kind_t kind, input time at);
    if (at > cause_time) begin
      cause_kind = kind;
      cause_time = at;
    end
  endfunction

  // Find the event that an event waited for: the latest of the events that it needs. A word
  // is sent once one is pending, from the earliest request since the last word, and the last
  // word's handshake has ended.
  function automatic void find_cause(input event_kind_t kind, input time at,
                                     output event_kind_t cause_kind, output time cause_time);
    time window;
    time trigger;
    event_kind_t trigger_kind;
    cause_kind = kind;
    cause_time = 0;
    case (kind)
      APB_RESET_END: take_later(cause_kind, cause_time, PRESETN_RELEASE, latest(PRESETN_RELEASE, at));
      CORE_RESET_END: take_later(cause_kind, cause_time, RST_N_RELEASE, latest(RST_N_RELEASE, at));
      CONFIG_REQUEST_FALL:
        take_later(cause_kind, cause_time, CONFIG_ACKNOWLEDGE_RISE, latest(CONFIG_ACKNOWLEDGE_RISE, at));
      CONFIG_ACKNOWLEDGE_FALL:
        take_later(cause_kind, cause_time, CONFIG_REQUEST_FALL, latest(CONFIG_REQUEST_FALL, at));
      STATUS_REQUEST_FALL:
        take_later(cause_kind, cause_time, STATUS_ACKNOWLEDGE_RISE, latest(STATUS_ACKNOWLEDGE_RISE, at));
      STATUS_ACKNOWLEDGE_FALL:
        take_later(cause_kind, cause_time, STATUS_REQUEST_FALL, latest(STATUS_REQUEST_FALL, at));
      CONFIG_ACKNOWLEDGE_RISE: begin
        take_later(cause_kind, cause_time, CONFIG_REQUEST_RISE, latest(CONFIG_REQUEST_RISE, at));
        take_later(cause_kind, cause_time, CORE_RESET_END, latest(CORE_RESET_END, at));
      end
      STATUS_ACKNOWLEDGE_RISE: begin
        take_later(cause_kind, cause_time, STATUS_REQUEST_RISE, latest(STATUS_REQUEST_RISE, at));
        take_later(cause_kind, cause_time, APB_RESET_END, latest(APB_RESET_END, at));
      end
      CONFIG_REQUEST_RISE: begin
        window = latest(CONFIG_REQUEST_RISE, at);
        if (latest(APB_RESET_END, at) > window) begin
          window = latest(APB_RESET_END, at);
        end
        trigger = 0;
        trigger_kind = kind;
        foreach (config_triggers[index]) begin
          time found;
          found = earliest(config_triggers[index], window, at);
          if (found != 0 && (trigger == 0 || found < trigger)) begin
            trigger = found;
            trigger_kind = config_triggers[index];
          end
        end
        take_later(cause_kind, cause_time, trigger_kind, trigger);
        take_later(cause_kind, cause_time, CONFIG_ACKNOWLEDGE_FALL, latest(CONFIG_ACKNOWLEDGE_FALL, at));
        take_later(cause_kind, cause_time, APB_RESET_END, latest(APB_RESET_END, at));
      end
      STATUS_REQUEST_RISE: begin
        window = latest(STATUS_REQUEST_RISE, at);
        if (latest(CORE_RESET_END, at) > window) begin
          window = latest(CORE_RESET_END, at);
        end
        trigger = earliest(CONFIG_ACKNOWLEDGE_RISE, window, at);
        trigger_kind = CONFIG_ACKNOWLEDGE_RISE;
        if (earliest(CORE_RESET_END, window, at) != 0) begin
          trigger = earliest(CORE_RESET_END, window, at);
          trigger_kind = CORE_RESET_END;
        end
        take_later(cause_kind, cause_time, trigger_kind, trigger);
        take_later(cause_kind, cause_time, STATUS_ACKNOWLEDGE_FALL, latest(STATUS_ACKNOWLEDGE_FALL, at));
        take_later(cause_kind, cause_time, CORE_RESET_END, latest(CORE_RESET_END, at));
      end
      default: ;
    endcase
  endfunction

  // Split the time from a start to an event between the clocks. Going back from the event,
  // the time to each event from the one it waited for counts to the clock of the later one.
  real latency_pclk;
  real latency_clk;

  task automatic split_latency(input event_kind_t end_kind, input time end_time, input time start);
    event_kind_t kind;
    event_kind_t cause_kind;
    time at;
    time cause_time;
    time from;
    time pclk_time;
    time clk_time;
    kind = end_kind;
    at = end_time;
    pclk_time = 0;
    clk_time = 0;
    for (int step = 0; step < 64 && at > start; step++) begin
      find_cause(kind, at, cause_kind, cause_time);
      from = cause_time > start ? cause_time : start;
      if (on_pclk(kind)) begin
        pclk_time += at - from;
      end else begin
        clk_time += at - from;
      end
      if (show_chain) begin
        $display("ctl_top:     %s at %0t ps after %s, %0t ps on %s", kind.name(), at,
                 cause_kind.name(), at - from, on_pclk(kind) ? "pclk" : "clk");
      end
      kind = cause_kind;
      at = cause_time;
    end
    latency_pclk = real'(pclk_time) / 10000.0;
    latency_clk = real'(clk_time) / real'(clk_period);
  endtask

  // APB master
  time last_completion = 0;
  bit  word_in_flight = 1'b0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    word_in_flight = !u_dut.u_register_file.config_idle || u_dut.u_register_file.send_pending;
    @(posedge pclk);
    last_completion = $time;
    if (write) begin
      record_event(APB_WRITE);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb(1'b1, address, data, read_data, error);
    check(!error, $sformatf("write %h to %h failed", data, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] read_data;
    logic error;
    apb(1'b0, address, 32'd0, read_data, error);
    check(!error && read_data == expected,
          $sformatf("%s: read %h, expected %h", what, read_data, expected));
  endtask

  task automatic settle();
    repeat (20) @(posedge pclk);
  endtask

  // a vector of ones, d = 32, cut short by abort
  bit abort = 1'b0;
  int special_beat = -1;
  logic [15:0] special_value = 16'h7F80;
  int early_tlast_beat = -1;

  task automatic send_vector();
    for (int beat = 0; beat < 8 && !abort; beat++) begin
      @(negedge clk);
      a_tvalid = 1'b1;
      a_tdata = {4{16'h3F80}};
      if (beat == special_beat) begin
        a_tdata[63:48] = special_value;
      end
      a_tlast = beat == 7 || beat == early_tlast_beat;
      while (!a_tready && !abort) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    a_tvalid = 1'b0;
    a_tlast = 1'b0;
  endtask

  // a 32 x 32 matrix of ones with unit row scales
  int nan_weight_beat = -1;

  task automatic send_matrix();
    localparam int STRIP_BEATS = HEADER_BEATS + 32 / COLUMNS_PER_BEAT;
    localparam int MATRIX_BEATS = (32 / ROWS) * STRIP_BEATS;
    for (int beat = 0; beat < MATRIX_BEATS; beat++) begin
      @(negedge clk);
      w_tvalid = 1'b1;
      w_tdata = (beat % STRIP_BEATS < HEADER_BEATS) ? {16{16'h3F80}} : {32{8'h38}};
      if (beat == nan_weight_beat) begin
        w_tdata[7:0] = 8'h7F;
      end
      w_tlast = beat == MATRIX_BEATS - 1;
      while (!w_tready) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    w_tvalid = 1'b0;
    w_tlast = 1'b0;
  endtask

  task automatic wait_results(input int unsigned beats);
    int unsigned cycles;
    cycles = 0;
    while (result_beats < beats && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    check(result_beats == beats, $sformatf("%0d result beats, expected %0d", result_beats, beats));
  endtask

  // Move clk so that its rising edges come a given time before those of pclk, which rise at
  // 5 ns and every 10 ns after.
  task automatic align_clk(input int unsigned lead);
    longint natural_rise;
    @(posedge clk);
    #1;
    natural_rise = longint'(clk_last_rise) + longint'(clk_period);
    clk_shift = 32'(((5000 - longint'(lead) - natural_rise) % 10000 + 10000) % 10000);
    @(posedge clk);
  endtask

  // core clocks of the 1.1 GHz block and the 1.2 GHz grade, and the points of release
  int unsigned clk_periods [2] = '{909, 833};
  int unsigned release_gaps [5] = '{1000, 5000, 15000, 30000, 100000};
  int unsigned release_phases [5] = '{1, 2500, 5000, 7500, 9999};
  string       order_names [4] = '{"presetn alone", "both together", "presetn later", "rst_n later"};

  // limits from the interface specification, sections Registers and Non-finite flags
  localparam real VALID_PCLK_LIMIT = 19.0;
  localparam real VALID_CLK_LIMIT = 22.0;
  localparam real CLEAR_PCLK_LIMIT = 13.0;
  localparam real CLEAR_CLK_LIMIT = 12.0;

  // Reset and release presetn alone (order 0), both pins together (1), rst_n a gap before
  // presetn (2) or presetn a gap before rst_n (3), and time STATUS to VALID and CONFIGURED.
  time reset_latency;

  task automatic reset_trial(input int order, input int unsigned gap, input int unsigned lead,
                             input int unsigned release_phase);
    time release_time;
    time shown;
    int unsigned waited;
    logic [31:0] read_data;
    logic error;

    // hold the resets for the minimum length
    @(negedge pclk);
    presetn = 1'b0;
    if (order != 0) begin
      rst_n = 1'b0;
    end
    #70000;
    align_clk(lead);
    clear_events();

    // release the later pin at the chosen point of the pclk period
    @(posedge pclk);
    release_time = $time + 10000 * (2 + gap / 10000) + release_phase;
    #(release_time - gap - $time);
    if (order == 2) begin
      rst_n = 1'b1;
      record_event(RST_N_RELEASE);
    end
    if (order == 3) begin
      presetn = 1'b1;
      record_event(PRESETN_RELEASE);
    end
    #(gap);
    if (order != 3) begin
      presetn = 1'b1;
      record_event(PRESETN_RELEASE);
    end
    if (order == 1 || order == 3) begin
      rst_n = 1'b1;
      record_event(RST_N_RELEASE);
    end

    // wait for the status registers, which change only on a rising edge of pclk
    waited = 0;
    while (!(u_dut.u_register_file.status_valid && u_dut.u_register_file.status_configured)
           && waited < 500) begin
      @(posedge pclk);
      #1;
      waited++;
    end
    shown = $time - 1;
    reset_latency = shown - release_time;
    check(waited < 500, $sformatf("reset order %0d: STATUS not valid and configured", order));
    check(latest(STATUS_ACKNOWLEDGE_RISE, shown + 1) == shown,
          $sformatf("reset order %0d: STATUS changed without a status word", order));
    split_latency(STATUS_ACKNOWLEDGE_RISE, shown, release_time);

    // read it
    apb(1'b0, ADDR_STATUS, 32'd0, read_data, error);
    check(!error && read_data[1:0] == 2'b11,
          $sformatf("reset order %0d: STATUS read %h after it showed VALID and CONFIGURED", order,
                    read_data));
    settle();
    settle();
  endtask

  // Raise A_TLAST_EARLY, send a word and queue another with two TAG writes, and write the
  // clear a number of cycles after them. Time the clear from the write to the core's flag.
  time clear_latency;
  bit  clear_in_flight;

  task automatic clear_trial(input int unsigned lead, input int unsigned gap);
    time written;
    time cleared;
    int unsigned waited;

    // raise the flag with a_tlast on the first beat
    result_beats = 0;
    result_last = 0;
    early_tlast_beat = 0;
    fork
      send_vector();
      send_matrix();
    join
    early_tlast_beat = -1;
    wait_results(8);
    settle();
    check(u_dut.u_engine_control.error_flags[ERR_A_TLAST_EARLY], "A_TLAST_EARLY not raised");

    // write the clear behind a word in flight
    align_clk(lead);
    clear_events();
    write_register(ADDR_TAG, gap);
    write_register(ADDR_TAG, gap + 1);
    repeat (gap) @(posedge pclk);
    write_register(ADDR_ERROR, 32'(1) << ERR_A_TLAST_EARLY);
    written = last_completion;
    clear_in_flight = word_in_flight;

    // wait for the core's flag, which changes only on a rising edge of clk
    waited = 0;
    while (u_dut.u_engine_control.error_flags[ERR_A_TLAST_EARLY] && waited < 2000) begin
      @(posedge clk);
      #1;
      waited++;
    end
    cleared = $time - 1;
    clear_latency = cleared - written;
    check(waited < 2000, "A_TLAST_EARLY not cleared");
    check(latest(CONFIG_ACKNOWLEDGE_RISE, cleared + 1) == cleared,
          "A_TLAST_EARLY cleared without a configuration word");
    split_latency(CONFIG_ACKNOWLEDGE_RISE, cleared, written);
    settle();
  endtask

  // stop a run that hangs
  initial begin
    #2_000_000_000;
    $display("ctl_top: FAIL, time limit");
    $finish;
  end

  initial begin
    int unsigned edges;

    // both resets for the minimum length
    #70000;
    rst_n = 1'b1;
    presetn = 1'b1;
    while (u_dut.rst) begin
      check(!a_tready && !w_tready && !r_tvalid, "stream open during rst_n");
      @(posedge clk);
    end
    started = 1'b1;
    check(!a_tready, "a_tready high before a configuration word");
    check(!$isunknown({a_tready, w_tready, r_tvalid, r_tlast, apb_pready, apb_pslverr,
                       apb_prdata, scan_out}), "output unknown after reset");
    check(!$isunknown({u_dut.clock_on, u_dut.datapath_rst, u_dut.config_request,
                       u_dut.status_request, u_dut.vector_allow, u_dut.matrix_allow}),
          "control signal unknown after reset");
    settle();
    check(!$isunknown({u_dut.clock_on, u_dut.vector_allow, u_dut.matrix_allow, u_dut.r_ready,
                       u_dut.fetch_blocks_ready, u_dut.status_word}),
          "control signal unknown after configuration");
    $display("ctl_top: out of reset");
    expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS after reset");
    check(!a_tready, "a_tready high with ENABLE = 0");

    // configure and run one vector and matrix
    write_register(ADDR_LENGTH, 32);
    write_register(ADDR_ROWS_TOTAL, 32);
    write_register(ADDR_TAG, 8'h5A);
    write_register(ADDR_CONTROL, 1);
    settle();
    check(!u_dut.clock_on, "root gate open while idle");
    edges = gclk_edges;
    repeat (200) @(posedge clk);
    check(gclk_edges == edges, "gated clock runs while idle");

    $display("ctl_top: vector and matrix");
    fork
      send_vector();
      send_matrix();
    join
    wait_results(8);
    check(result_last == 1 && result_wrong == 0,
          $sformatf("results: %0d last beats, %0d wrong", result_last, result_wrong));
    settle();
    expect_register(ADDR_STATUS, 32'h0000_5A03, "STATUS after the matrix");
    expect_register(ADDR_COUNTS, 32'h0000_0101, "COUNTS after the matrix");
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after the matrix");
    check(!u_dut.clock_on, "root gate open after the matrix");

    // rst_n in mid-traffic, then a clean vector and matrix
    $display("ctl_top: rst_n in mid-traffic");
    fork
      send_vector();
      begin
        repeat (4) @(posedge clk);
        rst_n = 1'b0;
        abort = 1'b1;
      end
    join
    abort = 1'b0;
    #70000;
    rst_n = 1'b1;
    while (u_dut.rst) begin
      @(posedge clk);
    end
    repeat (10) begin
      @(posedge clk);
      check(u_dut.u_engine_control.configured || !(a_tready || w_tready),
            "stream open before the configuration was resent");
    end
    settle();
    expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS after rst_n");
    expect_register(ADDR_LENGTH, 32'd32, "LENGTH kept over rst_n");
    result_beats = 0;
    result_last = 0;
    fork
      send_vector();
      send_matrix();
    join
    wait_results(8);
    check(result_last == 1 && result_wrong == 0, "results after rst_n");
    settle();
    expect_register(ADDR_COUNTS, 32'h0000_0101, "COUNTS after rst_n and a matrix");

    // presetn while a matrix streams; the matrix completes
    $display("ctl_top: presetn in mid-traffic");
    result_beats = 0;
    result_last = 0;
    fork
      begin
        send_vector();
        send_matrix();
      end
      begin
        repeat (20) @(posedge clk);
        presetn = 1'b0;
        #70000;
        presetn = 1'b1;
      end
    join
    wait_results(8);
    check(result_last == 1 && result_wrong == 0, "results across presetn");
    settle();
    expect_register(ADDR_STATUS, 32'h0000_5A03, "STATUS after presetn");
    expect_register(ADDR_COUNTS, 32'h0000_0202, "COUNTS after presetn");
    expect_register(ADDR_LENGTH, 32'd1024, "LENGTH after presetn");
    check(!a_tready, "vector accepted with ENABLE = 0 after presetn");

    // non-finite vector n+1 loaded while matrix n runs; the runtime reads and clears after n
    $display("ctl_top: non-finite flags");
    write_register(ADDR_LENGTH, 32);
    write_register(ADDR_ROWS_TOTAL, 32);
    write_register(ADDR_CONTROL, 1);
    settle();
    check_values = 1'b0;
    result_beats = 0;
    result_last = 0;
    finish_flags.delete();
    ready_limit = 8;
    fork
      begin
        send_vector();
        special_beat = 7;
        send_vector();
        special_beat = -1;
      end
      repeat (2) send_matrix();
    join
    wait_results(8);
    settle();
    expect_register(ADDR_COUNTS, 32'h0000_0304, "COUNTS after matrix n");
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after finite matrix n");
    write_register(ADDR_ERROR, 32'h0000_0030);
    settle();
    ready_limit = '1;
    wait_results(16);
    settle();
    expect_register(ADDR_COUNTS, 32'h0000_0404, "COUNTS after matrix n+1");
    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR after non-finite matrix n+1");
    check(finish_flags.size() == 2 && finish_flags[0] == 2'b00 && finish_flags[1] == 2'b11,
          "flags not raised by the finish of matrix n+1");

    // a NaN weight raises R_NONFINITE alone, and a clear with the gate closed reaches the flags
    check(!u_dut.clock_on, "root gate open while idle");
    write_register(ADDR_ERROR, 32'h0000_0030);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after a clear while idle");
    nan_weight_beat = 30;
    fork
      send_vector();
      send_matrix();
    join
    nan_weight_beat = -1;
    wait_results(24);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after a NaN weight");
    check(!u_dut.clock_on, "root gate open after a flagged matrix");
    write_register(ADDR_ERROR, 32'h0000_0020);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing bit 5 while idle");

    // three matrices wait between their last column and their finish, one beat short of the
    // first finish
    finish_flags.delete();
    ready_limit = 24 + 7;
    fork
      begin
        special_beat = 0;
        send_vector();
        special_beat = -1;
        send_vector();
        special_beat = 3;
        special_value = 16'hFFC0;
        send_vector();
        special_beat = -1;
        special_value = 16'h7F80;
      end
      repeat (3) send_matrix();
    join
    repeat (200) @(posedge clk);
    check(u_dut.u_engine_control.finishing_count == 2'd3, "three matrices not held");
    check(u_dut.u_gemv.u_egress.produced_count == 2'd3, "three produced matrices not held");
    ready_limit = '1;
    wait_results(48);
    settle();
    check(finish_flags.size() == 3 && finish_flags[0] == 2'b11 && finish_flags[1] == 2'b00
          && finish_flags[2] == 2'b11, "flags of three held matrices");
    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR after three held matrices");

    // presetn keeps the flags in the core; rst_n clears them
    presetn = 1'b0;
    #70000;
    presetn = 1'b1;
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR after presetn");
    rst_n = 1'b0;
    #70000;
    rst_n = 1'b1;
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after rst_n");
    check_values = 1'b1;

    // time STATUS to VALID and CONFIGURED after the resets, at both core clocks
    $display("ctl_top: STATUS after the resets");
    show_chain = $test$plusargs("chain");
    foreach (clk_periods[period_index]) begin
      real worst_pclk [4];
      real worst_clk [4];
      time worst_time [4];
      real worst_all_pclk;
      real worst_all_clk;
      int unsigned trials;
      clk_period = clk_periods[period_index];
      worst_pclk = '{default: 0.0};
      worst_clk = '{default: 0.0};
      worst_time = '{default: 0};
      trials = 0;
      for (int order = 0; order < 4; order++) begin
        foreach (release_gaps[gap_index]) begin
          if (order < 2 && gap_index > 0) begin
            break;
          end
          for (int lead_index = 0; lead_index < 4; lead_index++) begin
            foreach (release_phases[phase_index]) begin
              reset_trial(order, order < 2 ? 0 : release_gaps[gap_index],
                          lead_index == 3 ? clk_period - 1 : 1 + lead_index * clk_period / 3,
                          release_phases[phase_index]);
              trials++;
              if (latency_pclk > worst_pclk[order]) begin
                worst_pclk[order] = latency_pclk;
              end
              if (latency_clk > worst_clk[order]) begin
                worst_clk[order] = latency_clk;
              end
              if (reset_latency > worst_time[order]) begin
                worst_time[order] = reset_latency;
              end
            end
          end
        end
      end
      worst_all_pclk = 0.0;
      worst_all_clk = 0.0;
      for (int order = 0; order < 4; order++) begin
        $display("ctl_top:   clk %0d ps, %s: at most %0.2f pclk periods and %0.2f clk cycles, longest %0.1f ns",
                 clk_period, order_names[order], worst_pclk[order], worst_clk[order],
                 real'(worst_time[order]) / 1000.0);
        if (worst_pclk[order] > worst_all_pclk) begin
          worst_all_pclk = worst_pclk[order];
        end
        if (worst_clk[order] > worst_all_clk) begin
          worst_all_clk = worst_clk[order];
        end
      end
      $display("ctl_top:   clk %0d ps, %0d releases: STATUS valid within %0.2f pclk periods and %0.2f clk cycles (limit %0.0f and %0.0f)",
               clk_period, trials, worst_all_pclk, worst_all_clk, VALID_PCLK_LIMIT, VALID_CLK_LIMIT);
      check(worst_all_pclk <= VALID_PCLK_LIMIT && worst_all_clk <= VALID_CLK_LIMIT,
            $sformatf("clk %0d ps: STATUS valid after %0.2f pclk periods and %0.2f clk cycles",
                      clk_period, worst_all_pclk, worst_all_clk));
    end

    // time the ERROR clear behind a word in flight, at both core clocks
    $display("ctl_top: latency of a clear written to ERROR");
    write_register(ADDR_LENGTH, 32);
    write_register(ADDR_ROWS_TOTAL, 32);
    write_register(ADDR_CONTROL, 1);
    settle();
    foreach (clk_periods[period_index]) begin
      real worst_pclk;
      real worst_clk;
      time worst_time;
      int unsigned trials;
      int unsigned in_flight;
      clk_period = clk_periods[period_index];
      worst_pclk = 0.0;
      worst_clk = 0.0;
      worst_time = 0;
      trials = 0;
      in_flight = 0;
      for (int lead_index = 0; lead_index < 8; lead_index++) begin
        for (int gap = 0; gap < 10; gap++) begin
          clear_trial(lead_index == 7 ? clk_period - 1 : 1 + lead_index * clk_period / 7, gap);
          trials++;
          in_flight += int'(clear_in_flight);
          if (latency_pclk > worst_pclk) begin
            worst_pclk = latency_pclk;
          end
          if (latency_clk > worst_clk) begin
            worst_clk = latency_clk;
          end
          if (clear_latency > worst_time) begin
            worst_time = clear_latency;
          end
        end
      end
      $display("ctl_top:   clk %0d ps, %0d clears, %0d behind a word in flight: within %0.2f pclk periods and %0.2f clk cycles, longest %0.1f ns (limit %0.0f and %0.0f)",
               clk_period, trials, in_flight, worst_pclk, worst_clk, real'(worst_time) / 1000.0,
               CLEAR_PCLK_LIMIT, CLEAR_CLK_LIMIT);
      check(in_flight > 0, $sformatf("clk %0d ps: no clear behind a word in flight", clk_period));
      check(worst_pclk <= CLEAR_PCLK_LIMIT && worst_clk <= CLEAR_CLK_LIMIT,
            $sformatf("clk %0d ps: ERROR clear after %0.2f pclk periods and %0.2f clk cycles",
                      clk_period, worst_pclk, worst_clk));
    end

    settle();
    if (errors == 0) begin
      $display("ctl_top: PASS");
    end else begin
      $display("ctl_top: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
