// leaf clock enable testbench

module clock_enable_tb;

  import nqg_pkg::*;

  localparam int ROW_W = $clog2(ROWS);
  localparam int FIFO_DEPTH = 16;
  localparam int SETTLE_EDGES = 9;
  localparam int NORM_STEPS = 26;
  localparam int NORM_IDLE = 0;
  localparam int NORM_WORK = 1;
  localparam int NORM_HOLD = 2;
  localparam int MAX_ERRORS_SHOWN = 5;

  typedef enum int {
    OPEN_ON_LOAD,
    OPEN_IN_RESET,
    CLOSED_ON_HOLD,
    RANDOM
  } test_t;

  typedef enum int {
    RESULT_ENTRY,
    RESULT_OUTPUT,
    PARTIAL_ROW,
    ROW_SCALE,
    ACTIVATION_SLOT,
    SQUARE_SUM,
    NORM_UNIT,
    VECTOR_DESCRIPTOR,
    UNITS
  } unit_t;

  logic clk = 1'b0;
  logic rst;
  int   cycle;

  // result FIFO entries and output data
  logic result_clock_on;
  logic result_beat_valid;
  logic result_spare_valid;
  logic result_empty;
  logic entry_enable;
  logic output_enable;

  // partial rows
  logic             partial_write;
  logic [ROW_W-1:0] partial_index;
  logic [ROWS-1:0]  row_enable;

  // row scales
  logic header_valid;
  logic gain_enable;

  // activation slots
  logic       low_pending;
  logic       high_pending;
  logic       write_slot;
  logic [1:0] low_enable;
  logic [1:0] high_enable;

  // square sum
  logic ingress_busy;
  logic square_enable;
  int   edges_since_busy;
  int   edges_since_reset;

  // norm unit
  logic       norm_idle;
  logic       norm_holding;
  logic       norm_start;
  logic       norm_buffer;
  logic [1:0] r_valid;
  logic [1:0] r_release;
  logic       norm_enable;

  // vector descriptor
  logic vector_start;
  logic descriptor_enable;

  // results per unit
  test_t test;
  int    checks [UNITS];
  int    errors [UNITS];
  int    free [UNITS];
  int    opened [UNITS];
  int    closed [UNITS];
  int    tests_run;
  int    tests_failed;

  result_entry_clock_enable u_result_entry (
    .rst        (rst),
    .clock_on   (result_clock_on),
    .beat_valid (result_beat_valid),
    .spare_valid(result_spare_valid),
    .empty      (result_empty),
    .enable     (entry_enable)
  );

  result_output_clock_enable u_result_output (
    .rst        (rst),
    .clock_on   (result_clock_on),
    .beat_valid (result_beat_valid),
    .spare_valid(result_spare_valid),
    .empty      (result_empty),
    .enable     (output_enable)
  );

  partial_row_clock_enable #(
    .ROW_W(ROW_W)
  ) u_partial_row (
    .rst        (rst),
    .write      (partial_write),
    .write_index(partial_index),
    .enable     (row_enable)
  );

  row_scale_clock_enable u_row_scale (
    .rst         (rst),
    .header_valid(header_valid),
    .enable      (gain_enable)
  );

  activation_slot_clock_enable u_activation_slot (
    .rst         (rst),
    .low_pending (low_pending),
    .high_pending(high_pending),
    .write_slot  (write_slot),
    .low_enable  (low_enable),
    .high_enable (high_enable)
  );

  square_sum_clock_enable u_square_sum (
    .gclk        (clk),
    .rst         (rst),
    .ingress_busy(ingress_busy),
    .enable      (square_enable)
  );

  norm_unit_clock_enable u_norm_unit (
    .rst      (rst),
    .idle     (norm_idle),
    .holding  (norm_holding),
    .start    (norm_start),
    .buffer   (norm_buffer),
    .r_valid  (r_valid),
    .r_release(r_release),
    .enable   (norm_enable)
  );

  vector_descriptor_clock_enable u_vector_descriptor (
    .rst         (rst),
    .vector_start(vector_start),
    .enable      (descriptor_enable)
  );

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count the edges since the square sum's inputs last moved. The count runs in every cycle,
  // whichever unit is under test, because its counter sees every reset.
  initial begin
    edges_since_busy = 1000;
    edges_since_reset = 0;
  end

  always @(posedge clk) begin
    edges_since_busy <= ingress_busy ? 1 : (edges_since_busy < 1000 ? edges_since_busy + 1 : 1000);
    edges_since_reset <= rst ? 1 : (edges_since_reset < 1000 ? edges_since_reset + 1 : 1000);
  end

  function automatic string unit_name(input unit_t unit);
    case (unit)
      RESULT_ENTRY:      return "result_entry";
      RESULT_OUTPUT:     return "result_output";
      PARTIAL_ROW:       return "partial_row";
      ROW_SCALE:         return "row_scale";
      ACTIVATION_SLOT:   return "activation_slot";
      SQUARE_SUM:        return "square_sum";
      NORM_UNIT:         return "norm_unit";
      VECTOR_DESCRIPTOR: return "vector_descriptor";
      default:           return "unknown";
    endcase
  endfunction

  function automatic string test_name(input test_t kind);
    case (kind)
      OPEN_ON_LOAD:   return "open_on_load";
      OPEN_IN_RESET:  return "open_in_reset";
      CLOSED_ON_HOLD: return "closed_on_hold";
      default:        return "random";
    endcase
  endfunction

  function automatic logic chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic begin_test(input test_t kind);
    test = kind;
    for (int u = 0; u < UNITS; u++) begin
      checks[u] = 0;
      errors[u] = 0;
      free[u] = 0;
      opened[u] = 0;
      closed[u] = 0;
    end
  endtask

  task automatic end_test(input unit_t unit);
    string note;
    tests_run++;
    note = $sformatf(" (%0d open, %0d closed)", opened[unit], closed[unit]);
    if (free[unit] > 0) begin
      note = {note, $sformatf(", %0d cycles left free by the rule", free[unit])};
    end
    if (checks[unit] == 0) begin
      tests_failed++;
      $display("FAIL %s %s: no cycle of this kind was checked", unit_name(unit), test_name(test));
    end else if (errors[unit] != 0) begin
      tests_failed++;
      $display("FAIL %s %s: %0d errors in %0d gate cycles checked%s", unit_name(unit), test_name(test),
               errors[unit], checks[unit], note);
    end else begin
      $display("PASS %s %s: %0d gate cycles checked%s", unit_name(unit), test_name(test),
               checks[unit], note);
    end
  endtask

  // Check one enable against its rule. A cycle in which the rule asks neither for open nor for
  // closed is counted as free. The test in progress picks the cycles that it checks.
  task automatic check(input unit_t unit, input logic enable, input logic must_open,
                       input logic must_close, input string state);
    logic selected;
    case (test)
      OPEN_ON_LOAD:   selected = must_open && !rst;
      OPEN_IN_RESET:  selected = rst;
      CLOSED_ON_HOLD: selected = !rst && !must_open;
      default:        selected = 1'b1;
    endcase
    if (!selected) begin
      return;
    end
    if (!must_open && !must_close) begin
      free[unit]++;
      return;
    end
    checks[unit]++;
    if (must_open) begin
      opened[unit]++;
    end else begin
      closed[unit]++;
    end
    if (enable !== must_open) begin
      errors[unit]++;
      if (errors[unit] <= MAX_ERRORS_SHOWN) begin
        $display("  cycle %0d: %s enable %b, expected %b, with rst %b %s", cycle, unit_name(unit),
                 enable, must_open, rst, state);
      end
    end
  endtask

  // advance to the next cycle's inputs
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Apply one cycle of the result egress. The entries load on a push, which every beat makes
  // unless it passes an empty FIFO straight to the output register. The output data loads when
  // a beat is sent or the spare entry drains into the output register. The rule leaves the
  // output gate free while a full spare entry waits behind a stalled port.
  task automatic result_cycle(input logic reset, input logic clock_on, input logic beat_valid,
                              input logic spare_valid, input logic empty, input logic r_tvalid,
                              input logic r_tready);
    logic  send;
    logic  push;
    logic  drain;
    logic  output_load;
    logic  stalled;
    string state;
    rst = reset;
    result_clock_on = clock_on;
    result_beat_valid = beat_valid;
    result_spare_valid = spare_valid;
    result_empty = empty;
    send = clock_on && !spare_valid && (!empty || beat_valid);
    push = beat_valid && !(send && empty);
    drain = !r_tvalid || r_tready;
    output_load = send || (drain && spare_valid);
    stalled = spare_valid && !drain;
    state = $sformatf("clock_on %b beat_valid %b spare_valid %b empty %b r_tvalid %b r_tready %b",
                      clock_on, beat_valid, spare_valid, empty, r_tvalid, r_tready);
    @(negedge clk);
    check(RESULT_ENTRY, entry_enable, reset || push, !reset && !push, state);
    check(RESULT_OUTPUT, output_enable, reset || output_load, !reset && !output_load && !stalled,
          state);
    step();
  endtask

  task automatic result_sweep();
    for (int pattern = 0; pattern < 128; pattern++) begin
      logic [6:0] bits;
      bits = 7'(pattern);
      // a full spare entry always sits behind a valid output register
      if (bits[3] && !bits[5]) begin
        continue;
      end
      result_cycle(bits[0], bits[1], bits[2], bits[3], bits[4], bits[5], bits[6]);
    end
  endtask

  // drive the enables from a model of the FIFO, the output register and its spare entry
  task automatic result_random(input int cycles);
    int   count;
    logic spare_valid;
    logic r_tvalid;
    logic reset;
    logic clock_on;
    logic beat_valid;
    logic r_tready;
    logic send;
    logic push;
    logic pop;
    logic drain;
    int   reset_left;
    count = 0;
    spare_valid = 1'b0;
    r_tvalid = 1'b0;
    reset_left = 2;
    for (int n = 0; n < cycles; n++) begin
      if (reset_left == 0 && chance(1)) begin
        reset_left = $urandom_range(4, 1);
      end
      reset = reset_left > 0;
      clock_on = chance(90);
      beat_valid = count < FIFO_DEPTH && chance(50);
      r_tready = chance(60);
      result_cycle(reset, clock_on, beat_valid, spare_valid, count == 0, r_tvalid, r_tready);

      // Update the model as the egress does at the edge. The FIFO holds while the root gate
      // is closed, and the output register and spare entry run on the ungated clock.
      send = clock_on && !spare_valid && (count != 0 || beat_valid);
      pop = send && count != 0;
      push = beat_valid && !(send && count == 0);
      drain = !r_tvalid || r_tready;
      if (reset) begin
        count = 0;
        spare_valid = 1'b0;
        r_tvalid = 1'b0;
        reset_left--;
      end else begin
        if (clock_on) begin
          count = count + int'(push) - int'(pop);
        end
        if (drain) begin
          r_tvalid = spare_valid || send;
          spare_valid = 1'b0;
        end else if (send) begin
          spare_valid = 1'b1;
        end
      end
    end
  endtask

  // Apply one cycle of the partial bank. A row loads when it is the written row.
  task automatic partial_cycle(input logic reset, input logic write, input logic [ROW_W-1:0] index);
    string state;
    rst = reset;
    partial_write = write;
    partial_index = index;
    state = $sformatf("write %b write_index %0d", write, index);
    @(negedge clk);
    for (int row = 0; row < ROWS; row++) begin
      logic load;
      load = write && index == ROW_W'(row);
      check(PARTIAL_ROW, row_enable[row], reset || load, !reset && !load,
            $sformatf("%s, row %0d", state, row));
    end
    step();
  endtask

  task automatic partial_sweep();
    for (int reset = 0; reset < 2; reset++) begin
      for (int write = 0; write < 2; write++) begin
        for (int index = 0; index < ROWS; index++) begin
          partial_cycle(1'(reset), 1'(write), ROW_W'(index));
        end
      end
    end
  endtask

  task automatic partial_random(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      partial_cycle(chance(2), chance(50), ROW_W'($urandom_range(ROWS - 1)));
    end
  endtask

  // Apply one cycle of the row scales, which load on a header beat.
  task automatic row_scale_cycle(input logic reset, input logic header);
    rst = reset;
    header_valid = header;
    @(negedge clk);
    check(ROW_SCALE, gain_enable, reset || header, !reset && !header,
          $sformatf("header_valid %b", header));
    step();
  endtask

  // Apply one cycle of the activation slots. The low half of a slot and its scale load when the
  // first half-block read returns into it, the high half on the second.
  task automatic slot_cycle(input logic reset, input logic low, input logic high, input logic slot);
    string state;
    rst = reset;
    low_pending = low;
    high_pending = high;
    write_slot = slot;
    state = $sformatf("low_pending %b high_pending %b write_slot %b", low, high, slot);
    @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      logic low_load;
      logic high_load;
      low_load = low && slot == 1'(s);
      high_load = high && slot == 1'(s);
      check(ACTIVATION_SLOT, low_enable[s], reset || low_load, !reset && !low_load,
            $sformatf("%s, low half of slot %0d", state, s));
      check(ACTIVATION_SLOT, high_enable[s], reset || high_load, !reset && !high_load,
            $sformatf("%s, high half of slot %0d", state, s));
    end
    step();
  endtask

  task automatic slot_sweep();
    for (int pattern = 0; pattern < 16; pattern++) begin
      slot_cycle(pattern[0], pattern[1], pattern[2], pattern[3]);
    end
  endtask

  // drive the slots from a model of the broadcast's fetch, with flushes and resets
  task automatic slot_random(input int cycles);
    logic second_half;
    logic low;
    logic high;
    logic slot;
    logic issue;
    logic reset;
    logic flush;
    second_half = 1'b0;
    low = 1'b0;
    high = 1'b0;
    slot = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      reset = chance(1);
      flush = chance(2);
      slot_cycle(reset, low, high, slot);
      issue = !high && chance(60);
      if (reset || flush) begin
        second_half = 1'b0;
        low = 1'b0;
        high = 1'b0;
        slot = 1'b0;
      end else begin
        if (high) begin
          slot = !slot;
        end
        low = issue && !second_half;
        high = issue && second_half;
        if (issue) begin
          second_half = !second_half;
        end
      end
    end
  endtask

  // Apply one cycle of the square sum. Its stages load in every cycle, and their contents
  // change while the ingress is busy and for nine edges after it was last busy. The gate must
  // be open then and closed after. The rule leaves the nine edges after a reset free.
  task automatic square_cycle(input logic reset, input logic busy);
    logic  must_open;
    logic  must_close;
    string state;
    rst = reset;
    ingress_busy = busy;
    must_open = reset || busy || (edges_since_busy >= 1 && edges_since_busy <= SETTLE_EDGES);
    must_close = !must_open && edges_since_busy > SETTLE_EDGES && edges_since_reset > SETTLE_EDGES;
    state = $sformatf("ingress_busy %b, %0d edges since busy, %0d since reset", busy,
                      edges_since_busy, edges_since_reset);
    @(negedge clk);
    check(SQUARE_SUM, square_enable, must_open, must_close, state);
    step();
  endtask

  task automatic square_idle(input int cycles);
    repeat (cycles) begin
      square_cycle(1'b0, 1'b0);
    end
  endtask

  task automatic square_sweep();
    int lengths [5] = '{1, 2, 3, 12, 40};

    // reset with the ingress busy or idle, then settle
    for (int n = 0; n < 4; n++) begin
      square_cycle(1'b1, 1'(n % 2));
    end
    square_idle(20);

    // a reset of one cycle while the gate is closed, and one longer than the count
    square_cycle(1'b1, 1'b0);
    square_idle(20);
    repeat (SETTLE_EDGES + 3) begin
      square_cycle(1'b1, 1'($urandom_range(1)));
    end
    square_idle(20);

    // busy runs of several lengths
    foreach (lengths[k]) begin
      repeat (lengths[k]) begin
        square_cycle(1'b0, 1'b1);
      end
      square_idle(20);
    end

    // a gap shorter than the count, and one just long enough to close
    square_cycle(1'b0, 1'b1);
    square_idle(SETTLE_EDGES - 1);
    square_cycle(1'b0, 1'b1);
    square_idle(SETTLE_EDGES + 1);
    square_cycle(1'b0, 1'b1);
    square_idle(20);

    // busy during and right after a reset
    repeat (3) begin
      square_cycle(1'b1, 1'b1);
    end
    repeat (2) begin
      square_cycle(1'b0, 1'b1);
    end
    square_idle(20);
  endtask

  task automatic square_random(input int cycles);
    int n;
    n = 0;
    while (n < cycles) begin
      int   length;
      logic reset;
      logic busy;
      reset = chance(3);
      busy = chance(50);
      length = reset ? $urandom_range(3, 1) : $urandom_range(busy ? 15 : 25, 1);
      repeat (length) begin
        square_cycle(reset, busy);
        n++;
      end
    end
  endtask

  // Apply one cycle of the norm unit. A register loads on a start in idle, in every cycle of
  // the computation, on the write of r in hold once its valid bit is clear, and on the release
  // of a valid r.
  task automatic norm_cycle(input logic reset, input int state, input logic start,
                            input logic buffer, input logic [1:0] valid, input logic [1:0] releasing);
    logic  accept;
    logic  write;
    logic  working;
    logic  released;
    logic  load;
    string text;
    rst = reset;
    norm_idle = state == NORM_IDLE;
    norm_holding = state == NORM_HOLD;
    norm_start = start;
    norm_buffer = buffer;
    r_valid = valid;
    r_release = releasing;
    accept = state == NORM_IDLE && start;
    write = state == NORM_HOLD && !valid[buffer];
    working = state == NORM_WORK;
    released = |(releasing & valid);
    load = accept || write || working || released;
    text = $sformatf("state %0d start %b buffer %b r_valid %b r_release %b", state, start,
                     buffer, valid, releasing);
    @(negedge clk);
    check(NORM_UNIT, norm_enable, reset || load, !reset && !load, text);
    step();
  endtask

  task automatic norm_sweep();
    for (int pattern = 0; pattern < 64; pattern++) begin
      logic [5:0] bits;
      bits = 6'(pattern);
      for (int state = NORM_IDLE; state <= NORM_HOLD; state++) begin
        norm_cycle(1'b0, state, bits[0], bits[1], bits[3:2], bits[5:4]);
        norm_cycle(1'b1, state, bits[0], bits[1], bits[3:2], bits[5:4]);
      end
    end
  endtask

  // drive the enable from a model of the unit's control and its valid bits
  task automatic norm_random(input int cycles);
    int         state;
    int         steps_left;
    logic       buffer_held;
    logic [1:0] valid;
    logic       reset;
    logic       start;
    logic       buffer;
    logic [1:0] releasing;
    int         reset_left;
    state = NORM_IDLE;
    steps_left = 0;
    buffer_held = 1'b0;
    valid = 2'b00;
    reset_left = 0;
    for (int n = 0; n < cycles; n++) begin
      if (reset_left == 0 && chance(1)) begin
        reset_left = $urandom_range(3, 1);
      end
      reset = reset_left > 0;
      start = chance(20);
      buffer = chance(50);
      releasing = {chance(4), chance(4)};
      norm_cycle(reset, state, start, buffer_held, valid, releasing);

      // update the model as the unit does at the edge
      if (reset) begin
        state = NORM_IDLE;
        valid = 2'b00;
        reset_left--;
      end else begin
        logic write;
        write = state == NORM_HOLD && !valid[buffer_held];
        valid = valid & ~releasing;
        if (write) begin
          valid[buffer_held] = 1'b1;
        end
        case (state)
          NORM_IDLE: begin
            if (start) begin
              state = NORM_WORK;
              steps_left = NORM_STEPS;
              buffer_held = buffer;
            end
          end
          NORM_WORK: begin
            steps_left--;
            if (steps_left == 0) begin
              state = NORM_HOLD;
            end
          end
          default: begin
            if (write) begin
              state = NORM_IDLE;
            end
          end
        endcase
      end
    end
  endtask

  // Apply one cycle of the front end's descriptor, which loads at a vector start.
  task automatic descriptor_cycle(input logic reset, input logic start);
    rst = reset;
    vector_start = start;
    @(negedge clk);
    check(VECTOR_DESCRIPTOR, descriptor_enable, reset || start, !reset && !start,
          $sformatf("vector_start %b", start));
    step();
  endtask

  // run the four tests of one unit
  task automatic test_unit(input unit_t unit, input int cycles);
    $display("clock_enable: testing %s", unit_name(unit));
    for (int kind = OPEN_ON_LOAD; kind <= RANDOM; kind++) begin
      begin_test(test_t'(kind));
      case (unit)
        RESULT_ENTRY, RESULT_OUTPUT: begin
          if (test == RANDOM) begin
            result_random(cycles);
          end else begin
            result_sweep();
          end
        end
        PARTIAL_ROW: begin
          if (test == RANDOM) begin
            partial_random(cycles);
          end else begin
            partial_sweep();
          end
        end
        ROW_SCALE: begin
          if (test == RANDOM) begin
            repeat (cycles) begin
              row_scale_cycle(chance(2), chance(30));
            end
          end else begin
            for (int pattern = 0; pattern < 4; pattern++) begin
              row_scale_cycle(pattern[0], pattern[1]);
            end
          end
        end
        ACTIVATION_SLOT: begin
          if (test == RANDOM) begin
            slot_random(cycles);
          end else begin
            slot_sweep();
          end
        end
        SQUARE_SUM: begin
          if (test == RANDOM) begin
            square_random(cycles);
          end else begin
            square_sweep();
          end
        end
        NORM_UNIT: begin
          if (test == RANDOM) begin
            norm_random(cycles);
          end else begin
            norm_sweep();
          end
        end
        default: begin
          if (test == RANDOM) begin
            repeat (cycles) begin
              descriptor_cycle(chance(2), chance(30));
            end
          end else begin
            for (int pattern = 0; pattern < 4; pattern++) begin
              descriptor_cycle(pattern[0], pattern[1]);
            end
          end
        end
      endcase
      end_test(unit);
    end
  endtask

  initial begin
    string selected;
    int    seed;
    int    cycles;
    logic  matched;

    if (!$value$plusargs("enable=%s", selected)) selected = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 5000;
    void'($urandom(seed));
    $display("clock_enable: seed %0d, %0d random cycles a unit, enable %s", seed, cycles, selected);

    // start every unit from reset
    rst = 1'b1;
    {result_clock_on, result_beat_valid, result_spare_valid, result_empty} = 4'b0001;
    partial_write = 1'b0;
    partial_index = '0;
    header_valid = 1'b0;
    {low_pending, high_pending, write_slot} = 3'b000;
    ingress_busy = 1'b0;
    {norm_idle, norm_holding, norm_start, norm_buffer} = 4'b1000;
    r_valid = 2'b00;
    r_release = 2'b00;
    vector_start = 1'b0;
    repeat (4) step();

    matched = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (selected == "all" || selected == unit_name(unit_t'(unit))) begin
        matched = 1'b1;
        test_unit(unit_t'(unit), cycles);
      end
    end
    if (!matched) begin
      tests_failed++;
      $display("FAIL clock_enable: no enable module is named %s", selected);
    end

    if (tests_failed != 0) begin
      $fatal(1, "FAIL clock_enable: %0d of %0d tests failed", tests_failed, tests_run);
    end
    $display("PASS clock_enable: %0d tests", tests_run);
    $finish;
  end

endmodule
