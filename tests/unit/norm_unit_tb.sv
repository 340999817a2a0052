// norm unit testbench

module norm_unit_tb;

  import nqg_pkg::*;

  localparam int LATENCY_LIMIT = 40;

  logic                gclk = 1'b0;
  logic                rst;
  logic                start;
  logic [31:0]         sum;
  logic [LENGTH_W-1:0] length;
  logic [31:0]         epsilon;
  logic                buffer;
  logic                ready;
  logic [1:0]          r_release;
  logic [1:0]          r_valid;
  logic [31:0]         r_value0;
  logic [31:0]         r_value1;
  logic                busy;

  logic [31:0] in_sum [$];
  logic [31:0] in_length [$];
  logic [31:0] in_epsilon [$];
  logic [31:0] expected [$];
  int          cycle;
  int          errors;
  int          checked;
  int          latency_seen;

  norm_unit dut (
    .gclk     (gclk),
    .rst      (rst),
    .scan_en  (1'b0),
    .start    (start),
    .sum      (sum),
    .length   (length),
    .epsilon  (epsilon),
    .buffer   (buffer),
    .ready    (ready),
    .r_release(r_release),
    .r_valid  (r_valid),
    .r_value0 (r_value0),
    .r_value1 (r_value1),
    .busy     (busy)
  );

  always #5 gclk = !gclk;

  always @(posedge gclk) begin
    cycle <= cycle + 1;
  end

  // ready and busy are complements at every edge
  always @(negedge gclk) begin
    if (!rst && (ready === busy)) begin
      errors++;
      $display("cycle %0d: ready %0b and busy %0b", cycle, ready, busy);
    end
  end

  function automatic logic [31:0] value_of(input logic which);
    return which ? r_value1 : r_value0;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic step();
    @(posedge gclk);
    #1;
  endtask

  task automatic release_buffer(input logic which);
    r_release[which] = 1'b1;
    step();
    r_release = 2'b00;
  endtask

  // start one case; the inputs stay held until ready returns
  task automatic launch(input int index, input logic which);
    while (!ready) begin
      step();
    end
    sum = in_sum[index];
    length = in_length[index][LENGTH_W-1:0];
    epsilon = in_epsilon[index];
    buffer = which;
    start = 1'b1;
    step();
    start = 1'b0;
    if (ready) begin
      fail("ready still high after start");
    end
  endtask

  // run one case on a free buffer and check the value and the latency
  task automatic run_free(input int index, input logic which);
    int started;
    int waited;
    launch(index, which);
    started = cycle - 1;
    waited = 0;
    while (!r_valid[which] && (waited < 100)) begin
      if (ready) begin
        fail("ready before r was written");
      end
      step();
      waited++;
    end
    if (!r_valid[which]) begin
      fail($sformatf("case %0d: no r after 100 cycles", index));
    end else begin
      if (latency_seen == 0) begin
        latency_seen = cycle - started;
        $display("norm_unit: latency from start to r_valid is %0d cycles", latency_seen);
      end
      if (cycle - started != latency_seen) begin
        fail($sformatf("case %0d: latency %0d, expected %0d", index, cycle - started, latency_seen));
      end
      if (!ready) begin
        fail("ready low after r was written");
      end
      checked++;
      if (value_of(which) !== expected[index]) begin
        fail($sformatf("case %0d: sum %08h d %0d epsilon %08h gave %08h, expected %08h", index, in_sum[index], in_length[index], in_epsilon[index], value_of(which), expected[index]));
      end
    end
  endtask

  // run one case on a buffer whose r is still valid, releasing it after a delay
  task automatic run_held(input int index, input logic which, input int delay);
    logic [31:0] old_value;
    logic [31:0] other_value;
    logic        other_valid;
    old_value = value_of(which);
    other_value = value_of(!which);
    other_valid = r_valid[!which];
    launch(index, which);
    for (int i = 0; i < delay; i++) begin
      if (!r_valid[which] || (value_of(which) !== old_value)) begin
        fail($sformatf("case %0d: buffer %0d overwritten before its release", index, which));
      end
      if (ready || !busy) begin
        fail($sformatf("case %0d: ready while r is held", index));
      end
      step();
    end
    release_buffer(which);
    if (r_valid[which]) begin
      fail($sformatf("case %0d: release did not clear r_valid", index));
    end
    while (!r_valid[which] && (delay < 200)) begin
      step();
      delay++;
    end
    checked++;
    if (value_of(which) !== expected[index]) begin
      fail($sformatf("case %0d held: gave %08h, expected %08h", index, value_of(which), expected[index]));
    end
    if ((r_valid[!which] !== other_valid) || (value_of(!which) !== other_value)) begin
      fail($sformatf("case %0d: the other buffer changed", index));
    end
  endtask

  initial begin
    string path;
    string line;
    int    file;
    logic [31:0] word_sum;
    logic [31:0] word_length;
    logic [31:0] word_epsilon;
    logic [31:0] word_r;
    int    cases;
    int    held;

    // read the vectors, skipping the title line
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/norm_unit.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(line, file));
    while ($fscanf(file, "%h %h %h %h\n", word_sum, word_length, word_epsilon, word_r) == 4) begin
      in_sum.push_back(word_sum);
      in_length.push_back(word_length);
      in_epsilon.push_back(word_epsilon);
      expected.push_back(word_r);
    end
    $fclose(file);
    cases = expected.size();
    $display("norm_unit: %0d cases from %s", cases, path);

    // reset
    cycle = 0;
    errors = 0;
    checked = 0;
    latency_seen = 0;
    held = 0;
    rst = 1'b1;
    start = 1'b0;
    r_release = 2'b00;
    sum = '0;
    length = 13'd1024;
    epsilon = '0;
    buffer = 1'b0;
    repeat (3) step();
    rst = 1'b0;
    step();
    if (!ready || busy || (r_valid !== 2'b00)) begin
      fail("not idle after reset");
    end

    // every case on a free buffer, in alternating buffers
    for (int i = 0; i < cases; i++) begin
      run_free(i, 1'(i));
      release_buffer(1'(i));
      if ((i > 0) && (i % 1000 == 0)) begin
        $display("norm_unit: %0d cases run", i);
      end
    end
    $display("norm_unit: %0d cases on a free buffer, %0d errors", cases, errors);
    if (latency_seen > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d above %0d", latency_seen, LATENCY_LIMIT));
    end

    // hold and release: the target buffer is still valid from the case before
    run_free(0, 1'b0);
    run_free(1, 1'b1);
    for (int i = 2; i < 400; i++) begin
      run_held(i, 1'(i), (i * 7) % 53);
      held++;
    end
    $display("norm_unit: %0d held cases, %0d errors", held, errors);

    // a start while busy is ignored
    release_buffer(1'b0);
    release_buffer(1'b1);
    launch(10, 1'b0);
    sum = 32'h7FC00000;
    start = 1'b1;
    step();
    start = 1'b0;
    sum = in_sum[10];
    while (!r_valid[0]) begin
      step();
    end
    step();
    if ((r_value0 !== expected[10]) || r_valid[1] || busy) begin
      fail("start while busy was not ignored");
    end
    release_buffer(1'b0);

    // reset in mid-computation clears the work and both valid bits
    run_free(3, 1'b1);
    launch(4, 1'b0);
    repeat (12) step();
    rst = 1'b1;
    step();
    rst = 1'b0;
    if (!ready || busy || (r_valid !== 2'b00)) begin
      fail("reset in mid-computation did not return to idle");
    end
    repeat (50) step();
    if (r_valid !== 2'b00) begin
      fail("r written after reset");
    end
    run_free(5, 1'b0);

    if ((errors == 0) && (checked > 0)) begin
      $display("PASS norm_unit: %0d results checked, latency %0d cycles", checked, latency_seen);
    end else begin
      $error("FAIL norm_unit: %0d errors in %0d results", errors, checked);
    end
    $finish;
  end

endmodule
