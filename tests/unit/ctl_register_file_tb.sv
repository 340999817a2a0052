// APB register file bench

`timescale 1ps/1ps

module ctl_register_file_tb;
  import nqg_pkg::*;

  localparam int CONFIG_W = 1 + LENGTH_W + ROWS_TOTAL_W + 32 + 8 + ERROR_W;
  localparam int STATUS_W = 2 + 8 + 8 + 8 + ERROR_W;

  // clocks and resets
  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;
  logic prst;
  logic rst;

  always #5000 pclk = !pclk;
  always #454 clk = !clk;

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
  logic                config_capture;
  logic                status_request;
  logic [STATUS_W-1:0] status_word;
  logic                status_acknowledge;
  logic                status_load = 1'b0;
  logic [STATUS_W-1:0] status_next = '0;
  logic                status_idle;

  reset_sync u_apb_reset (
    .clk    (pclk),
    .reset_n(presetn),
    .rst    (prst)
  );

  reset_sync u_core_reset (
    .clk    (clk),
    .reset_n(rst_n),
    .rst    (rst)
  );

  register_file u_dut (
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

  // core side of both crossings
  handshake_destination u_config_destination (
    .clk        (clk),
    .rst        (rst),
    .request    (config_request),
    .acknowledge(config_acknowledge),
    .capture    (config_capture)
  );

  handshake_source #(
    .WIDTH(STATUS_W)
  ) u_status_source (
    .clk        (clk),
    .rst        (rst),
    .load       (status_load),
    .word_in    (status_next),
    .idle       (status_idle),
    .request    (status_request),
    .word       (status_word),
    .acknowledge(status_acknowledge)
  );

  // record configuration words
  int unsigned         words_received = 0;
  logic [CONFIG_W-1:0] last_config = '0;
  logic [ERROR_W-1:0]  clears_received = '0;

  always @(posedge clk) begin
    if (config_capture && !rst) begin
      words_received++;
      last_config = config_word;
      clears_received = clears_received | {config_word[CONFIG_CLEAR_NONFINITE +: NONFINITE_W],
                                           config_word[CONFIG_CLEAR +: FRAMING_W]};
    end
  end

  int unsigned errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ctl_register_file: ERROR %s", message);
      errors++;
    end
  endtask

  // The registers enter and leave reset a cycle after the synchronizer. apb_pready is held
  // low from the synchronizer's reset until the registers have left theirs, so an access can
  // still complete in the cycle in which only the synchronizer is in reset.
  logic registers_in_reset;
  logic response_held;
  logic prst_seen;

  always @(posedge pclk) begin
    prst_seen <= prst;
  end

  assign registers_in_reset = prst_seen;
  assign response_held = prst || prst_seen;

  // check that no access completes while the registers are in reset
  always @(posedge pclk) begin
    if (pready === 1'b1 && registers_in_reset === 1'b1) begin
      check(1'b0, "apb_pready high in a cycle in which the registers are in reset");
    end
  end

  // one APB transfer, driven on the falling edge
  int reset_cycles;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waits);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    reset_cycles = int'(response_held);
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (!pready) begin
      reset_cycles += int'(response_held);
      @(negedge pclk);
      waits++;
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb(1'b1, address, data, read_data, error, waits);
    check(error == expect_error, $sformatf("write %h to %h: pslverr %b", data, address, error));
    check(waits == 0, $sformatf("write to %h: %0d wait states", address, waits));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected,
                               input bit expect_error);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb(1'b0, address, 32'hDEAD_BEEF, read_data, error, waits);
    check(error == expect_error, $sformatf("read %h: pslverr %b", address, error));
    check(read_data == expected, $sformatf("read %h: %h, expected %h", address, read_data, expected));
    check(waits == 0, $sformatf("read %h: %0d wait states", address, waits));
  endtask

  task automatic send_status(input logic [STATUS_W-1:0] value);
    while (!status_idle) begin
      @(negedge clk);
    end
    @(negedge clk);
    status_next = value;
    status_load = 1'b1;
    @(negedge clk);
    status_load = 1'b0;
    repeat (10) @(posedge pclk);
  endtask

  task automatic settle();
    repeat (12) @(posedge pclk);
  endtask

  function automatic logic [CONFIG_W-1:0] expected_config(
    input logic enable, input logic [12:0] length, input logic [15:0] rows_total,
    input logic [31:0] epsilon, input logic [7:0] tag);
    return {2'b00, enable, length, rows_total, epsilon, tag, 4'b0000};
  endfunction

  // count pclk edges
  int unsigned pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // read-write registers used by the traffic across presetn
  localparam int TRAFFIC_REGISTERS = 5;

  function automatic logic [11:0] traffic_address(input int index);
    case (index)
      0: return ADDR_CONTROL;
      1: return ADDR_LENGTH;
      2: return ADDR_ROWS_TOTAL;
      3: return ADDR_EPSILON;
      default: return ADDR_TAG;
    endcase
  endfunction

  function automatic logic [31:0] traffic_reset_value(input int index);
    case (index)
      0: return 32'd0;
      1: return 32'(LENGTH_RESET);
      2: return 32'(ROWS_TOTAL_RESET);
      3: return EPSILON_RESET;
      default: return 32'd0;
    endcase
  endfunction

  // Keep LENGTH and ROWS_TOTAL in range, so that every write takes effect.
  function automatic logic [31:0] traffic_value(input int index);
    case (index)
      0: return $urandom;
      1: return 32'(32 * $urandom_range(MAX_LENGTH / 32, 1));
      2: return 32'(32 * $urandom_range(2047, 1));
      3: return $urandom;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] traffic_read_value(input int index, input logic [31:0] value);
    case (index)
      0: return {31'd0, value[0]};
      4: return {24'd0, value[7:0]};
      default: return value;
    endcase
  endfunction

  // points of the pclk period at which presetn falls, in ps after the rising edge
  int unsigned traffic_phases [6] = '{1, 2500, 4999, 5001, 7500, 9999};

  function automatic logic [31:0] register_value(input int index);
    case (index)
      0: return {31'd0, u_dut.enable};
      1: return 32'(u_dut.length);
      2: return 32'(u_dut.rows_total);
      3: return u_dut.epsilon;
      default: return {24'd0, u_dut.tag};
    endcase
  endfunction

  // state of the traffic and of presetn
  logic [31:0] traffic_model [TRAFFIC_REGISTERS];
  bit          traffic_on = 1'b0;
  bit          traffic_idle = 1'b1;
  bit          setup_write = 1'b0;
  int unsigned setup_edge = 0;
  bit          pin_low = 1'b0;
  bit          pin_released = 1'b0;
  int unsigned fall_edge = 0;
  int unsigned completions_in_reset = 0;
  int unsigned completions_after_reset = 0;

  task automatic reset_traffic_model();
    for (int index = 0; index < TRAFFIC_REGISTERS; index++) begin
      traffic_model[index] = traffic_reset_value(index);
    end
  endtask

  // Check one completed access against presetn and the model. A read that completes between
  // the fall of presetn and the reset of the registers can return either value.
  task automatic complete_access(input bit write, input int index, input logic [31:0] data,
                                 input logic [31:0] read_data, input logic error,
                                 input int unsigned edge_number);
    int unsigned edges_after_fall;
    logic [31:0] expected;
    expected = traffic_read_value(index, traffic_model[index]);
    check(!error, $sformatf("traffic access to %h: pslverr", traffic_address(index)));
    if (pin_low) begin
      edges_after_fall = edge_number - fall_edge;
      completions_in_reset++;
      check(edges_after_fall < 4,
            $sformatf("access to %h completed at rising edge %0d of pclk after presetn fell",
                      traffic_address(index), edges_after_fall));
      if (!write) begin
        check(read_data == expected || read_data == traffic_reset_value(index),
              $sformatf("read %h at the fall of presetn: %h", traffic_address(index), read_data));
      end
    end else begin
      if (pin_released) begin
        completions_after_reset++;
      end
      if (!write) begin
        check(read_data == expected, $sformatf("traffic read %h: %h, expected %h",
                                               traffic_address(index), read_data, expected));
      end
    end
    if (write) begin
      traffic_model[index] = traffic_read_value(index, data);
    end
  endtask

  // Run accesses back to back, a setup phase on the edge after each completion.
  task automatic drive_traffic();
    int index;
    bit write;
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    int unsigned edge_number;
    int waits;
    int held_cycles;
    traffic_idle = 1'b0;
    while (traffic_on) begin
      index = $urandom_range(TRAFFIC_REGISTERS - 1);
      write = 1'($urandom_range(1));
      data = traffic_value(index);
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = traffic_address(index);
      pwdata = data;
      setup_write = write;
      setup_edge = pclk_edges + 1;
      held_cycles = int'(response_held);
      waits = 0;
      @(negedge pclk);
      penable = 1'b1;
      while (!pready) begin
        held_cycles += int'(response_held);
        @(negedge pclk);
        waits++;
      end
      read_data = prdata;
      error = pslverr;
      edge_number = pclk_edges + 1;
      @(posedge pclk);
      complete_access(write, index, data, read_data, error, edge_number);
      check(waits == held_cycles, $sformatf("traffic access to %h: %0d wait states, %0d cycles held",
                                            traffic_address(index), waits, held_cycles));
      #1;
      psel = 1'b0;
      penable = 1'b0;

      // A write that completed has taken effect, even where the registers reset next cycle.
      if (write) begin
        check(register_value(index) == traffic_read_value(index, data),
              $sformatf("write %h to %h completed and was lost (rising edge %0d after presetn fell)",
                        data, traffic_address(index), edge_number - fall_edge));
      end
    end
    traffic_idle = 1'b1;
  endtask

  // a status word in its field order, flags 5:4 above the configured bit
  function automatic logic [STATUS_W-1:0] status(
    input logic configured, input logic busy, input logic [7:0] tag, input logic [7:0] started,
    input logic [7:0] finished, input logic [ERROR_W-1:0] flags);
    return {flags[5:4], configured, busy, tag, started, finished, flags[3:0]};
  endfunction

  initial begin
    logic [31:0] read_data;
    logic error;
    int waits;
    int unsigned count;

    #100000;
    rst_n = 1'b1;
    #20000;

    // reset values and the word sent after presetn
    presetn = 1'b1;
    check(pready == 1'b0, "pready high in reset");
    settle();
    $display("ctl_register_file: reset values");
    check(words_received == 1, $sformatf("%0d words after presetn", words_received));
    check(last_config == expected_config(1'b0, 13'd1024, 16'd1024, 32'h3727C5AC, 8'd0),
          "reset configuration word");
    read_register(12'h000, 32'd0, 1'b0);
    read_register(12'h004, 32'd1024, 1'b0);
    read_register(12'h008, 32'd1024, 1'b0);
    read_register(12'h00C, 32'h3727C5AC, 1'b0);
    read_register(12'h010, 32'd0, 1'b0);
    read_register(12'h014, 32'd0, 1'b0);
    read_register(12'h018, 32'd0, 1'b0);
    read_register(12'h01C, 32'd0, 1'b0);

    // writes and read-back
    $display("ctl_register_file: writes and read-back");
    write_register(12'h000, 32'hFFFF_FFFF, 1'b0);
    write_register(12'h004, 32'd4096, 1'b0);
    write_register(12'h008, 32'd65504, 1'b0);
    write_register(12'h00C, 32'h3F80_0000, 1'b0);
    write_register(12'h010, 32'h0000_01A5, 1'b0);
    read_register(12'h000, 32'd1, 1'b0);
    read_register(12'h004, 32'd4096, 1'b0);
    read_register(12'h008, 32'd65504, 1'b0);
    read_register(12'h00C, 32'h3F80_0000, 1'b0);
    read_register(12'h010, 32'h0000_00A5, 1'b0);
    read_register(12'h013, 32'h0000_00A5, 1'b0);
    settle();
    check(last_config == expected_config(1'b1, 13'd4096, 16'd65504, 32'h3F80_0000, 8'hA5),
          "configuration after writes");

    // range checks leave the register unchanged
    $display("ctl_register_file: range checks and errors");
    write_register(12'h004, 32'd0, 1'b1);
    write_register(12'h004, 32'd48, 1'b1);
    write_register(12'h004, 32'd4128, 1'b1);
    write_register(12'h004, 32'd8160, 1'b1);
    read_register(12'h004, 32'd4096, 1'b0);
    write_register(12'h004, 32'hFFFF_E020, 1'b0);
    read_register(12'h004, 32'd32, 1'b0);
    write_register(12'h008, 32'd0, 1'b1);
    write_register(12'h008, 32'd1000, 1'b1);
    read_register(12'h008, 32'd65504, 1'b0);
    write_register(12'h008, 32'h0001_0020, 1'b0);
    read_register(12'h008, 32'd32, 1'b0);

    // read-only and unlisted addresses
    count = words_received;
    write_register(12'h018, 32'hFFFF_FFFF, 1'b1);
    write_register(12'h01C, 32'hFFFF_FFFF, 1'b1);
    write_register(12'h020, 32'hFFFF_FFFF, 1'b1);
    write_register(12'hFFC, 32'hFFFF_FFFF, 1'b1);
    read_register(12'h020, 32'd0, 1'b1);
    read_register(12'h800, 32'd0, 1'b1);
    apb(1'b1, 12'h004, 32'd33, read_data, error, waits);
    check(error && read_data == 0, "failed write reads 0");
    settle();
    check(words_received == count, "a failed write sent a configuration word");

    // writes while a word is in flight are merged, and the later value wins
    $display("ctl_register_file: merged writes");
    count = words_received;
    write_register(12'h010, 32'd1, 1'b0);
    write_register(12'h010, 32'd2, 1'b0);
    write_register(12'h010, 32'd3, 1'b0);
    write_register(12'h010, 32'd4, 1'b0);
    settle();
    check(words_received - count == 2, $sformatf("%0d words for 4 writes", words_received - count));
    check(last_config[11:4] == 8'd4, "merged word holds the last tag");

    // error clear requests accumulate into the next word
    $display("ctl_register_file: error clear");
    clears_received = '0;
    write_register(12'h014, 32'h0000_0001, 1'b0);
    write_register(12'h014, 32'h0000_0004, 1'b0);
    write_register(12'h014, 32'hFFFF_FFF8, 1'b0);
    settle();
    check(clears_received == 6'b111101, $sformatf("clears %b", clears_received));
    check(last_config[3:0] == 4'b1100 && last_config[75:74] == 2'b11,
          "a clear request repeated in a later word");
    write_register(12'h000, 32'd1, 1'b0);
    settle();
    check(last_config[3:0] == 4'b0000 && last_config[75:74] == 2'b00,
          "a clear request repeated after it was sent");
    check(last_config[73:4] == expected_config(1'b1, 13'd32, 16'd32, 32'h3F80_0000, 8'd4) >> 4,
          "a clear moved a configuration field");
    clears_received = '0;
    write_register(12'h014, 32'h0000_0020, 1'b0);
    settle();
    check(clears_received == 6'b100000 && last_config[75:74] == 2'b10,
          $sformatf("clear of bit 5 alone: clears %b", clears_received));
    write_register(12'h014, 32'h0000_0010, 1'b0);
    settle();
    check(last_config[75:74] == 2'b01 && last_config[3:0] == 4'b0000, "clear of bit 4 alone");

    // status: nothing shows until a word arrives, then it shows as sent
    $display("ctl_register_file: status words");
    read_register(12'h018, 32'd0, 1'b0);
    count = words_received;
    send_status(status(1'b1, 1'b1, 8'hC3, 8'h12, 8'h34, 6'b001010));
    read_register(12'h018, 32'h0000_C307, 1'b0);
    read_register(12'h01C, 32'h0000_3412, 1'b0);
    read_register(12'h014, 32'h0000_000A, 1'b0);
    check(words_received == count, "configured status caused a configuration word");

    // the non-finite flags read at 5:4 and are not taken for the configured bit
    send_status(status(1'b1, 1'b0, 8'h5C, 8'h21, 8'h43, 6'b100000));
    read_register(12'h014, 32'h0000_0020, 1'b0);
    read_register(12'h018, 32'h0000_5C03, 1'b0);
    read_register(12'h01C, 32'h0000_4321, 1'b0);
    send_status(status(1'b1, 1'b0, 8'h5C, 8'h21, 8'h44, 6'b010001));
    read_register(12'h014, 32'h0000_0011, 1'b0);
    read_register(12'h01C, 32'h0000_4421, 1'b0);
    settle();
    check(words_received == count, "a status with flags 5:4 caused a configuration word");

    // a status with no configuration makes the APB side send one
    send_status(status(1'b0, 1'b0, 8'h00, 8'h00, 8'h00, 6'b110000));
    settle();
    check(words_received == count + 1, "no configuration sent for an unconfigured core");
    check(last_config == expected_config(1'b1, 13'd32, 16'd32, 32'h3F80_0000, 8'd4),
          "resent configuration");
    read_register(12'h018, 32'h0000_0001, 1'b0);
    read_register(12'h014, 32'h0000_0030, 1'b0);

    // presetn alone: values return to reset, status hidden, reset word sent
    $display("ctl_register_file: presetn alone");
    count = words_received;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    settle();
    check(words_received == count + 1, "no word after presetn");
    check(last_config == expected_config(1'b0, 13'd1024, 16'd1024, 32'h3727C5AC, 8'd0),
          "reset configuration after presetn");
    read_register(12'h018, 32'd0, 1'b0);
    read_register(12'h01C, 32'd0, 1'b0);
    read_register(12'h014, 32'd0, 1'b0);

    // an access in each cycle around the end of presetn
    $display("ctl_register_file: accesses at the end of presetn");
    for (int offset = -4; offset <= 3; offset++) begin
      for (int write = 0; write < 2; write++) begin
        write_register(12'h010, 32'h0000_0077, 1'b0);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (6) @(negedge pclk);

        // Setup inside the registers' reset costs a wait state a cycle.
        fork
          begin
            repeat (4) @(negedge pclk);
            presetn = 1'b1;
          end
          begin
            repeat (4 + offset) @(negedge pclk);
            apb(write[0], 12'h010, 32'h0000_0055, read_data, error, waits);
          end
        join
        check(!error, $sformatf("offset %0d: pslverr", offset));
        check(waits == reset_cycles, $sformatf("offset %0d: %0d wait states, %0d cycles in reset",
                                               offset, waits, reset_cycles));
        if (write == 0) begin
          $display("ctl_register_file:   read at offset %0d: %0d wait states", offset, waits);
        end
        if (write == 0) begin
          check(read_data == 0, $sformatf("offset %0d: read %h after reset", offset, read_data));
        end else begin
          read_register(12'h010, 32'h0000_0055, 1'b0);
        end
        settle();
      end
    end

    // First cycle after the registers' reset. Poll on the falling edge, so that the setup
    // does not race the rising edge at which it is sampled.
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    while (registers_in_reset) begin
      @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h00C;
    @(negedge pclk);
    penable = 1'b1;
    check(pready, "no response to a setup in the first cycle after presetn");
    check(prdata == 32'h3727C5AC, $sformatf("read %h in the first cycle after presetn", prdata));
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    settle();

    // presetn in back-to-back traffic, at each phase and cycle of an access
    $display("ctl_register_file: presetn in back-to-back traffic");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    settle();
    reset_traffic_model();
    foreach (traffic_phases[phase_index]) begin
      int unsigned phase_errors;
      int unsigned phase_in_reset;
      int unsigned phase_after_reset;
      phase_errors = errors;
      phase_in_reset = completions_in_reset;
      phase_after_reset = completions_after_reset;
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 0; offset < 2; offset++) begin
          for (int hold = 6; hold <= 7; hold++) begin
            traffic_on = 1'b1;
            fork
              drive_traffic();
            join_none
            repeat (8) @(posedge pclk);

            // wait for the setup phase of a read or a write
            do begin
              @(posedge pclk);
              #1;
            end while (setup_edge != pclk_edges || setup_write != kind[0]);

            // drop presetn in the setup or access cycle
            #(offset * 10000 + traffic_phases[phase_index] - 1);
            presetn = 1'b0;
            pin_low = 1'b1;
            fall_edge = pclk_edges;

            // Hold presetn for 6 or 7 periods. Six cover the minimum of 64 clk cycles, and the
            // seventh moves the release to the other cycle of an access.
            #(hold * 10000);
            presetn = 1'b1;
            pin_low = 1'b0;
            pin_released = 1'b1;
            reset_traffic_model();
            repeat (16) @(posedge pclk);

            // read back every register after the traffic
            traffic_on = 1'b0;
            wait (traffic_idle);
            pin_released = 1'b0;
            for (int index = 0; index < TRAFFIC_REGISTERS; index++) begin
              read_register(traffic_address(index), traffic_read_value(index, traffic_model[index]),
                            1'b0);
            end
            settle();
          end
        end
      end
      $display("ctl_register_file:   presetn %0d ps after an edge: %0d accesses completed with presetn low, %0d after it, %0d errors",
               traffic_phases[phase_index], completions_in_reset - phase_in_reset,
               completions_after_reset - phase_after_reset, errors - phase_errors);
    end

    // back-to-back transfers with no idle cycle
    $display("ctl_register_file: back-to-back transfers");
    fork
      begin
        write_register(12'h00C, 32'h1234_5678, 1'b0);
        read_register(12'h00C, 32'h1234_5678, 1'b0);
        write_register(12'h020, 32'd0, 1'b1);
        read_register(12'h00C, 32'h1234_5678, 1'b0);
      end
    join

    settle();
    if (errors == 0) begin
      $display("ctl_register_file: PASS");
    end else begin
      $display("ctl_register_file: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
