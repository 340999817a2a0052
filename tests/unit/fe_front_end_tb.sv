// front end unit testbench

`timescale 1ns/1ps

module fe_front_end_tb;
  import nqg_pkg::*;
  import fe_model_pkg::*;

  localparam int VECTORS = 64;
  localparam int KINDS = 10;

  // clocks and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic clock_on;
  logic gclk;
  longint cycle = 0;

  always #0.5 clk = !clk;

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (clock_on),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // front end ports
  logic [63:0]         a_tdata;
  logic                a_tvalid;
  logic                a_tlast;
  logic                a_tready;
  logic                vector_allow;
  logic                vector_buffer;
  logic [LENGTH_W-1:0] cfg_length;
  logic [31:0]         cfg_epsilon;
  logic                vector_start;
  logic                block_done;
  logic                vector_done;
  logic                a_tlast_early;
  logic                a_tlast_missing;
  logic                word_write;
  logic                word_buffer;
  logic [8:0]          word_index;
  logic [63:0]         word_data;
  logic                word_ready;
  logic                scale_write;
  logic [7:0]          scale_address;
  logic [7:0]          scale_data;
  logic                scale_ready;
  logic [1:0]          r_release;
  logic [1:0]          r_valid;
  logic [31:0]         r_value0;
  logic [31:0]         r_value1;
  logic                wake;
  logic                busy;

  // store read ports
  logic                pair_read;
  logic                pair_buffer;
  logic [7:0]          pair_address;
  logic [127:0]        pair_data;
  logic                scale_read;
  logic [7:0]          scale_read_address;
  logic [7:0]          scale_read_data;

  front_end dut (
    .clk            (clk),
    .gclk           (gclk),
    .rst            (rst),
    .port_rst       (rst),
    .scan_en        (scan_en),
    .clock_on       (clock_on),
    .a_tdata        (a_tdata),
    .a_tvalid       (a_tvalid),
    .a_tlast        (a_tlast),
    .a_tready       (a_tready),
    .vector_allow   (vector_allow),
    .vector_buffer  (vector_buffer),
    .cfg_length     (cfg_length),
    .cfg_epsilon    (cfg_epsilon),
    .cfg_rows_total (16'd32),
    .cfg_tag        (8'd0),
    .vector_start   (vector_start),
    .vector_length  (),
    .vector_rows_total(),
    .vector_tag     (),
    .block_done     (block_done),
    .vector_done    (vector_done),
    .a_tlast_early  (a_tlast_early),
    .a_tlast_missing(a_tlast_missing),
    .word_write     (word_write),
    .word_buffer    (word_buffer),
    .word_index     (word_index),
    .word_data      (word_data),
    .word_ready     (word_ready),
    .scale_write    (scale_write),
    .scale_address  (scale_address),
    .scale_data     (scale_data),
    .scale_ready    (scale_ready),
    .r_release      (r_release),
    .r_valid        (r_valid),
    .r_value0       (r_value0),
    .r_value1       (r_value1),
    .wake           (wake),
    .busy           (busy)
  );

  activation_store u_activation_store (
    .gclk        (gclk),
    .rst         (rst),
    .pair_read   (pair_read),
    .pair_buffer (pair_buffer),
    .pair_address(pair_address),
    .pair_data   (pair_data),
    .word_write  (word_write),
    .word_buffer (word_buffer),
    .word_index  (word_index),
    .word_data   (word_data),
    .word_ready  (word_ready)
  );

  scale_store u_scale_store (
    .gclk         (gclk),
    .rst          (rst),
    .scale_read   (scale_read),
    .read_address (scale_read_address),
    .read_data    (scale_read_data),
    .scale_write  (scale_write),
    .write_address(scale_address),
    .write_data   (scale_data),
    .write_ready  (scale_ready)
  );

  // test vectors
  int          vector_count = 0;
  int          vector_length [VECTORS];
  logic [31:0] vector_epsilon [VECTORS];
  bit          vector_full_rate [VECTORS];
  int          vector_gap [VECTORS];
  int          vector_stall [VECTORS];
  bit          vector_early [VECTORS];
  bit          vector_missing [VECTORS];
  logic [15:0] element [VECTORS][4096];
  bit          beat_tlast [VECTORS][1024];
  logic [63:0] expected_word [VECTORS][512];
  logic [7:0]  expected_scale [VECTORS][128];
  bit          expected_nonfinite [VECTORS][128];
  logic [31:0] expected_sum [VECTORS];
  int          block_kind_count [KINDS];

  // progress
  int          errors = 0;
  int          checks = 0;
  int          start_count = 0;
  int          done_vector = 0;
  int          done_block = 0;
  int          norm_count = 0;
  int          release_vector = 0;
  int          verified_blocks [VECTORS];
  bit          aborted [VECTORS];
  longint      last_pin_beat [VECTORS];
  longint      norm_start_cycle [VECTORS];
  int          latency_worst = 0;
  longint      gap_least = 1000000;
  int          take_vector = 0;
  int          resets = 0;
  int          early_pulses [VECTORS];
  int          missing_pulses [VECTORS];
  bit          vector_in_buffer [VECTORS];
  longint      first_take [VECTORS];
  longint      last_take [VECTORS];
  int          take_count [VECTORS];
  int          stall_cycles = 0;
  int          tie_elements = 0;
  int          saturated_elements = 0;
  int          subnormal_elements = 0;

  // read checks
  int         read_queue [$];
  int         read_phase = 0;
  bit         pending_pair [2];
  bit         pending_check [2];
  logic [127:0] pending_expected [2];
  int         pending_block [2];
  bit         pending_scale [2];
  bit         pending_scale_check [2];
  logic [7:0] pending_scale_expected [2];
  int         stall_burst = 0;
  int         stall_target = 0;

  // bench controls
  int          extra_on = 10;
  int          drop_rate = 0;
  string       test_name = "random";

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  function automatic logic [15:0] bf16(input bit sign, input int exponent, input int fraction);
    return {sign, 8'(exponent), 7'(fraction)};
  endfunction

  // keep most block sums inside the FP32 range
  bit moderate = 1'b0;

  function automatic int random_maximum(input int low, input int high);
    if (moderate || $urandom_range(0, 4) != 0) begin
      return $urandom_range((low > 64) ? low : 64, (high < 190) ? high : 190);
    end
    return $urandom_range(low, high);
  endfunction

  function automatic int below(input int maximum, input int distance);
    return (maximum - distance < 1) ? 0 : maximum - distance;
  endfunction

  // build one block of a given kind
  function automatic logic [31:0][15:0] make_block(input int kind);
    logic [31:0][15:0] block;
    int maximum;
    int distance;
    int fraction;
    for (int k = 0; k < 32; k++) begin
      block[k] = 16'd0;
    end
    case (kind)
      0: begin
        maximum = random_maximum(1, 254);
        for (int k = 0; k < 32; k++) begin
          if ($urandom_range(0, 9) == 0) begin
            block[k] = bf16($urandom_range(0, 1), 0, $urandom_range(0, 127));
          end else begin
            block[k] = bf16($urandom_range(0, 1), below(maximum, $urandom_range(0, 24)), $urandom_range(0, 127));
          end
        end
        block[$urandom_range(0, 31)] = bf16($urandom_range(0, 1), maximum, $urandom_range(0, 127));
      end
      1: begin
        // exact halves on the normal and the subnormal path
        maximum = random_maximum(20, 254);
        for (int k = 0; k < 32; k++) begin
          distance = $urandom_range(0, 18);
          case (distance)
            15: fraction = ($urandom_range(0, 3) << 5) | 7'b0010000;
            16: fraction = ($urandom_range(0, 1) << 6) | 7'b0100000;
            17: fraction = 7'b1000000;
            18: fraction = 7'b0000000;
            default: fraction = ($urandom_range(0, 7) << 4) | 7'b0001000;
          endcase
          block[k] = bf16($urandom_range(0, 1), maximum - distance, fraction);
        end
        block[0] = bf16($urandom_range(0, 1), maximum, ($urandom_range(0, 7) << 4) | 7'b0001000);
      end
      2: begin
        maximum = random_maximum(9, 254);
        for (int k = 0; k < 32; k++) begin
          block[k] = bf16($urandom_range(0, 1), below(maximum, $urandom_range(0, 10)), $urandom_range(0, 127));
        end
        for (int k = 0; k < 8; k++) begin
          block[$urandom_range(0, 31)] = bf16($urandom_range(0, 1), maximum, $urandom_range(112, 127));
        end
      end
      3: begin
        maximum = random_maximum(20, 254);
        for (int k = 0; k < 32; k++) begin
          block[k] = bf16($urandom_range(0, 1), maximum - $urandom_range(13, 20), $urandom_range(0, 127));
        end
        block[$urandom_range(0, 31)] = bf16($urandom_range(0, 1), maximum, $urandom_range(0, 127));
      end
      4: begin
        for (int k = 0; k < 32; k++) begin
          block[k] = bf16($urandom_range(0, 1), 0, ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 127));
        end
      end
      5: begin
        maximum = random_maximum(1, 254);
        for (int k = 0; k < 32; k++) begin
          block[k] = bf16($urandom_range(0, 1), below(maximum, $urandom_range(0, 24)), $urandom_range(0, 127));
        end
        block[$urandom_range(0, 31)] = bf16($urandom_range(0, 1), 255, ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 127));
      end
      6: begin
        maximum = $urandom_range(1, 8);
        for (int k = 0; k < 32; k++) begin
          block[k] = bf16($urandom_range(0, 1), $urandom_range(0, maximum), $urandom_range(0, 127));
        end
        block[$urandom_range(0, 31)] = bf16($urandom_range(0, 1), maximum, $urandom_range(0, 127));
      end
      7: begin
        maximum = random_maximum(1, 254);
        for (int k = 0; k < 32; k++) begin
          block[k] = bf16($urandom_range(0, 1), maximum, ($urandom_range(0, 1) == 0) ? 127 : $urandom_range(0, 127));
        end
      end
      8: begin
        for (int k = 0; k < 32; k++) begin
          block[k] = 16'($urandom());
        end
      end
      default: begin
        case ($urandom_range(0, 3))
          0: maximum = 1;
          1: maximum = 254;
          2: maximum = 8;
          default: maximum = 9;
        endcase
        for (int k = 0; k < 32; k++) begin
          block[k] = bf16($urandom_range(0, 1), below(maximum, $urandom_range(0, 30)), $urandom_range(0, 127));
        end
        block[$urandom_range(0, 31)] = bf16($urandom_range(0, 1), maximum, $urandom_range(0, 127));
      end
    endcase
    return block;
  endfunction

  // Cover every scaled exponent from -12 to 8 with every fraction, twice: once with a
  // block maximum of 100 and once below 8, where the scale is zero.
  function automatic logic [31:0][15:0] sweep_block(input int index);
    logic [31:0][15:0] block;
    int combination;
    int maximum;
    int span;
    maximum = (index < 87) ? 100 : 7;
    span = (index < 87) ? 21 : 7;
    block[0] = bf16(index % 2, maximum, (index * 37) % 128);
    for (int k = 1; k < 32; k++) begin
      combination = ((index < 87) ? index : index - 87) * 31 + k - 1;
      combination = combination % (span * 128);
      block[k] = bf16(k % 2, maximum - combination / 128, combination % 128);
    end
    return block;
  endfunction

  // compute the expected stores and sum of a vector
  task automatic finish_vector(input int id);
    logic [31:0][15:0] block;
    int                maximum;
    bit                nonfinite;
    logic [7:0]        scale;
    longint unsigned   square;
    logic [31:0]       total;
    logic [7:0]        code;
    total = 32'h0;
    for (int b = 0; b < vector_length[id] / 32; b++) begin
      for (int k = 0; k < 32; k++) begin
        block[k] = element[id][32*b+k];
      end
      block_scale(block, maximum, nonfinite, scale);
      expected_scale[id][b] = scale;
      expected_nonfinite[id][b] = nonfinite;
      for (int k = 0; k < 32; k++) begin
        code = quantize_element(block[k], int'(scale));
        expected_word[id][4*b+k/8][8*(k%8) +: 8] = code;
        if (!nonfinite && block[k][14:7] != 0) begin
          if (code[6:0] == 7'h7E && block[k][14:7] == 8'(maximum) && int'(scale) == maximum - 8
              && block[k][6:4] == 3'd7) begin
            saturated_elements++;
          end
          if (code[6:3] == 0 && code[2:0] != 0) begin
            subnormal_elements++;
          end
          if (block[k][3:0] == 4'b1000) begin
            tie_elements++;
          end
        end
      end
      square = block_square_sum(block, maximum);
      if (!nonfinite && square >= (64'd1 << 48)) begin
        fail($sformatf("model block sum exceeds 48 bits in vector %0d", id));
      end
      total = fp32_add_model(total, fixed_to_fp32_model(square, 2 * maximum - 295, nonfinite));
    end
    expected_sum[id] = total;
  endtask

  // add a vector with blocks of the given kinds
  task automatic add_vector(input int length, input int kind, input bit full_rate, input int gap,
                            input int stall, input int tlast_mode);
    int id;
    logic [31:0][15:0] block;
    int block_kind;
    id = vector_count;
    vector_count++;
    vector_length[id] = length;
    vector_epsilon[id] = $urandom();
    vector_full_rate[id] = full_rate;
    vector_gap[id] = gap;
    vector_stall[id] = stall;
    for (int b = 0; b < length / 32; b++) begin
      if (kind == -2) begin
        block = sweep_block(b);
      end else if (kind == -3) begin
        // finite blocks with maxima that keep the sum in range
        moderate = 1'b1;
        case ($urandom_range(0, 5))
          0: block_kind = 0;
          1: block_kind = 1;
          2: block_kind = 2;
          3: block_kind = 3;
          4: block_kind = 7;
          default: block_kind = ($urandom_range(0, 1) == 0) ? 4 : 6;
        endcase
        block_kind_count[block_kind]++;
        block = make_block(block_kind);
        moderate = 1'b0;
      end else begin
        block_kind = (kind < 0) ? $urandom_range(0, KINDS - 1) : kind;
        block_kind_count[block_kind]++;
        block = make_block(block_kind);
      end
      for (int k = 0; k < 32; k++) begin
        element[id][32*b+k] = block[k];
      end
    end
    for (int j = 0; j < length / 4; j++) begin
      beat_tlast[id][j] = (j == length / 4 - 1);
    end
    // tlast modes: 1 early once, 2 early several times, 3 missing, 4 early and missing
    if (tlast_mode == 1 || tlast_mode == 4) begin
      beat_tlast[id][$urandom_range(0, length / 4 - 2)] = 1'b1;
    end
    if (tlast_mode == 2) begin
      for (int j = 0; j < length / 4 - 1; j++) begin
        beat_tlast[id][j] = $urandom_range(0, 3) == 0;
      end
      beat_tlast[id][0] = 1'b1;
    end
    if (tlast_mode == 3 || tlast_mode == 4) begin
      beat_tlast[id][length / 4 - 1] = 1'b0;
    end
    vector_early[id] = 1'b0;
    for (int j = 0; j < length / 4 - 1; j++) begin
      vector_early[id] |= beat_tlast[id][j];
    end
    vector_missing[id] = !beat_tlast[id][length / 4 - 1];
    finish_vector(id);
  endtask

  function automatic int random_length();
    case ($urandom_range(0, 5))
      0: return 32;
      1: return 64;
      2: return 32 * $urandom_range(1, 8);
      3: return 32 * $urandom_range(1, 32);
      4: return 32 * $urandom_range(1, 128);
      default: return 32 * $urandom_range(2, 16);
    endcase
  endfunction

  // plan the test
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("front end bench: test %s, seed %0d", test_name, seed);
    case (test_name)
      "directed": begin
        add_vector(4096, -2, 0, 0, 10, 0);
        add_vector(32, 1, 0, 0, 0, 0);
        add_vector(64, 2, 0, 10, 20, 1);
        add_vector(96, 3, 0, 0, 20, 0);
        add_vector(64, 4, 0, 0, 0, 3);
        add_vector(128, 5, 0, 0, 0, 0);
        add_vector(128, 6, 0, 30, 30, 2);
        add_vector(256, 7, 0, 0, 0, 4);
        add_vector(256, 9, 0, 0, 10, 0);
        add_vector(1024, -1, 0, 20, 20, 0);
        add_vector(2048, -3, 0, 0, 10, 0);
        add_vector(64, -3, 0, 0, 0, 0);
        add_vector(512, 1, 0, 0, 40, 0);
        add_vector(512, 2, 0, 0, 0, 0);
        add_vector(512, 3, 0, 0, 0, 0);
        extra_on = 20;
      end
      "fullrate": begin
        for (int v = 0; v < 16; v++) begin
          add_vector((v % 4 == 0) ? 32 : random_length(), (v % 2 == 0) ? -3 : -1, 1, 0, 0, 0);
        end
        add_vector(4096, -1, 1, 0, 0, 0);
        extra_on = 0;
      end
      "stall": begin
        for (int v = 0; v < 12; v++) begin
          add_vector(random_length(), -3, 0, 0, 60, $urandom_range(0, 4));
        end
        extra_on = 5;
      end
      "reset": begin
        for (int v = 0; v < 24; v++) begin
          if ($urandom_range(0, 1) == 0) begin
            add_vector(random_length(), -3, 1, 0, 0, $urandom_range(0, 4));
          end else begin
            add_vector(random_length(), -3, 0, $urandom_range(0, 50), $urandom_range(0, 30), $urandom_range(0, 4));
          end
        end
        resets = 5;
      end
      "gating": begin
        for (int v = 0; v < 16; v++) begin
          add_vector(random_length(), -1, 0, $urandom_range(0, 90), $urandom_range(0, 30), $urandom_range(0, 4));
        end
        extra_on = 0;
        drop_rate = 15;
      end
      default: begin
        for (int v = 0; v < 40; v++) begin
          add_vector(random_length(), ($urandom_range(0, 1) == 0) ? -3 : -1, 0, $urandom_range(0, 1) * $urandom_range(0, 80),
                     $urandom_range(0, 1) * $urandom_range(0, 40),
                     ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : 0);
        end
      end
    endcase
    $display("front end bench: %0d vectors planned", vector_count);
  end

  // reset
  initial begin
    cfg_length = 13'd1024;
    cfg_epsilon = 32'h3727C5AC;
    repeat (8) @(posedge clk);
    cfg_length = 13'(vector_length[0]);
    cfg_epsilon = vector_epsilon[0];
    repeat (4) @(posedge clk);
    rst = 1'b0;
  end

  // resets in mid-traffic, each with an access in its first cycle after
  initial begin
    wait (!rst);
    for (int r = 0; r < resets; r++) begin
      repeat ($urandom_range(20, 1500)) @(posedge clk);
      $display("[%0d] reset", cycle);
      rst = 1'b1;
      repeat ($urandom_range(2, 12)) @(posedge clk);
      rst = 1'b0;
    end
  end

  // root gate enable, as the engine would drive it, with optional extra cycles and drops
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      clock_on <= 1'b1;
    end else begin
      clock_on <= (wake || busy || bench_busy() || ($urandom_range(0, 99) < extra_on))
               && !($urandom_range(0, 99) < drop_rate);
    end
  end

  // source of activation beats
  int source_vector = 0;
  int source_beat = 0;

  always @(posedge clk) begin
    if (rst) begin
      a_tvalid <= 1'b0;
      a_tdata <= '0;
      a_tlast <= 1'b0;

      // A reset loses every vector in flight, so the source goes on at the next one.
      if (source_beat != 0) begin
        source_vector++;
        source_beat = 0;
      end
      for (int v = release_vector; v < source_vector; v++) begin
        aborted[v] = 1'b1;
      end
      start_count = source_vector;
      done_vector = source_vector;
      norm_count = source_vector;
      release_vector = source_vector;
      take_vector = source_vector;
      if (source_vector < vector_count) begin
        take_count[source_vector] = 0;
      end
    end else begin
      if (a_tvalid && a_tready) begin
        if (source_beat == vector_length[source_vector] / 4 - 1) begin
          last_pin_beat[source_vector] = cycle;
          source_vector++;
          source_beat = 0;
        end else begin
          source_beat++;
        end
      end
      if (!a_tvalid || a_tready) begin
        if (source_vector < vector_count
            && (vector_full_rate[source_vector] || $urandom_range(0, 99) >= vector_gap[source_vector])) begin
          a_tvalid <= 1'b1;
          a_tdata <= {element[source_vector][4*source_beat+3], element[source_vector][4*source_beat+2],
                      element[source_vector][4*source_beat+1], element[source_vector][4*source_beat]};
          a_tlast <= beat_tlast[source_vector][source_beat];
        end else begin
          a_tvalid <= 1'b0;
          a_tdata <= 64'($urandom()) << 32 | 64'($urandom());
          a_tlast <= $urandom_range(0, 1);
        end
      end
    end
  end

  // measure the take rate of each vector

  always @(posedge clk) begin
    if (!rst && dut.u_ingress.take) begin
      if (take_count[take_vector] == 0) begin
        first_take[take_vector] = cycle;
      end
      take_count[take_vector]++;
      last_take[take_vector] = cycle;
      if (take_count[take_vector] == vector_length[take_vector] / 4) begin
        take_vector++;
      end
    end
    if (!rst && $isunknown({a_tready, vector_start, block_done, vector_done, a_tlast_early, a_tlast_missing,
                            word_write, scale_write, r_valid, wake, busy})) begin
      fail("control output unknown after reset");
    end
  end

  // engine: buffers, configuration and release
  logic [1:0] loaded;
  int         release_stage = 0;
  logic [1:0] r_valid_seen = '0;
  bit         r_measured [VECTORS];
  int         release_timer = 0;
  int         scramble = 0;
  bit         configured = 1'b0;

  assign vector_allow = configured && !loaded[vector_buffer];

  function automatic bit bench_busy();
    return read_queue.size() != 0 || pending_pair[0] || pending_pair[1] || release_vector < start_count;
  endfunction

  always @(posedge gclk) begin
    if (rst) begin
      vector_buffer <= 1'b0;
      loaded <= '0;
      r_release <= '0;
      configured <= 1'b1;
      done_block = 0;
      scramble = 0;
      release_stage = 0;
      if (source_vector < vector_count) begin
        cfg_length <= 13'(vector_length[source_vector]);
        cfg_epsilon <= vector_epsilon[source_vector];
      end
    end else begin
      r_release <= '0;

      // vector starts and descriptors
      if (vector_start) begin
        if (start_count >= vector_count) begin
          fail("vector_start with no vector sent");
        end else begin
          if (cfg_length != 13'(vector_length[start_count])) begin
            fail("bench configuration out of step");
          end
          vector_in_buffer[start_count] = vector_buffer;
          if (loaded[vector_buffer]) begin
            fail("vector_start into a loaded buffer");
          end
          loaded[vector_buffer] <= 1'b1;
          $display("[%0d] vector %0d starts: length %0d, buffer %0d", cycle, start_count,
                   vector_length[start_count], vector_buffer);
          start_count++;
          scramble = 3;
        end
      end
      if (scramble > 0) begin
        scramble--;
        if (scramble == 0) begin
          cfg_length <= 13'(vector_length[(start_count < vector_count) ? start_count : 0]);
          cfg_epsilon <= vector_epsilon[(start_count < vector_count) ? start_count : 0];
        end else begin
          cfg_length <= 13'($urandom());
          cfg_epsilon <= $urandom();
        end
      end

      // tlast flags belong to the vector that started last
      if (a_tlast_early) begin
        early_pulses[start_count - 1]++;
      end
      if (a_tlast_missing) begin
        missing_pulses[start_count - 1]++;
      end

      // block and vector completion
      if (block_done) begin
        read_queue.push_back(done_vector * 256 + done_block);
        if (vector_done != (done_block == vector_length[done_vector] / 32 - 1)) begin
          fail($sformatf("vector_done %0d at block %0d of vector %0d", vector_done, done_block, done_vector));
        end
        if (done_block == vector_length[done_vector] / 32 - 1) begin
          $display("[%0d] vector %0d done", cycle, done_vector);
          done_vector++;
          done_block = 0;
        end else begin
          done_block++;
        end
      end else if (vector_done) begin
        fail("vector_done without block_done");
      end
      if (vector_done) begin
        vector_buffer <= !vector_buffer;
      end

      // norm requests
      if (dut.u_norm.start) begin
        if (norm_count >= start_count) begin
          fail("norm start ahead of its vector");
        end
        if (dut.u_norm.sum !== expected_sum[norm_count]) begin
          fail($sformatf("vector %0d sum %08h, expected %08h", norm_count, dut.u_norm.sum, expected_sum[norm_count]));
        end else begin
          $display("[%0d] vector %0d sum %08h", cycle, norm_count, dut.u_norm.sum);
        end
        if (dut.u_norm.length !== 13'(vector_length[norm_count])) begin
          fail($sformatf("vector %0d norm length %0d", norm_count, dut.u_norm.length));
        end
        if (dut.u_norm.epsilon !== vector_epsilon[norm_count]) begin
          fail($sformatf("vector %0d norm epsilon %08h", norm_count, dut.u_norm.epsilon));
        end
        if (dut.u_norm.buffer !== vector_in_buffer[norm_count]) begin
          fail($sformatf("vector %0d norm buffer %0d", norm_count, dut.u_norm.buffer));
        end
        checks += 4;
        norm_start_cycle[norm_count] = cycle;
        norm_count++;
      end

      // measure the time from the last beat on the pins to r
      for (int b = 0; b < 2; b++) begin
        if (r_valid[b] && !r_valid_seen[b]) begin
          for (int v = release_vector; v < norm_count; v++) begin
            if (vector_in_buffer[v] == b[0] && !r_measured[v]) begin
              r_measured[v] = 1'b1;
              $display("[%0d] vector %0d: sum at the norm unit %0d cycles and r %0d cycles after its last beat",
                       cycle, v, norm_start_cycle[v] - last_pin_beat[v], cycle - last_pin_beat[v]);
              if (int'(norm_start_cycle[v] - last_pin_beat[v]) > latency_worst) begin
                latency_worst = int'(norm_start_cycle[v] - last_pin_beat[v]);
              end
              break;
            end
          end
        end
      end
      r_valid_seen = r_valid;

      // release the oldest vector once it is checked and its r is in
      case (release_stage)
        0: begin
          if (release_vector < done_vector && norm_count > release_vector
              && verified_blocks[release_vector] == vector_length[release_vector] / 32
              && r_valid[vector_in_buffer[release_vector]]) begin
            release_stage = 1;
            release_timer = $urandom_range(0, 40);
          end
        end
        1: begin
          if (release_timer == 0) begin
            loaded[vector_in_buffer[release_vector]] <= 1'b0;
            release_stage = 2;
            release_timer = $urandom_range(0, 40);
          end else begin
            release_timer--;
          end
        end
        default: begin
          if (release_timer == 0) begin
            r_release[vector_in_buffer[release_vector]] <= 1'b1;
            release_vector++;
            release_stage = 0;
          end else begin
            release_timer--;
          end
        end
      endcase
    end
  end

  // reads as the GEMV makes them: checks of finished blocks, and stall reads

  always @(posedge gclk) begin
    int entry;
    int id;
    int block;
    int loading_id;
    if (rst) begin
      pair_read <= 1'b0;
      scale_read <= 1'b0;
      pending_pair = '{0, 0};
      pending_scale = '{0, 0};
      read_queue.delete();
      read_phase = 0;
      stall_burst = 0;
    end else begin
      // check the data of reads made two edges ago
      if (pending_pair[1]) begin
        if (pending_check[1]) begin
          checks++;
          if (pair_data !== pending_expected[1]) begin
            fail($sformatf("pair data %032h, expected %032h (block %0d)", pair_data, pending_expected[1],
                           pending_block[1]));
          end
        end
      end else if (pair_data !== '0) begin
        fail("pair data not zero outside a read");
      end
      if (pending_scale[1]) begin
        if (pending_scale_check[1]) begin
          checks++;
          if (scale_read_data !== pending_scale_expected[1]) begin
            fail($sformatf("scale %02h, expected %02h (block %0d)", scale_read_data,
                           pending_scale_expected[1], pending_block[1]));
          end
        end
      end else if (scale_read_data !== '0) begin
        fail("scale data not zero outside a read");
      end
      if (pending_scale[1] && pending_scale_check[1]) begin
        verified_blocks[pending_block[1] / 256]++;
      end
      pending_pair[1] = pending_pair[0];
      pending_check[1] = pending_check[0];
      pending_expected[1] = pending_expected[0];
      pending_block[1] = pending_block[0];
      pending_scale[1] = pending_scale[0];
      pending_scale_check[1] = pending_scale_check[0];
      pending_scale_expected[1] = pending_scale_expected[0];

      // issue the next reads
      pending_pair[0] = 1'b0;
      pending_check[0] = 1'b0;
      pending_scale[0] = 1'b0;
      pending_scale_check[0] = 1'b0;
      pair_read <= 1'b0;
      scale_read <= 1'b0;
      loading_id = (start_count > 0) ? start_count - 1 : 0;
      if (read_queue.size() != 0) begin
        entry = read_queue[0];
        id = entry / 256;
        block = entry % 256;
        pair_read <= 1'b1;
        pair_buffer <= vector_in_buffer[id];
        pair_address <= 8'(2 * block + read_phase);
        pending_pair[0] = 1'b1;
        pending_check[0] = !expected_nonfinite[id][block];
        pending_expected[0] = {expected_word[id][4*block+2*read_phase+1], expected_word[id][4*block+2*read_phase]};
        pending_block[0] = entry;
        if (read_phase == 0) begin
          scale_read <= 1'b1;
          scale_read_address <= {vector_in_buffer[id], 7'(block)};
          pending_scale[0] = 1'b1;
          pending_scale_check[0] = 1'b1;
          pending_scale_expected[0] = expected_scale[id][block];
          read_phase = 1;
        end else begin
          read_phase = 0;
          void'(read_queue.pop_front());
        end
      end else if (stall_burst > 0 || $urandom_range(0, 99) < vector_stall[loading_id]) begin
        if (stall_burst == 0) begin
          stall_burst = $urandom_range(1, 6);
          stall_target = $urandom_range(0, 3);
        end
        stall_burst--;
        if (stall_target != 1) begin
          pair_read <= 1'b1;
          pair_buffer <= (stall_target == 3) ? !vector_buffer : vector_buffer;
          pair_address <= 8'($urandom());
          pending_pair[0] = 1'b1;
        end
        if (stall_target != 0) begin
          scale_read <= 1'b1;
          scale_read_address <= 8'($urandom());
          pending_scale[0] = 1'b1;
        end
      end
      if (word_write && !word_ready) begin
        stall_cycles++;
      end
      if (word_ready != !(pair_read && pair_buffer == word_buffer)) begin
        fail("word_ready does not follow the pair read");
      end
      if (scale_ready != !scale_read) begin
        fail("scale write ready does not follow the scale read");
      end
    end
  end

  // finish
  initial begin
    longint limit;
    wait (vector_count > 0);
    limit = 0;
    for (int v = 0; v < vector_count; v++) begin
      limit += 200 + 4 * vector_length[v];
    end
    limit = limit * ((drop_rate > 0) ? 3 : 1) + 2000;
    while (release_vector < vector_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (release_vector < vector_count) begin
      fail($sformatf("timeout: %0d started, %0d done, %0d normed, %0d released of %0d",
                     start_count, done_vector, norm_count, release_vector, vector_count));
    end
    if (busy || wake) begin
      fail("front end still busy at the end");
    end
    for (int v = 0; v < vector_count; v++) begin
      if (aborted[v]) begin
        continue;
      end
      checks += 2;
      if (early_pulses[v] != int'(vector_early[v])) begin
        fail($sformatf("vector %0d: %0d a_tlast_early pulses, expected %0d", v, early_pulses[v], vector_early[v]));
      end
      if (missing_pulses[v] != int'(vector_missing[v])) begin
        fail($sformatf("vector %0d: %0d a_tlast_missing pulses, expected %0d", v, missing_pulses[v], vector_missing[v]));
      end
      if (vector_full_rate[v]) begin
        checks++;
        if (last_take[v] - first_take[v] != longint'(vector_length[v] / 4 - 1)) begin
          fail($sformatf("vector %0d: %0d beats taken in %0d cycles", v, vector_length[v] / 4,
                         last_take[v] - first_take[v] + 1));
        end
      end
    end
    for (int v = 1; v < vector_count; v++) begin
      if (!aborted[v] && !aborted[v - 1] && first_take[v] - last_take[v - 1] < gap_least) begin
        gap_least = first_take[v] - last_take[v - 1];
      end
    end
    $display("front end bench: the sum reached the norm unit at most %0d cycles after the last beat", latency_worst);
    $display("front end bench: at least %0d cycles from the last beat of a vector to the first of the next", gap_least);
    $display("front end bench: %0d write stall cycles, %0d ties, %0d saturated, %0d subnormal outputs",
             stall_cycles, tie_elements, saturated_elements, subnormal_elements);
    $display("front end bench: %0d vectors, %0d lost to resets, %0d checks, %0d errors", vector_count,
             aborted.sum() with (int'(item)), checks, errors);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "front end bench failed");
    end
    $finish;
  end

endmodule
