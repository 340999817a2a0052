// top-level control bench

`timescale 1ps/1ps

module ctl_top_tb;
  import nqg_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #454 clk = !clk;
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

  // APB master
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
    @(posedge pclk);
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

  task automatic send_vector();
    for (int beat = 0; beat < 8 && !abort; beat++) begin
      @(negedge clk);
      a_tvalid = 1'b1;
      a_tdata = {4{16'h3F80}};
      if (beat == special_beat) begin
        a_tdata[63:48] = special_value;
      end
      a_tlast = beat == 7;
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

  // stop a run that hangs
  initial begin
    #100_000_000;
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

    settle();
    if (errors == 0) begin
      $display("ctl_top: PASS");
    end else begin
      $display("ctl_top: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
