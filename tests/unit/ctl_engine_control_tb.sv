// engine control bench with both crossings

`timescale 1ps/1ps

module ctl_engine_control_tb;
  import nqg_pkg::*;

  localparam int CONFIG_W = 1 + LENGTH_W + ROWS_TOTAL_W + 32 + 8 + ERROR_W;
  localparam int STATUS_W = 2 + 8 + 8 + 8 + ERROR_W;

  // clocks and resets
  int unsigned clk_half = 454;
  int unsigned pclk_half = 5000;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst;
  logic prst;
  logic gclk;
  logic clock_on;
  logic datapath_rst;

  always #(clk_half) clk = !clk;
  always #(pclk_half) pclk = !pclk;

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // crossings
  logic                config_request;
  logic [CONFIG_W-1:0] config_word;
  logic                config_acknowledge;
  logic                status_request;
  logic [STATUS_W-1:0] status_word;
  logic                status_acknowledge;

  // engine control outputs
  logic                     vector_allow;
  logic                     vector_buffer;
  logic [LENGTH_W-1:0]      cfg_length;
  logic [31:0]              cfg_epsilon;
  logic [1:0]               r_release;
  logic                     matrix_allow;
  logic                     matrix_buffer;
  logic [LENGTH_W-1:0]      matrix_length;
  logic [ROWS_TOTAL_W-1:0]  matrix_rows_total;
  logic [BLOCK_COUNT_W-1:0] blocks_ready;
  logic [ROWS_TOTAL_W-1:0]  cfg_rows_total;
  logic [7:0]               cfg_tag;
  logic                     r_ready;

  // stub datapath, driven as gated-clock registers
  localparam int VECTOR_START = 0;
  localparam int BLOCK_DONE = 1;
  localparam int VECTOR_DONE = 2;
  localparam int A_TLAST_EARLY = 3;
  localparam int A_TLAST_MISSING = 4;
  localparam int MATRIX_START = 5;
  localparam int COLUMNS_DONE = 6;
  localparam int TAIL_DONE = 7;
  localparam int MATRIX_DONE = 8;
  localparam int W_TLAST_EARLY = 9;
  localparam int W_TLAST_MISSING = 10;

  logic [10:0] events = '0;
  logic        tail_buffer = 1'b0;
  logic [1:0]  r_valid = '0;
  logic        front_end_wake = 1'b0;
  logic        front_end_busy = 1'b0;
  logic        gemv_wake = 1'b0;
  logic        gemv_busy = 1'b0;
  logic        scale_write = 1'b0;
  logic        scale_buffer = 1'b0;
  logic [7:0]  scale_data = '0;
  logic        result_nonfinite = 1'b0;

  reset_sync u_core_reset (
    .clk    (clk),
    .reset_n(rst_n),
    .rst    (rst)
  );

  reset_sync u_apb_reset (
    .clk    (pclk),
    .reset_n(presetn),
    .rst    (prst)
  );

  register_file u_register_file (
    .pclk              (pclk),
    .prst              (prst),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .config_request    (config_request),
    .config_word       (config_word),
    .config_acknowledge(config_acknowledge),
    .status_request    (status_request),
    .status_word       (status_word),
    .status_acknowledge(status_acknowledge)
  );

  engine_control u_engine_control (
    .clk               (clk),
    .gclk              (gclk),
    .rst               (rst),
    .config_request    (config_request),
    .config_word       (config_word),
    .config_acknowledge(config_acknowledge),
    .status_request    (status_request),
    .status_word       (status_word),
    .status_acknowledge(status_acknowledge),
    .clock_on          (clock_on),
    .datapath_rst      (datapath_rst),
    .vector_allow      (vector_allow),
    .vector_buffer     (vector_buffer),
    .cfg_length        (cfg_length),
    .cfg_epsilon       (cfg_epsilon),
    .r_release         (r_release),
    .cfg_rows_total    (cfg_rows_total),
    .cfg_tag           (cfg_tag),
    .vector_start      (events[VECTOR_START]),
    .vector_length     (cfg_length),
    .vector_rows_total (cfg_rows_total),
    .vector_tag        (cfg_tag),
    .block_done        (events[BLOCK_DONE]),
    .vector_done       (events[VECTOR_DONE]),
    .a_tlast_early     (events[A_TLAST_EARLY]),
    .a_tlast_missing   (events[A_TLAST_MISSING]),
    .r_valid           (r_valid),
    .front_end_wake    (front_end_wake),
    .front_end_busy    (front_end_busy),
    .scale_write       (scale_write),
    .scale_buffer      (scale_buffer),
    .scale_data        (scale_data),
    .matrix_allow      (matrix_allow),
    .matrix_buffer     (matrix_buffer),
    .matrix_length     (matrix_length),
    .matrix_rows_total (matrix_rows_total),
    .r_ready           (r_ready),
    .fetch_buffer      (matrix_buffer),
    .fetch_allow       (),
    .fetch_length      (),
    .fetch_rows_total  (),
    .fetch_blocks_ready(blocks_ready),
    .matrix_start      (events[MATRIX_START]),
    .columns_done      (events[COLUMNS_DONE]),
    .tail_done         (events[TAIL_DONE]),
    .tail_buffer       (tail_buffer),
    .matrix_done       (events[MATRIX_DONE]),
    .result_nonfinite  (result_nonfinite),
    .w_tlast_early     (events[W_TLAST_EARLY]),
    .w_tlast_missing   (events[W_TLAST_MISSING]),
    .gemv_wake         (gemv_wake),
    .gemv_busy         (gemv_busy)
  );

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (clock_on),
    .test_enable(1'b0),
    .gclk       (gclk)
  );

  int unsigned errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ctl_engine_control: ERROR at %0t ps: %s", $time, message);
      errors++;
    end
  endtask

  // count gated clock edges
  int unsigned gclk_edges = 0;

  always @(posedge gclk) begin
    gclk_edges++;
  end

  // APB master
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) begin
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb(1'b1, address, data, read_data, error);
    check(!error, $sformatf("write %h to %h failed", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb(1'b0, address, 32'd0, read_data, error);
    check(!error, $sformatf("read of %h failed", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] read_data;
    read_register(address, read_data);
    check(read_data == expected, $sformatf("%s: read %h, expected %h", what, read_data, expected));
  endtask

  // Let both crossings finish.
  // Wait for both sides to settle. Stimulus that follows starts 1 ps after the clock edge, so
  // that it never races the registers or the assertions that sample at that edge.
  task automatic settle();
    repeat (16) @(posedge pclk);
    repeat (24) @(posedge clk);
    #1;
  endtask

  // pulse events for one gated clock cycle, with the stub busy meanwhile
  task automatic fire(input logic [10:0] mask);
    #1;
    front_end_busy = 1'b1;
    while (!clock_on) begin
      @(posedge clk);
    end
    @(posedge gclk);
    #1;
    events = mask;
    @(posedge gclk);
    #1;
    events = '0;
    front_end_busy = 1'b0;
    @(posedge clk);
  endtask

  function automatic logic [10:0] bit_of(input int index);
    return 11'(1) << index;
  endfunction

  // a whole vector of the given number of blocks
  task automatic load_vector(input int blocks);
    check(vector_allow, "vector refused");
    fire(bit_of(VECTOR_START));
    for (int b = 0; b < blocks - 1; b++) begin
      fire(bit_of(BLOCK_DONE));
    end
    fire(bit_of(BLOCK_DONE) | bit_of(VECTOR_DONE));
  endtask

  // Pulse an event in the last busy cycle, so the gate may close with it still high.
  task automatic fire_and_close(input logic [10:0] mask);
    #1;
    front_end_busy = 1'b1;
    while (!clock_on) begin
      @(posedge clk);
    end
    @(posedge gclk);
    #1;
    events = mask;
    front_end_busy = 1'b0;
    @(posedge gclk);
    #1;
    events = '0;
    @(posedge clk);
  endtask

  // write one block scale of a buffer, held for two gated cycles as a waiting write would be
  task automatic write_scale(input bit buffer, input logic [7:0] value);
    #1;
    front_end_busy = 1'b1;
    while (!clock_on) begin
      @(posedge clk);
    end
    @(posedge gclk);
    #1;
    scale_write = 1'b1;
    scale_buffer = buffer;
    scale_data = value;
    repeat (2) @(posedge gclk);
    #1;
    scale_write = 1'b0;
    scale_buffer = !buffer;
    scale_data = 8'hFF;
    front_end_busy = 1'b0;
    @(posedge clk);
  endtask

  // a one-block vector with the given block scale
  task automatic load_scaled_vector(input logic [7:0] value);
    bit buffer;
    buffer = vector_buffer;
    check(vector_allow, "vector refused");
    fire(bit_of(VECTOR_START));
    write_scale(buffer, value);
    fire(bit_of(BLOCK_DONE) | bit_of(VECTOR_DONE));
  endtask

  // the finish of a matrix, with the result side's bit for it
  task automatic finish_matrix(input bit nonfinite);
    result_nonfinite = nonfinite;
    fire(bit_of(MATRIX_DONE));
    result_nonfinite = 1'b0;
  endtask

  // A non-finite flag may rise only at the edge that counts a finished matrix.
  logic [ERROR_W-1:0] flags_seen = '0;
  logic [7:0]         finished_seen = '0;

  always @(negedge clk) begin
    logic [ERROR_W-1:0] flags;
    logic [7:0] finished;
    flags = u_engine_control.error_flags;
    finished = u_engine_control.matrices_finished;
    if (rst_n && !rst && (flags[ERR_R_NONFINITE:ERR_X_NONFINITE]
                          & ~flags_seen[ERR_R_NONFINITE:ERR_X_NONFINITE]) != '0) begin
      check(finished != finished_seen, $sformatf("flags %b rose without a finished matrix", flags));
    end
    flags_seen = flags;
    finished_seen = finished;
  end

  // record clears that reach the core while the root gate is closed
  logic [1:0] closed_clears = '0;

  always @(posedge clk) begin
    if (!rst && u_engine_control.config_capture && !clock_on) begin
      closed_clears |= u_engine_control.cfg_clear[ERR_R_NONFINITE:ERR_X_NONFINITE];
    end
  end

  // core copy against the APB registers
  task automatic check_copies(input string when);
    logic [31:0] value;
    read_register(ADDR_LENGTH, value);
    check(cfg_length == value[LENGTH_W-1:0], $sformatf("%s: core LENGTH %0d, APB %0d", when,
                                                       cfg_length, value));
    read_register(ADDR_EPSILON, value);
    check(cfg_epsilon == value, $sformatf("%s: core EPSILON %h, APB %h", when, cfg_epsilon, value));
    read_register(ADDR_CONTROL, value);
    check(u_engine_control.cfg_enable == value[0], $sformatf("%s: core ENABLE differs", when));
    read_register(ADDR_TAG, value);
    check(u_engine_control.cfg_tag == value[7:0], $sformatf("%s: core TAG differs", when));
    read_register(ADDR_STATUS, value);
    check(value[1:0] == 2'b11, $sformatf("%s: STATUS %h", when, value));
  endtask

  task automatic configure(input int length, input int rows_total, input int tag);
    write_register(ADDR_LENGTH, length);
    write_register(ADDR_ROWS_TOTAL, rows_total);
    write_register(ADDR_TAG, tag);
    write_register(ADDR_CONTROL, 32'd1);
    settle();
  endtask

  // reset pins held for the minimum length
  task automatic pulse_resets(input bit core, input bit apb_side);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb_side) begin
      presetn = 1'b0;
    end
    #(64 * 2 * clk_half > 4 * 2 * pclk_half ? 64 * 2 * clk_half : 4 * 2 * pclk_half);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    int unsigned edges;
    int kind;

    #50000;
    rst_n = 1'b1;
    presetn = 1'b1;
    settle();

    // reset state and configuration
    $display("ctl_engine_control: reset and configuration");
    expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS after both resets");
    check(!vector_allow, "vector allowed with ENABLE = 0");
    check(!matrix_allow, "matrix allowed after reset");
    fork
      configure(64, 64, 1);
      begin
        @(posedge config_acknowledge);
        @(posedge clk);
        @(negedge clk);
        check(clock_on, "gate closed while the configuration crossing is busy");
      end
    join
    check(vector_allow, "vector not allowed after configuration");
    check(cfg_length == 13'd64, "core LENGTH");
    check(!clock_on, "gate open while idle");
    edges = gclk_edges;
    repeat (100) @(posedge clk);
    check(gclk_edges == edges, "gated clock runs while idle");

    // first vector into buffer 0
    $display("ctl_engine_control: buffer sequencing");
    fire(bit_of(VECTOR_START));
    check(matrix_allow && matrix_buffer == 1'b0, "matrix not allowed after vector_start");
    check(matrix_length == 13'd64 && matrix_rows_total == 16'd64, "descriptor 0");
    check(blocks_ready == 0, "blocks_ready at start");
    check(!vector_allow, "second vector allowed while the first loads");
    settle();
    check(clock_on, "gate closed while a vector is open");
    fire(bit_of(BLOCK_DONE));
    check(blocks_ready == 1, "blocks_ready after one block");
    fire(bit_of(BLOCK_DONE) | bit_of(VECTOR_DONE));
    check(blocks_ready == 2, "blocks_ready after two blocks");
    check(vector_buffer == 1'b1, "vector_buffer did not toggle");
    check(vector_allow, "buffer 1 not offered");
    check(matrix_allow && matrix_buffer == 1'b0, "matrix of buffer 0 not allowed");
    check(!r_ready, "r_ready before r_valid");
    r_valid[0] = 1'b1;
    @(posedge clk);
    check(r_ready, "r_ready with r_valid of buffer 0");

    // new settings apply to the next vector only
    configure(128, 96, 2);
    check(matrix_length == 13'd64 && matrix_rows_total == 16'd64, "descriptor 0 changed by a write");
    load_vector(4);
    check(!vector_allow, "vector allowed with both buffers loaded");
    check(vector_buffer == 1'b0, "vector_buffer after the second vector");
    settle();
    expect_register(ADDR_STATUS, 32'h0000_0207, "STATUS with two vectors loaded");
    expect_register(ADDR_COUNTS, 32'h0000_0002, "COUNTS with two vectors");

    // matrix 0 runs; its columns free buffer 0
    fire(bit_of(MATRIX_START));
    settle();
    check(clock_on, "gate closed while a matrix is open");
    fire(bit_of(COLUMNS_DONE));
    check(matrix_buffer == 1'b1, "matrix_buffer did not toggle");
    check(matrix_length == 13'd128 && matrix_rows_total == 16'd96, "descriptor 1");
    check(blocks_ready == 4, "blocks_ready of buffer 1");
    check(vector_allow, "buffer 0 not freed at columns_done");
    check(!r_ready, "r_ready of buffer 1 before its r");
    r_valid[1] = 1'b1;
    @(posedge clk);
    check(r_ready, "r_ready of buffer 1");

    // vector 2 into buffer 0 while the tail of matrix 0 is pending
    configure(32, 32, 3);
    load_vector(1);
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    check(matrix_buffer == 1'b0 && matrix_length == 13'd32, "descriptor 0 for vector 2");
    check(blocks_ready == 1, $sformatf("blocks_ready %0d for vector 2", blocks_ready));
    check(!r_ready, "r_ready while the tail of the old matrix in buffer 0 is pending");

    // tail of matrix 0 releases r of buffer 0
    tail_buffer = 1'b0;
    fork
      begin
        fire(bit_of(TAIL_DONE));
      end
      begin
        @(posedge gclk);
        @(negedge clk);
        check(r_release == 2'b01, $sformatf("r_release %b at tail_done of buffer 0", r_release));
      end
    join
    check(r_release == 2'b00, "r_release held");
    check(r_ready, "r_ready after the tail of buffer 0");
    tail_buffer = 1'b1;
    fire(bit_of(TAIL_DONE));
    fire(bit_of(MATRIX_DONE));
    fire(bit_of(MATRIX_DONE));
    settle();
    expect_register(ADDR_COUNTS, 32'h0000_0203, "COUNTS after two matrices");
    expect_register(ADDR_STATUS, 32'h0000_0307, "STATUS with one matrix open");
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b0;
    fire(bit_of(TAIL_DONE));
    fire(bit_of(MATRIX_DONE));
    settle();
    expect_register(ADDR_STATUS, 32'h0000_0303, "STATUS idle");
    expect_register(ADDR_COUNTS, 32'h0000_0303, "COUNTS at the end");
    check(vector_allow && !matrix_allow, "allows when idle");

    // an event in the last cycle before the gate closes counts once
    $display("ctl_engine_control: gate and events");
    load_vector(1);
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b1;
    fire(bit_of(TAIL_DONE));
    fire_and_close(bit_of(MATRIX_DONE) | bit_of(W_TLAST_MISSING));
    settle();
    expect_register(ADDR_COUNTS, 32'h0000_0404, "COUNTS after a pulse in the last open cycle");
    check(!clock_on, "gate open while idle");

    // error flags, clear and a new event in the clear cycle
    $display("ctl_engine_control: error flags");
    fire(bit_of(A_TLAST_EARLY) | bit_of(A_TLAST_MISSING) | bit_of(W_TLAST_EARLY));
    settle();
    expect_register(ADDR_ERROR, 32'h0000_000F, "ERROR after events");
    write_register(ADDR_ERROR, 32'h0000_0005);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_000A, "ERROR after clearing bits 0 and 2");
    front_end_busy = 1'b1;
    fork
      begin
        write_register(ADDR_ERROR, 32'h0000_0002);
      end
      begin
        @(posedge u_engine_control.config_capture);
        @(negedge clk);
        events[A_TLAST_MISSING] = 1'b1;
        @(posedge gclk);
        #1;
        events[A_TLAST_MISSING] = 1'b0;
      end
    join
    front_end_busy = 1'b0;
    settle();
    expect_register(ADDR_ERROR, 32'h0000_000A, "ERROR bit 1 set again in its clear cycle");
    write_register(ADDR_ERROR, 32'h0000_000F);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing all");

    // activity of a unit shows as BUSY
    gemv_busy = 1'b1;
    settle();
    expect_register(ADDR_STATUS, 32'h0000_0307, "STATUS while gemv is busy");
    gemv_busy = 1'b0;
    settle();
    expect_register(ADDR_STATUS, 32'h0000_0303, "STATUS after gemv is idle");

    // wake opens the gate
    gemv_wake = 1'b1;
    @(posedge clk);
    @(posedge clk);
    check(clock_on, "wake did not open the gate");
    #1;
    gemv_wake = 1'b0;
    settle();
    check(!clock_on, "gate stayed open");

    // rst_n alone in mid-traffic
    $display("ctl_engine_control: rst_n alone");
    configure(256, 128, 7);
    fire(bit_of(VECTOR_START));
    fire(bit_of(BLOCK_DONE));
    pulse_resets(1'b1, 1'b0);
    @(posedge clk);
    check(clock_on, "gate closed in reset");
    while (rst) begin
      check(!vector_allow && !matrix_allow, "allow during reset");
      check(clock_on, "gate closed in reset");
      @(posedge clk);
    end
    check(!vector_allow, "vector allowed before the configuration arrived");
    while (!u_engine_control.configured) begin
      check(datapath_rst, "datapath out of reset before the configuration arrived");
      @(posedge clk);
    end
    @(posedge clk);
    @(negedge clk);
    check(!datapath_rst, "datapath held in reset after the configuration arrived");
    settle();
    check(vector_allow, "vector not allowed after the configuration was resent");
    check_copies("after rst_n");
    expect_register(ADDR_COUNTS, 32'h0000_0000, "COUNTS after rst_n");
    expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS after rst_n");
    check(matrix_length == 13'd1024, "descriptor survived rst_n");

    // presetn alone: the core keeps its vectors and gets the reset configuration
    $display("ctl_engine_control: presetn alone");
    fire(bit_of(VECTOR_START));
    pulse_resets(1'b0, 1'b1);
    while (prst) begin
      @(posedge pclk);
    end
    check(!u_register_file.status_valid, "status valid right after presetn");
    check(!datapath_rst, "presetn reset the datapath");
    settle();
    expect_register(ADDR_STATUS, 32'h0000_0707, "STATUS after presetn");
    expect_register(ADDR_COUNTS, 32'h0000_0001, "COUNTS after presetn");
    check(!u_engine_control.cfg_enable, "ENABLE kept after presetn");
    check(cfg_length == 13'd1024, "core LENGTH after presetn");
    check(matrix_allow && matrix_length == 13'd256, "vector lost at presetn");
    fire(bit_of(BLOCK_DONE) | bit_of(VECTOR_DONE));
    check(!vector_allow, "vector allowed with ENABLE = 0");

    // each reset in each cycle of a configuration and status transfer
    $display("ctl_engine_control: resets across transfers");
    for (kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 160; offset += 1) begin
        configure(64 + 32 * (offset % 4), 32, offset);
        fork
          begin
            write_register(ADDR_TAG, 32'h0000_0080 | offset);
          end
          begin
            @(posedge pclk);
            @(posedge pclk);
            repeat (offset) @(posedge clk);
            pulse_resets(kind != 1, kind != 0);
          end
        join
        settle();
        settle();
        check_copies($sformatf("reset kind %0d at offset %0d", kind, offset));
        check(!clock_on || front_end_busy, $sformatf("gate open after kind %0d offset %0d", kind,
                                                     offset));
      end
      $display("ctl_engine_control:   %s at 160 offsets, errors %0d",
               (kind == 0) ? "rst_n" : ((kind == 1) ? "presetn" : "both"), errors);
    end

    // other clock ratios
    $display("ctl_engine_control: clock ratios");
    for (int ratio = 0; ratio < 3; ratio++) begin
      clk_half = (ratio == 0) ? 2000 : ((ratio == 1) ? 5000 : 7300);
      pclk_half = (ratio == 0) ? 5000 : ((ratio == 1) ? 1500 : 2100);
      pulse_resets(1'b1, 1'b1);
      settle();
      settle();
      configure(96, 64, 9 + ratio);
      check_copies($sformatf("ratio %0d", ratio));
      load_vector(3);
      settle();
      expect_register(ADDR_STATUS, 32'h0000_0007 | ((9 + ratio) << 8), "STATUS at another ratio");
      pulse_resets(1'b1, 1'b0);
      settle();
      settle();
      check_copies($sformatf("ratio %0d after rst_n", ratio));
      pulse_resets(1'b0, 1'b1);
      settle();
      settle();
      expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS after presetn at another ratio");
    end

    // non-finite flags from the buffers' scales and the result side
    $display("ctl_engine_control: non-finite flags");
    clk_half = 454;
    pclk_half = 5000;
    pulse_resets(1'b1, 1'b1);
    settle();
    settle();
    configure(32, 32, 5);
    tail_buffer = 1'b0;
    r_valid = 2'b11;

    // vector n finite, vector n+1 non-finite loaded while matrix n runs, and the last column
    // of n+1 in the cycle in which n finishes
    load_scaled_vector(8'h7F);
    fire(bit_of(MATRIX_START));
    load_scaled_vector(8'hFF);
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b0;
    fire(bit_of(TAIL_DONE));
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE) | bit_of(MATRIX_DONE));
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after finite matrix n");
    expect_register(ADDR_COUNTS, 32'h0000_0102, "COUNTS after matrix n");
    tail_buffer = 1'b1;
    fire(bit_of(TAIL_DONE));
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR before matrix n+1 finishes");
    finish_matrix(1'b0);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0010, "ERROR after non-finite matrix n+1");
    expect_register(ADDR_COUNTS, 32'h0000_0202, "COUNTS after matrix n+1");

    // clear with the engine idle and the root gate closed
    check(!clock_on, "gate open while idle");
    write_register(ADDR_ERROR, 32'h0000_0010);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing bit 4 while idle");

    // three matrices between their last column and their finish; the buffer of the first is
    // loaded again before it finishes
    load_scaled_vector(8'hFF);
    load_scaled_vector(8'h10);
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b0;
    fire(bit_of(TAIL_DONE));
    load_scaled_vector(8'h10);
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b1;
    fire(bit_of(TAIL_DONE));
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b0;
    fire(bit_of(TAIL_DONE));
    check(u_engine_control.finishing_count == 2'd3, "three matrices not held");
    finish_matrix(1'b0);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0010, "ERROR after the first of three");
    write_register(ADDR_ERROR, 32'h0000_0030);
    settle();
    finish_matrix(1'b1);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after the second of three");
    write_register(ADDR_ERROR, 32'h0000_0020);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing bit 5");
    finish_matrix(1'b1);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after the third of three");
    expect_register(ADDR_COUNTS, 32'h0000_0505, "COUNTS after five matrices");
    check(!clock_on, "gate open while idle");
    write_register(ADDR_ERROR, 32'h0000_0020);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after clearing bit 5 while idle");
    check(closed_clears == 2'b11, $sformatf("clears %b arrived with the gate closed", closed_clears));

    // a clear and a new event of each flag in one cycle
    load_scaled_vector(8'hFF);
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b1;
    fire(bit_of(TAIL_DONE));
    finish_matrix(1'b1);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR with both flags");
    load_scaled_vector(8'hFF);
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b0;
    fire(bit_of(TAIL_DONE));
    front_end_busy = 1'b1;
    fork
      begin
        write_register(ADDR_ERROR, 32'h0000_0030);
      end
      begin
        @(posedge u_engine_control.config_capture);
        @(negedge clk);
        events[MATRIX_DONE] = 1'b1;
        result_nonfinite = 1'b1;
        @(posedge gclk);
        #1;
        check(u_engine_control.matrices_finished == 8'd7, "matrix not counted in the clear cycle");
        events[MATRIX_DONE] = 1'b0;
        result_nonfinite = 1'b0;
      end
    join
    front_end_busy = 1'b0;
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0030, "ERROR bits 5:4 set again in their clear cycle");
    write_register(ADDR_ERROR, 32'h0000_0020);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0010, "ERROR after clearing bit 5 alone");

    // a finish pulse that waits for the gate counts once
    write_register(ADDR_ERROR, 32'h0000_0010);
    settle();
    load_scaled_vector(8'h00);
    fire(bit_of(MATRIX_START));
    fire(bit_of(COLUMNS_DONE));
    tail_buffer = 1'b1;
    fire(bit_of(TAIL_DONE));
    result_nonfinite = 1'b1;
    fire_and_close(bit_of(MATRIX_DONE));
    result_nonfinite = 1'b0;
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after a finish in the last open cycle");
    expect_register(ADDR_COUNTS, 32'h0000_0808, "COUNTS after eight matrices");
    write_register(ADDR_ERROR, 32'h0000_0010);
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR bit 5 kept by a clear of bit 4");

    // presetn keeps the flags in the core, and the APB side shows them again with the next word
    pulse_resets(1'b0, 1'b1);
    while (prst) begin
      @(posedge pclk);
    end
    @(posedge pclk);
    #1;
    check(u_register_file.status_error == '0, "APB flags kept over presetn");
    check(u_engine_control.error_flags[ERR_R_NONFINITE], "presetn cleared the core's flag");
    settle();
    expect_register(ADDR_ERROR, 32'h0000_0020, "ERROR after presetn and the next status word");

    // rst_n clears them
    pulse_resets(1'b1, 1'b0);
    settle();
    settle();
    check(u_engine_control.error_flags == '0, "flags kept over rst_n");
    expect_register(ADDR_ERROR, 32'h0000_0000, "ERROR after rst_n");

    if (errors == 0) begin
      $display("ctl_engine_control: PASS");
    end else begin
      $display("ctl_engine_control: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
