// GEMV datapath unit testbench

`timescale 1ns / 1ps

module gemv_tb;
  import nqg_pkg::*;

  // matrix and vector of one run
  typedef struct {
    int d;
    int rows_total;
    int vector_start;
    int block_interval;
    int r_delay;
    bit special;
    int early_beat;
    bit drop_last;
    bit nan_weight;
    bit nan_vector;
  } matrix_config_t;

  typedef struct {
    logic [255:0] data;
    bit           last;
    int           matrix;
    int           strip;
    bit           strip_end;
  } beat_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          strip;
    bit          strip_first;
  } result_t;

  logic         clk = 1'b0;
  logic         gclk;
  logic         rst = 1'b1;
  logic         clock_on;
  logic [255:0] w_tdata;
  logic         w_tvalid = 1'b0;
  logic         w_tlast;
  logic         w_tready;
  logic [63:0]  r_tdata;
  logic         r_tvalid;
  logic         r_tlast;
  logic         r_tready = 1'b1;
  logic         matrix_allow;
  logic         matrix_buffer;
  logic [LENGTH_W-1:0] matrix_length;
  logic [ROWS_TOTAL_W-1:0] matrix_rows_total;
  logic         port_rst;
  logic         fetch_buffer;
  logic         fetch_allow;
  logic [LENGTH_W-1:0] fetch_length;
  logic [ROWS_TOTAL_W-1:0] fetch_rows_total;
  logic [BLOCK_COUNT_W-1:0] fetch_blocks_ready;
  logic         r_ready;
  logic [31:0]  r_value0;
  logic [31:0]  r_value1;
  logic         matrix_start;
  logic         columns_done;
  logic         tail_done;
  logic         tail_buffer;
  logic         matrix_done;
  logic         result_nonfinite;
  logic         w_tlast_early;
  logic         w_tlast_missing;
  logic         pair_read;
  logic         pair_buffer;
  logic [7:0]   pair_address;
  logic [127:0] pair_data;
  logic         scale_read;
  logic [7:0]   scale_address;
  logic [7:0]   scale_data;
  logic         wake;
  logic         busy;

  always #0.5 clk = !clk;

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (clock_on),
    .test_enable(1'b0),
    .gclk       (gclk)
  );

  gemv dut (.*, .scan_en(1'b0));

  // run state
  matrix_config_t config_list [$];
  beat_t          beats [$];
  result_t        expected [$];
  int             strip_end_cycle [$];
  int             strip_first_result [$];
  logic [7:0]     vector_elements [][];
  logic [7:0]     vector_scales [][];
  logic [31:0]    vector_r [];
  int             cycle = 0;
  int             errors = 0;
  int             strips_total = 0;
  int             w_valid_percent = 100;
  int             r_ready_percent = 100;
  int             r_stall_period = 0;
  bit             check_latency = 0;
  int             latency_min = 1000;
  int             latency_max = 0;
  int             first_beat_cycle = -1;
  int             last_beat_cycle = -1;
  int             beat_pointer = 0;
  int             result_pointer = 0;
  int             early_count = 0;
  int             missing_count = 0;
  int             start_count = 0;
  int             done_count = 0;
  int             tail_count = 0;
  int             columns_count = 0;
  bit             running = 0;
  int             weight_delay = 0;
  int             gate_drop_percent = 0;
  int             abort_after = 0;
  int             run_start = 0;
  bit             accepted_nonfinite = 0;
  bit             finished_nonfinite [$];
  int             nonfinite_count = 0;
  int             stored_max = 0;

  // engine model state
  logic [1:0]     loaded;
  logic [1:0]     tail_pending;
  logic [1:0]     r_valid;
  logic [31:0]    r_hold [2];
  int             blocks [2];
  int             buffer_vector [2];
  int             vector_started_at [2];
  int             vector_next = 0;
  int             matrix_index = 0;
  int             vector_total = 0;

  // store model
  logic [7:0]     store [2][4096];
  logic [7:0]     scale_store [256];

  // E4M3 helpers
  function automatic longint product(input logic [7:0] w, input logic [7:0] a);
    int mw;
    int ma;
    int ew;
    int ea;
    longint p;
    mw = (w[6:3] == 0) ? int'(w[2:0]) : 8 + int'(w[2:0]);
    ma = (a[6:3] == 0) ? int'(a[2:0]) : 8 + int'(a[2:0]);
    ew = (w[6:3] == 0) ? 1 : int'(w[6:3]);
    ea = (a[6:3] == 0) ? 1 : int'(a[6:3]);
    p = longint'(mw * ma) <<< (ew + ea - 2);
    return (w[7] ^ a[7]) ? -p : p;
  endfunction

  function automatic logic [7:0] random_e4m3(input bit allow_nan);
    logic [7:0] code;
    code = 8'($urandom);
    if (!allow_nan && code[6:0] == 7'h7F) begin
      code[0] = 1'b0;
    end
    return code;
  endfunction

  function automatic logic [15:0] random_gain(input bit special);
    int pick;
    pick = $urandom_range(0, 19);
    if (special && pick == 0) return 16'h0000;
    if (special && pick == 1) return 16'h0012;
    if (special && pick == 2) return 16'h7F80;
    if (special && pick == 3) return 16'h7FC1;
    return {1'($urandom), 8'($urandom_range(110, 140)), 7'($urandom)};
  endfunction

  // build the beats and the expected results of one matrix
  task automatic add_matrix(input int m);
    matrix_config_t c;
    int strips;
    int blocks_per_row;
    logic [7:0] weights [][];
    logic [15:0] gains [];
    int beat_index;
    c = config_list[m];
    strips = c.rows_total / ROWS;
    blocks_per_row = c.d / 32;
    weights = new[c.rows_total];
    gains = new[c.rows_total];
    vector_elements[m] = new[c.d];
    vector_scales[m] = new[blocks_per_row];
    for (int k = 0; k < c.d; k++) begin
      vector_elements[m][k] = random_e4m3(0);
    end
    for (int b = 0; b < blocks_per_row; b++) begin
      vector_scales[m][b] = 8'($urandom_range(110, 140));
      if (c.special && b == 1) vector_scales[m][b] = 8'h00;
      if (c.special && m % 2 == 1 && b == blocks_per_row - 1) vector_scales[m][b] = 8'hFF;
      if (c.nan_vector && b == 0) vector_scales[m][b] = 8'hFF;
    end
    if (c.special) begin
      for (int k = 0; k < 32 && k < c.d; k++) begin
        vector_elements[m][k] = (k % 2 == 0) ? 8'h00 : 8'h80;
      end
    end
    vector_r[m] = {1'b0, 8'($urandom_range(120, 132)), 23'($urandom)};
    for (int i = 0; i < c.rows_total; i++) begin
      weights[i] = new[c.d];
      gains[i] = random_gain(c.special);
      for (int k = 0; k < c.d; k++) begin
        weights[i][k] = random_e4m3(0);
        if (c.special && $urandom_range(0, 300) == 0) weights[i][k] = {1'($urandom), 7'h7F};
      end
    end
    if (c.nan_weight) begin
      weights[c.rows_total - 1][c.d - 1] = 8'h7F;
    end
    beat_index = 0;
    for (int s = 0; s < strips; s++) begin
      for (int h = 0; h < HEADER_BEATS; h++) begin
        beat_t b;
        for (int i = 0; i < 16; i++) begin
          b.data[16*i +: 16] = gains[s * ROWS + 16 * h + i];
        end
        b.last = (beat_index == c.early_beat);
        b.matrix = m;
        b.strip = strips_total + s;
        b.strip_end = 0;
        beats.push_back(b);
        beat_index++;
      end
      for (int k = 0; k < c.d / COLUMNS_PER_BEAT; k++) begin
        beat_t b;
        for (int j = 0; j < 32; j++) begin
          b.data[8*j +: 8] = weights[s * ROWS + j % ROWS][k * COLUMNS_PER_BEAT + j / ROWS];
        end
        b.matrix = m;
        b.strip = strips_total + s;
        b.strip_end = (k == c.d / COLUMNS_PER_BEAT - 1);
        b.last = (b.strip_end && s == strips - 1) ? !c.drop_last : (beat_index == c.early_beat);
        beats.push_back(b);
        beat_index++;
      end
      strip_end_cycle.push_back(-1);
      strip_first_result.push_back(-1);
    end

    // reference rows
    for (int s = 0; s < strips; s++) begin
      logic [15:0] row_result [];
      row_result = new[ROWS];
      for (int i = 0; i < ROWS; i++) begin
        int row;
        logic [31:0] partial;
        logic [31:0] factor;
        logic [15:0] gain;
        row = s * ROWS + i;
        partial = 32'h0;
        for (int b = 0; b < blocks_per_row; b++) begin
          longint sum;
          bit nan;
          logic [31:0] value;
          sum = 0;
          nan = (vector_scales[m][b] == 8'hFF);
          for (int k = 32 * b; k < 32 * b + 32; k++) begin
            sum += product(weights[row][k], vector_elements[m][k]);
            if (weights[row][k][6:0] == 7'h7F) nan = 1;
          end
          value = gemv_fp_reference::fixed(42'(sum), int'(vector_scales[m][b]) - 145, nan);
          partial = gemv_fp_reference::add(value, (b == 0) ? 32'h0 : partial);
        end
        gain = gains[row];
        if (gain[14:7] == 0) gain = {gain[15], 15'd0};
        factor = gemv_fp_reference::mul(vector_r[m], {gain, 16'h0});
        row_result[i] = gemv_fp_reference::bf16(gemv_fp_reference::mul(partial, factor));
      end
      for (int q = 0; q < ROWS / 4; q++) begin
        result_t r;
        r.data = {row_result[4*q+3], row_result[4*q+2], row_result[4*q+1], row_result[4*q]};
        r.last = (s == strips - 1) && (q == ROWS / 4 - 1);
        r.strip = strips_total + s;
        r.strip_first = (q == 0);
        expected.push_back(r);
      end
    end
    strips_total += strips;
  endtask

  // root gate enable, as the engine keeps it
  logic engine_pending;

  always_comb begin
    engine_pending = running && (vector_next < vector_total);
    for (int u = 0; u < 2; u++) begin
      if (loaded[u] && buffer_vector[u] >= 0) begin
        if (blocks[u] < config_list[buffer_vector[u]].d / 32 || !r_valid[u]) engine_pending = 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clock_on <= 1'b1;
    end else begin
      clock_on <= (busy || wake || engine_pending) && ($urandom_range(1, 100) > gate_drop_percent);
    end
  end

  // engine model on the gated clock
  assign matrix_allow = loaded[matrix_buffer];
  always_comb begin
    matrix_length = LENGTH_RESET;
    matrix_rows_total = ROWS_TOTAL_RESET;
    if (buffer_vector[matrix_buffer] >= 0 && buffer_vector[matrix_buffer] < config_list.size()) begin
      matrix_length = LENGTH_W'(config_list[buffer_vector[matrix_buffer]].d);
      matrix_rows_total = ROWS_TOTAL_W'(config_list[buffer_vector[matrix_buffer]].rows_total);
    end
  end
  assign port_rst = rst;
  assign fetch_allow = loaded[fetch_buffer];
  always_comb begin
    fetch_length = LENGTH_RESET;
    fetch_rows_total = ROWS_TOTAL_RESET;
    if (buffer_vector[fetch_buffer] >= 0 && buffer_vector[fetch_buffer] < config_list.size()) begin
      fetch_length = LENGTH_W'(config_list[buffer_vector[fetch_buffer]].d);
      fetch_rows_total = ROWS_TOTAL_W'(config_list[buffer_vector[fetch_buffer]].rows_total);
    end
  end
  assign fetch_blocks_ready = BLOCK_COUNT_W'(blocks[fetch_buffer]);
  assign r_ready = r_valid[matrix_buffer] && !tail_pending[matrix_buffer];
  assign r_value0 = r_valid[0] ? r_hold[0] : 32'($urandom);
  assign r_value1 = r_valid[1] ? r_hold[1] : 32'($urandom);

  always @(posedge gclk) begin
    if (rst) begin
      matrix_buffer <= 1'b0;
      loaded <= '0;
      tail_pending <= '0;
      r_valid <= '0;
      blocks[0] <= 0;
      blocks[1] <= 0;
      buffer_vector[0] <= -1;
      buffer_vector[1] <= -1;
    end else begin
      if (columns_done) begin
        matrix_buffer <= !matrix_buffer;
        loaded[matrix_buffer] <= 1'b0;
        tail_pending[matrix_buffer] <= 1'b1;
      end
      if (tail_done) begin
        tail_pending[tail_buffer] <= 1'b0;
        r_valid[tail_buffer] <= 1'b0;
      end

      // start the next vector in its buffer once that buffer's element words are free
      if (vector_next < vector_total && !loaded[vector_next % 2]
          && !(columns_done && matrix_buffer == 1'(vector_next % 2))
          && cycle >= config_list[vector_next].vector_start) begin
        int u;
        u = vector_next % 2;
        for (int k = 0; k < config_list[vector_next].d; k++) begin
          store[u][k] <= vector_elements[vector_next][k];
        end
        for (int b = 0; b < config_list[vector_next].d / 32; b++) begin
          scale_store[128 * u + b] <= vector_scales[vector_next][b];
        end
        loaded[u] <= 1'b1;
        blocks[u] <= 0;
        buffer_vector[u] <= vector_next;
        vector_started_at[u] <= cycle;
        vector_next <= vector_next + 1;
      end

      // blocks become ready, then r once the buffer's previous rows have left the bank
      for (int u = 0; u < 2; u++) begin
        if (loaded[u] && buffer_vector[u] >= 0) begin
          matrix_config_t c;
          c = config_list[buffer_vector[u]];
          if (blocks[u] < c.d / 32
              && cycle >= vector_started_at[u] + (blocks[u] + 1) * c.block_interval) begin
            blocks[u] <= blocks[u] + 1;
          end
          if (!r_valid[u] && !tail_pending[u] && !(tail_done && tail_buffer == 1'(u))
              && blocks[u] == c.d / 32
              && cycle >= vector_started_at[u] + c.d / 32 * c.block_interval + c.r_delay) begin
            r_valid[u] <= 1'b1;
            r_hold[u] <= vector_r[buffer_vector[u]];
          end
        end
      end
    end
  end

  // activation and scale stores, data one cycle after the read
  always @(posedge gclk) begin
    if (pair_read) begin
      if (!loaded[pair_buffer]) begin
        $display("ERROR cycle %0d: pair read of buffer %0d, which holds no vector", cycle, pair_buffer);
        errors++;
      end else if (int'(pair_address) / 2 >= blocks[pair_buffer]) begin
        $display("ERROR cycle %0d: pair read of block %0d with %0d ready", cycle,
                 pair_address / 2, blocks[pair_buffer]);
        errors++;
      end
      for (int k = 0; k < 16; k++) begin
        pair_data[8*k +: 8] <= store[pair_buffer][16 * int'(pair_address) + k];
      end
    end else begin
      pair_data <= {4{$urandom}};
    end
    if (scale_read) begin
      scale_data <= scale_store[scale_address];
    end else begin
      scale_data <= 8'($urandom);
    end
  end

  // count the pulses
  always @(posedge gclk) begin
    if (!rst) begin
      if (w_tlast_early) early_count++;
      if (w_tlast_missing) missing_count++;
      if (matrix_start) start_count++;
      if (matrix_done) done_count++;
      if (tail_done) tail_count++;
      if (columns_done) columns_count++;
    end
  end

  // weight source
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (w_tvalid && w_tready) begin
        beat_t b;
        b = beats[beat_pointer];
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        if (b.strip_end) strip_end_cycle[b.strip] = cycle;
        beat_pointer++;
      end
      if (beat_pointer < beats.size() && (!w_tvalid || w_tready || !running)
          && running && cycle >= run_start + weight_delay) begin
        w_tvalid <= ($urandom_range(1, 100) <= w_valid_percent);
        w_tdata <= beats[beat_pointer].data;
        w_tlast <= beats[beat_pointer].last;
      end else if (beat_pointer >= beats.size()) begin
        w_tvalid <= 1'b0;
      end
    end
  end

  // result sink and checks
  logic         held_valid = 1'b0;
  logic [63:0]  held_data;
  logic         held_last;
  int           presented = -1;

  always @(posedge clk) begin
    if (!rst && $isunknown({w_tready, r_tvalid, r_tlast, matrix_start, columns_done, tail_done,
                            tail_buffer, matrix_done, w_tlast_early, w_tlast_missing, pair_read,
                            scale_read, wake, busy})) begin
      $display("ERROR cycle %0d: a control output is unknown", cycle);
      errors++;
    end
    if (!rst) begin
      if (held_valid && (!r_tvalid || r_tdata !== held_data || r_tlast !== held_last)) begin
        $display("ERROR cycle %0d: result beat changed while stalled", cycle);
        errors++;
      end
      if (r_tvalid && presented < 0) presented = cycle;
      if (r_tvalid && r_tready) begin
        result_t e;
        for (int lane = 0; lane < 4; lane++) begin
          if (r_tdata[16*lane+7 +: 8] == 8'hFF) accepted_nonfinite = 1;
        end
        if (r_tlast) begin
          finished_nonfinite.push_back(accepted_nonfinite);
          accepted_nonfinite = 0;
        end
        if (result_pointer >= expected.size()) begin
          $display("ERROR cycle %0d: unexpected result beat %h", cycle, r_tdata);
          errors++;
        end else begin
          e = expected[result_pointer];
          if (r_tdata !== e.data || r_tlast !== e.last) begin
            $display("ERROR cycle %0d: result %0d is %h last %0d, expected %h last %0d", cycle,
                     result_pointer, r_tdata, r_tlast, e.data, e.last);
            errors++;
          end
          if (e.strip_first) strip_first_result[e.strip] = presented;
          if (e.strip_first && check_latency) begin
            int latency;
            latency = presented - strip_end_cycle[e.strip];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency > 16) begin
              $display("ERROR strip %0d: first result %0d cycles after its last weight beat",
                       e.strip, latency);
              errors++;
            end
          end
        end
        result_pointer++;
        presented = -1;
      end
      if (matrix_done) begin
        if (finished_nonfinite.size() == 0) begin
          $display("ERROR cycle %0d: matrix_done before its last result beat", cycle);
          errors++;
        end else begin
          bit nonfinite;
          nonfinite = finished_nonfinite.pop_front();
          if (result_nonfinite !== nonfinite) begin
            $display("ERROR cycle %0d: result_nonfinite %b at matrix_done, accepted beats give %b",
                     cycle, result_nonfinite, nonfinite);
            errors++;
          end
          if (nonfinite) nonfinite_count++;
        end
      end
      if (int'(dut.u_egress.produced_count) > stored_max) stored_max = int'(dut.u_egress.produced_count);
      held_valid <= r_tvalid && !r_tready;
      held_data <= r_tdata;
      held_last <= r_tlast;
      if (r_stall_period > 0) begin
        r_tready <= ((cycle / r_stall_period) % 3 != 0) && ($urandom_range(1, 100) <= r_ready_percent);
      end else begin
        r_tready <= ($urandom_range(1, 100) <= r_ready_percent);
      end
    end
  end

  // result FIFO alone, with beats placed in chosen cycles
  logic        egress_beat_valid = 1'b0;
  logic [63:0] egress_beat_data = '0;
  logic        egress_beat_last = 1'b0;
  logic        egress_reserve = 1'b0;
  logic        egress_ready = 1'b1;
  logic        egress_credit;
  logic [63:0] egress_data;
  logic        egress_valid;
  logic        egress_last;
  logic        egress_done;
  logic        egress_nonfinite;
  logic        egress_busy;
  bit          egress_expected [$];
  int          egress_finished = 0;

  result_egress u_egress_alone (
    .clk             (clk),
    .gclk            (clk),
    .rst             (rst),
    .port_rst        (rst),
    .clock_on        (1'b1),
    .scan_en         (1'b0),
    .beat_valid      (egress_beat_valid),
    .beat_data       (egress_beat_data),
    .beat_last       (egress_beat_last),
    .strip_reserve   (egress_reserve),
    .credit_ok       (egress_credit),
    .r_tdata         (egress_data),
    .r_tvalid        (egress_valid),
    .r_tlast         (egress_last),
    .r_tready        (egress_ready),
    .matrix_done     (egress_done),
    .result_nonfinite(egress_nonfinite),
    .busy            (egress_busy)
  );

  always @(posedge clk) begin
    if (!rst && egress_done) begin
      if (egress_expected.size() == 0) begin
        $display("ERROR egress: a finish with no matrix sent");
        errors++;
      end else if (egress_nonfinite !== egress_expected.pop_front()) begin
        $display("ERROR egress: matrix %0d finishes with result_nonfinite %b", egress_finished,
                 egress_nonfinite);
        errors++;
      end
      egress_finished++;
    end
  end

  // one matrix of four beats, one a cycle, with a NaN or an infinity in the given beat (4 for
  // none); the next matrix may follow in the next cycle
  task automatic egress_matrix(input int nan_beat);
    egress_expected.push_back(nan_beat < 4);
    for (int b = 0; b < 4; b++) begin
      @(negedge clk);
      egress_beat_valid = 1'b1;
      egress_beat_data = {4{16'h3F80 + 16'(b)}};
      if (b == nan_beat) begin
        egress_beat_data[16*b +: 16] = (b % 2 == 0) ? 16'h7FC0 : 16'hFF80;
      end
      egress_beat_last = (b == 3);
      egress_reserve = (b == 0);
    end
  endtask

  task automatic egress_stop();
    @(negedge clk);
    egress_beat_valid = 1'b0;
    egress_beat_last = 1'b0;
    egress_reserve = 1'b0;
  endtask

  // clear the state of the previous test
  task automatic clear(input string name);
    config_list.delete();
    beats.delete();
    expected.delete();
    strip_end_cycle.delete();
    strip_first_result.delete();
    strips_total = 0;
    beat_pointer = 0;
    result_pointer = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    latency_min = 1000;
    latency_max = 0;
    early_count = 0;
    missing_count = 0;
    start_count = 0;
    done_count = 0;
    tail_count = 0;
    columns_count = 0;
    running = 0;
    vector_next = 0;
    accepted_nonfinite = 0;
    finished_nonfinite.delete();
    nonfinite_count = 0;
    stored_max = 0;
    $display("RUN %s", name);
  endtask

  // run from reset to the last result
  task automatic go(input string name, input int timeout, output bit passed);
    int start_cycle;
    int errors_before;
    errors_before = errors;
    vector_total = config_list.size();
    vector_elements = new[vector_total];
    vector_scales = new[vector_total];
    vector_r = new[vector_total];
    for (int m = 0; m < vector_total; m++) begin
      add_matrix(m);
    end
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    start_cycle = cycle;
    run_start = cycle;
    for (int m = 0; m < vector_total; m++) begin
      config_list[m].vector_start += start_cycle;
    end
    running = 1;
    while (result_pointer < expected.size() && cycle < start_cycle + timeout) begin
      @(posedge clk);
      if (abort_after > 0 && cycle >= start_cycle + abort_after) begin
        $display("reset after %0d cycles with %0d of %0d result beats", abort_after,
                 result_pointer, expected.size());
        running = 0;
        rst <= 1'b1;
        w_tvalid <= 1'b0;
        repeat (2) @(posedge clk);
        if (w_tready || r_tvalid) begin
          $display("ERROR reset: w_tready or r_tvalid high in reset");
          errors++;
        end
        passed = 1;
        return;
      end
    end
    repeat (40) @(posedge clk);
    running = 0;
    if (result_pointer != expected.size()) begin
      $display("ERROR %s: %0d of %0d result beats after %0d cycles", name, result_pointer,
               expected.size(), timeout);
      errors++;
    end
    if (start_count != vector_total || columns_count != vector_total
        || tail_count != vector_total || done_count != vector_total) begin
      $display("ERROR %s: pulses start %0d columns %0d tail %0d done %0d for %0d matrices", name,
               start_count, columns_count, tail_count, done_count, vector_total);
      errors++;
    end
    if (busy || r_tvalid) begin
      $display("ERROR %s: busy after the last result", name);
      errors++;
    end
    passed = (errors == errors_before);
  endtask

  int passed_count = 0;
  int failed_count = 0;

  task automatic report(input string name, input bit passed);
    if (passed) begin
      passed_count++;
      $display("PASS %s", name);
    end else begin
      failed_count++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic matrix_config_t plain(input int d, input int rows_total);
    matrix_config_t c;
    c.d = d;
    c.rows_total = rows_total;
    c.vector_start = 0;
    c.block_interval = 0;
    c.r_delay = 0;
    c.special = 0;
    c.early_beat = -1;
    c.drop_last = 0;
    c.nan_weight = 0;
    c.nan_vector = 0;
    return c;
  endfunction

  initial begin
    string only;
    bit passed;
    matrix_config_t c;
    if (!$value$plusargs("test=%s", only)) only = "all";
    $display("ROWS = %0d", ROWS);

    // a few strips with late x, gaps in the weight stream and back-to-back matrices
    if (only == "all" || only == "strips") begin
      clear("strips");
      c = plain(128, 3 * ROWS);
      c.block_interval = 40;
      c.r_delay = 200;
      config_list.push_back(c);
      c = plain(64, 2 * ROWS);
      c.vector_start = 50;
      c.block_interval = 8;
      config_list.push_back(c);
      c = plain(256, ROWS);
      config_list.push_back(c);
      w_valid_percent = 80;
      r_ready_percent = 100;
      r_stall_period = 0;
      check_latency = 1;
      go("strips", 40000, passed);
      $display("FIGURE strip_latency_max %0d", latency_max);
      report("strips", passed);
    end

    // latency of every strip with x loaded and no back-pressure
    if (only == "all" || only == "latency") begin
      clear("latency");
      config_list.push_back(plain(64, 8 * ROWS));
      config_list.push_back(plain(96, 4 * ROWS));
      w_valid_percent = 100;
      r_ready_percent = 100;
      r_stall_period = 0;
      check_latency = 1;
      go("latency", 40000, passed);
      $display("FIGURE strip_latency_min %0d", latency_min);
      $display("FIGURE strip_latency_max %0d", latency_max);
      if (latency_max != 15) begin
        $display("ERROR latency: expected 15 cycles for every strip");
        passed = 0;
      end
      report("latency", passed);
    end

    // short strips back to back, and three short matrices with their own r
    if (only == "all" || only == "short") begin
      clear("short");
      config_list.push_back(plain(32, 1024));
      for (int m = 0; m < 3; m++) begin
        config_list.push_back(plain(32, 32));
      end
      w_valid_percent = 100;
      r_ready_percent = 100;
      r_stall_period = 0;
      check_latency = 1;
      weight_delay = 80;
      go("short", 40000, passed);
      weight_delay = 0;
      $display("FIGURE short_strip_cycles %0d", strip_end_cycle[1024 / ROWS - 1] - first_beat_cycle + 1);
      if (strip_end_cycle[1024 / ROWS - 1] - first_beat_cycle + 1
          != 1024 / ROWS * (HEADER_BEATS + 32 / COLUMNS_PER_BEAT)) begin
        $display("ERROR short: d = 32 strips did not stream at one beat a cycle");
        passed = 0;
      end
      report("short", passed);
    end

    // back-pressure on the result stream
    if (only == "all" || only == "backpressure") begin
      clear("backpressure");
      config_list.push_back(plain(32, 16 * ROWS));
      config_list.push_back(plain(64, 8 * ROWS));
      config_list.push_back(plain(32, 4 * ROWS));
      w_valid_percent = 100;
      r_ready_percent = 30;
      r_stall_period = 50;
      check_latency = 0;
      go("backpressure", 100000, passed);
      report("backpressure", passed);
    end

    // special values and framing errors
    if (only == "all" || only == "special") begin
      clear("special");
      c = plain(96, 2 * ROWS);
      c.special = 1;
      c.early_beat = 5;
      config_list.push_back(c);
      c = plain(64, 2 * ROWS);
      c.special = 1;
      c.drop_last = 1;
      config_list.push_back(c);
      w_valid_percent = 90;
      r_ready_percent = 70;
      r_stall_period = 0;
      check_latency = 0;
      go("special", 40000, passed);
      if (early_count != 1 || missing_count != 1) begin
        $display("ERROR special: %0d early and %0d missing tlast pulses, expected 1 and 1",
                 early_count, missing_count);
        passed = 0;
      end
      report("special", passed);
    end

    // short matrices held back by the result stream, so that three wait for their finish, with
    // non-finite results in some of them
    if (only == "all" || only == "nonfinite") begin
      for (int pass = 0; pass < 2; pass++) begin
        clear("nonfinite");
        for (int m = 0; m < 12; m++) begin
          c = plain(32, 32);
          c.nan_weight = (m % 4 == 1);
          c.nan_vector = (m % 4 == 2) || (m == 7);
          config_list.push_back(c);
        end
        w_valid_percent = 100;
        r_ready_percent = (pass == 0) ? 5 : 60;
        r_stall_period = (pass == 0) ? 30 : 0;
        check_latency = 0;
        go("nonfinite", 40000, passed);
        $display("FIGURE result_store_max %0d", stored_max);
        if (nonfinite_count != 7 || (pass == 0 && stored_max != 3)) begin
          $display("ERROR nonfinite: %0d non-finite matrices of 7, at most %0d held", nonfinite_count,
                   stored_max);
          passed = 0;
        end
        report("nonfinite", passed);
      end
    end

    // the per-matrix bits of the result FIFO: a non-finite beat in the cycle of the previous
    // matrix's finish, and three matrices held
    if (only == "all" || only == "egress") begin
      int errors_before;
      clear("egress");
      errors_before = errors;
      rst = 1'b1;
      repeat (4) @(posedge clk);
      rst <= 1'b0;
      egress_ready = 1'b1;
      egress_finished = 0;
      egress_matrix(4);
      egress_matrix(0);
      egress_matrix(4);
      egress_matrix(3);
      egress_stop();
      repeat (4) @(posedge clk);
      #0.1;
      egress_ready = 1'b0;
      egress_matrix(1);
      egress_matrix(4);
      egress_matrix(2);
      egress_stop();
      repeat (8) @(posedge clk);
      if (u_egress_alone.produced_count != 2'd3) begin
        $display("ERROR egress: %0d matrices held, expected 3", u_egress_alone.produced_count);
        errors++;
      end
      #0.1;
      egress_ready = 1'b1;
      repeat (40) @(posedge clk);
      if (egress_finished != 7 || egress_busy) begin
        $display("ERROR egress: %0d of 7 matrices finished", egress_finished);
        errors++;
      end
      report("egress", errors == errors_before);
    end

    // random closures of the root gate while work is in flight
    if (only == "all" || only == "gating") begin
      clear("gating");
      config_list.push_back(plain(64, 4 * ROWS));
      c = plain(32, 6 * ROWS);
      c.block_interval = 5;
      config_list.push_back(c);
      c = plain(128, 2 * ROWS);
      c.vector_start = 300;
      config_list.push_back(c);
      config_list.push_back(plain(32, ROWS));
      w_valid_percent = 85;
      r_ready_percent = 80;
      r_stall_period = 0;
      check_latency = 0;
      gate_drop_percent = 25;
      go("gating", 100000, passed);
      gate_drop_percent = 0;
      report("gating", passed);
    end

    // reset in mid-traffic, then a fresh matrix
    if (only == "all" || only == "reset") begin
      clear("reset");
      config_list.push_back(plain(256, 8 * ROWS));
      w_valid_percent = 100;
      r_ready_percent = 50;
      r_stall_period = 0;
      check_latency = 0;
      abort_after = 1500;
      go("reset abort", 100000, passed);
      abort_after = 0;
      clear("reset");
      config_list.push_back(plain(64, 2 * ROWS));
      config_list.push_back(plain(32, 2 * ROWS));
      go("reset", 100000, passed);
      report("reset", passed);
    end

    // one matrix of a given size, for debugging
    if (only == "one") begin
      int d;
      int rows_total;
      int interval;
      if (!$value$plusargs("d=%d", d)) d = 64;
      if (!$value$plusargs("m=%d", rows_total)) rows_total = ROWS;
      if (!$value$plusargs("interval=%d", interval)) interval = 0;
      if (!$value$plusargs("wvalid=%d", w_valid_percent)) w_valid_percent = 100;
      clear("one");
      c = plain(d, rows_total);
      c.block_interval = interval;
      config_list.push_back(c);
      r_ready_percent = 100;
      r_stall_period = 0;
      check_latency = 0;
      go("one", 100000, passed);
      report("one", passed);
    end

    // a 1024 x 1024 matrix with x loaded beforehand
    if (only == "all" || only == "throughput") begin
      clear("throughput");
      config_list.push_back(plain(1024, 1024));
      w_valid_percent = 100;
      r_ready_percent = 100;
      r_stall_period = 0;
      check_latency = 1;
      weight_delay = 80;
      go("throughput", 100000, passed);
      weight_delay = 0;
      $display("FIGURE matrix_cycles %0d", last_beat_cycle - first_beat_cycle + 1);
      if (last_beat_cycle - first_beat_cycle + 1 != 32832) begin
        $display("ERROR throughput: expected 32832 cycles");
        passed = 0;
      end
      report("throughput", passed);
    end

    $display("%0d passed, %0d failed", passed_count, failed_count);
    if (failed_count > 0) begin
      $fatal(1, "gemv unit bench failed");
    end
    $finish;
  end

endmodule
