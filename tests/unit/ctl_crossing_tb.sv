// crossing handshake bench

`timescale 1ps/1ps

module ctl_crossing_tb;

  localparam int WIDTH = 32;

  // clocks and resets
  int unsigned source_half = 5000;
  int unsigned destination_half = 455;
  logic source_clk = 1'b0;
  logic destination_clk = 1'b0;
  logic source_reset_n = 1'b0;
  logic destination_reset_n = 1'b0;
  logic source_rst;
  logic destination_rst;

  always #(source_half) source_clk = !source_clk;
  always #(destination_half) destination_clk = !destination_clk;

  // source side
  logic             load = 1'b0;
  logic [WIDTH-1:0] word_in = '0;
  logic             idle;
  logic             request;
  logic [WIDTH-1:0] word;
  logic             acknowledge;

  // destination side
  logic             capture;

  reset_sync u_source_reset (
    .clk    (source_clk),
    .reset_n(source_reset_n),
    .rst    (source_rst)
  );

  reset_sync u_destination_reset (
    .clk    (destination_clk),
    .reset_n(destination_reset_n),
    .rst    (destination_rst)
  );

  handshake_source #(
    .WIDTH(WIDTH)
  ) u_source (
    .clk        (source_clk),
    .rst        (source_rst),
    .load       (load),
    .word_in    (word_in),
    .idle       (idle),
    .request    (request),
    .word       (word),
    .acknowledge(acknowledge)
  );

  handshake_destination u_destination (
    .clk        (destination_clk),
    .rst        (destination_rst),
    .request    (request),
    .acknowledge(acknowledge),
    .capture    (capture)
  );

  // bookkeeping
  int unsigned errors = 0;
  int unsigned sent = 0;
  int unsigned received = 0;
  int          last_sequence = -1;
  logic [WIDTH-1:0] sent_words [int];
  time         last_load_time = 0;
  bit          allow_repeat = 1'b0;
  int          want = 0;
  int unsigned sequence_number = 0;

  // load a word whenever the source is idle and one is wanted
  always @(negedge source_clk) begin
    if (want > 0 && idle && !source_rst) begin
      load <= 1'b1;
      word_in <= {sequence_number[15:0], 16'($urandom)};
    end else begin
      load <= 1'b0;
    end
  end

  always @(posedge source_clk) begin
    if (load && !source_rst) begin
      sent_words[int'(word_in[31:16])] = word_in;
      last_load_time = $time;
      sequence_number++;
      sent++;
      want--;
    end
  end

  // check every captured word
  always @(posedge destination_clk) begin
    if (capture && !destination_rst) begin
      received++;
      if (!sent_words.exists(int'(word[31:16])) || sent_words[int'(word[31:16])] != word) begin
        $error("captured %h was never sent", word);
        errors++;
      end else if (int'(word[31:16]) < last_sequence
                   || (int'(word[31:16]) == last_sequence && !allow_repeat)) begin
        $error("captured %h out of order after %0d", word, last_sequence);
        errors++;
      end
      if ($time - last_load_time < 2 * destination_half) begin
        $error("captured %h only %0t ps after it was loaded", word, $time - last_load_time);
        errors++;
      end
      last_sequence = int'(word[31:16]);
    end
  end

  task automatic wait_idle(input time limit);
    time start;
    start = $time;
    while (!(idle && load == 1'b0 && want == 0 && !request && !acknowledge)) begin
      @(posedge source_clk);
      if ($time - start > limit) begin
        $error("crossing did not return to idle");
        errors++;
        return;
      end
    end
  endtask

  task automatic send_and_check(input int count);
    int first;
    first = int'(sequence_number);
    want = count;
    wait_idle(200_000_000);
    repeat (8) @(posedge destination_clk);
    if (last_sequence != int'(sequence_number) - 1) begin
      $error("words %0d to %0d sent, last captured %0d", first, sequence_number - 1, last_sequence);
      errors++;
    end
  endtask

  task automatic set_clocks(input int unsigned source_period, input int unsigned destination_period);
    source_half = source_period / 2;
    destination_half = destination_period / 2;
    repeat (4) @(posedge source_clk);
  endtask

  // Hold a reset for 64 cycles of the faster clock and 4 of the slower, the minimum.
  function automatic time reset_length();
    int unsigned fast;
    int unsigned slow;
    fast = 2 * ((source_half < destination_half) ? source_half : destination_half);
    slow = 2 * ((source_half < destination_half) ? destination_half : source_half);
    return time'((64 * fast > 4 * slow) ? 64 * fast : 4 * slow);
  endfunction

  task automatic reset_during_transfer(input int kind, input int unsigned offset);
    time length;
    int first_word;
    int unsigned step;
    length = reset_length();
    step = 2 * ((source_half < destination_half) ? source_half : destination_half);
    first_word = int'(sequence_number);

    // start a transfer and reset part way through
    want = 1;
    @(posedge source_clk);
    while (want != 0) begin
      @(posedge source_clk);
    end
    #(offset * step);
    if (kind != 1) begin
      source_reset_n = 1'b0;
    end
    if (kind != 0) begin
      destination_reset_n = 1'b0;
    end
    allow_repeat = 1'b1;
    #(length);
    source_reset_n = 1'b1;
    destination_reset_n = 1'b1;
    repeat (4) @(posedge source_clk);
    repeat (4) @(posedge destination_clk);
    wait_idle(200_000_000);

    // A reset of the destination alone must not lose the word.
    if (kind == 1 && last_sequence != first_word) begin
      $error("word %0d lost at a destination reset, offset %0d", first_word, offset);
      errors++;
    end
    allow_repeat = 1'b0;
    send_and_check(3);
  endtask

  initial begin
    int unsigned periods [6][2] = '{
      '{10000, 909}, '{909, 10000}, '{1000, 1000}, '{1300, 1000}, '{1000, 3100}, '{7100, 2300}
    };
    int unsigned round_trip;

    #(20000);
    source_reset_n = 1'b1;
    destination_reset_n = 1'b1;

    for (int p = 0; p < 6; p++) begin
      set_clocks(periods[p][0], periods[p][1]);
      $display("ctl_crossing: source %0d ps, destination %0d ps", periods[p][0], periods[p][1]);

      // back-to-back words
      send_and_check(40);
      $display("ctl_crossing:   40 words in order, %0d received so far", received);

      // each reset in each cycle of a transfer
      round_trip = 6 * (periods[p][0] + periods[p][1])
                 / ((periods[p][0] < periods[p][1]) ? periods[p][0] : periods[p][1]);
      for (int kind = 0; kind < 3; kind++) begin
        for (int unsigned offset = 0; offset <= round_trip; offset++) begin
          reset_during_transfer(kind, offset);
        end
        $display("ctl_crossing:   %s reset at %0d offsets, errors %0d",
                 (kind == 0) ? "source" : ((kind == 1) ? "destination" : "both"),
                 round_trip + 1, errors);
      end
    end

    $display("ctl_crossing: %0d words sent, %0d captured", sent, received);
    if (errors == 0) begin
      $display("ctl_crossing: PASS");
    end else begin
      $display("ctl_crossing: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
