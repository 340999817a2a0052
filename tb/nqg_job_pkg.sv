// nqg testbench jobs

package nqg_job_pkg;
  import nqg_pkg::*;
  import nqg_model_pkg::*;

  // Both packages define BLOCK, so name one for a strict elaborator.
  import nqg_pkg::BLOCK;

  localparam int COLUMN_BEATS_PER_BLOCK = BLOCK / COLUMNS_PER_BEAT;

  // Use a private generator, so the stimulus depends on +seed alone.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    repeat (4) begin
      void'(random_word());
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // random integer from low to high, both included
  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // BF16 around 2^(centre - 127)
  function automatic logic [15:0] random_bf16(int centre, int spread, int zero_percent);
    int exponent;
    if (random_percent(zero_percent)) begin
      case (random_range(0, 3))
        0: return 16'h0000;
        1: return 16'h8000;
        2: return 16'h0001;
        default: return 16'h807F;
      endcase
    end
    exponent = random_range(centre - spread, centre + spread);
    if (exponent < 1) begin
      exponent = 1;
    end
    if (exponent > 254) begin
      exponent = 254;
    end
    return {1'(random_word()), 8'(exponent), 7'(random_word())};
  endfunction

  function automatic logic [7:0] random_weight();
    logic [7:0] code;
    code = 8'(random_word());
    while (e4m3_is_nan(code)) begin
      code = 8'(random_word());
    end
    return code;
  endfunction

  class vector_job;
    int id;
    int length;
    int rows_total;
    logic [31:0] epsilon;
    logic [7:0] tag;
    logic [15:0] x[];
    int early_beats[$];
    bit missing_last;
    int pause_beat;
    int pause_cycles;

    logic [7:0] scales[];
    logic [7:0] elements[];
    logic [31:0] sum;
    logic [31:0] norm;
    bit nonfinite;

    bit started;
    bit loaded;
    longint first_cycle;
    longint last_cycle;

    function new(int id, int length, int rows_total, logic [31:0] epsilon, logic [7:0] tag);
      this.id = id;
      this.length = length;
      this.rows_total = rows_total;
      this.epsilon = epsilon;
      this.tag = tag;
      this.x = new[length];
      this.missing_last = 0;
      this.pause_beat = -1;
      this.pause_cycles = 0;
      this.started = 0;
      this.loaded = 0;
      this.first_cycle = 0;
      this.last_cycle = 0;
    endfunction

    function void fill(int centre, int spread, int zero_percent);
      for (int k = 0; k < length; k++) begin
        x[k] = random_bf16(centre, spread, zero_percent);
      end
    endfunction

    function int beats();
      return length / 4;
    endfunction

    function logic [63:0] beat_data(int beat);
      return {x[4 * beat + 3], x[4 * beat + 2], x[4 * beat + 1], x[4 * beat]};
    endfunction

    function bit beat_last(int beat);
      if (beat == beats() - 1) begin
        return !missing_last;
      end
      foreach (early_beats[i]) begin
        if (early_beats[i] == beat) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Quantize every block and form r.
    function void quantize();
      logic [15:0] block[BLOCK];
      scales = new[length / BLOCK];
      elements = new[length];
      sum = 0;
      nonfinite = 0;
      for (int b = 0; b < length / BLOCK; b++) begin
        for (int k = 0; k < BLOCK; k++) begin
          block[k] = x[BLOCK * b + k];
        end
        scales[b] = block_scale(block);
        if (scales[b] == SCALE_NAN) begin
          sum = FP32_NAN;
          nonfinite = 1;
          for (int k = 0; k < BLOCK; k++) begin
            elements[BLOCK * b + k] = 0;
          end
        end else begin
          sum = fp32_add(sum, square_sum_value(block_square_sum(block), block_max_exponent(block)));
          for (int k = 0; k < BLOCK; k++) begin
            elements[BLOCK * b + k] = quantize_element(block[k], scales[b]);
          end
        end
      end
      norm = norm_factor(sum, length, epsilon);
    endfunction
  endclass

  class matrix_job;
    int id;
    int length;
    int rows_total;
    logic [15:0] row_scales[];
    logic [7:0] weights[];
    int early_beats[$];
    bit missing_last;
    logic [15:0] expected[];
    bit x_nonfinite;
    bit r_nonfinite;

    bit started;
    longint first_cycle;
    longint weights_last_cycle;
    longint last_cycle;
    realtime first_time;
    realtime weights_last_time;

    function new(int id, int length, int rows_total);
      this.id = id;
      this.length = length;
      this.rows_total = rows_total;
      this.row_scales = new[rows_total];
      this.weights = new[rows_total * length];
      this.expected = new[rows_total];
      this.missing_last = 0;
      this.started = 0;
      this.first_cycle = 0;
      this.weights_last_cycle = 0;
      this.last_cycle = 0;
      this.first_time = 0.0;
      this.weights_last_time = 0.0;
    endfunction

    function void fill(int scale_centre, int scale_spread);
      for (int row = 0; row < rows_total; row++) begin
        row_scales[row] = random_bf16(scale_centre, scale_spread, 0);
      end
      for (int k = 0; k < rows_total * length; k++) begin
        weights[k] = random_weight();
      end
    endfunction

    function int strip_beats();
      return HEADER_BEATS + length / COLUMNS_PER_BEAT;
    endfunction

    function int strips();
      return rows_total / ROWS;
    endfunction

    function int beats();
      return strips() * strip_beats();
    endfunction

    function int result_beats();
      return rows_total / 4;
    endfunction

    function logic [255:0] beat_data(int beat);
      logic [255:0] data;
      int strip;
      int position;
      int row;
      int column;
      strip = beat / strip_beats();
      position = beat % strip_beats();
      data = 0;
      if (position < HEADER_BEATS) begin
        for (int i = 0; i < 16; i++) begin
          data[16 * i +: 16] = row_scales[strip * ROWS + 16 * position + i];
        end
      end else begin
        for (int j = 0; j < 32; j++) begin
          row = strip * ROWS + j % ROWS;
          column = (position - HEADER_BEATS) * COLUMNS_PER_BEAT + j / ROWS;
          data[8 * j +: 8] = weights[row * length + column];
        end
      end
      return data;
    endfunction

    function bit beat_last(int beat);
      if (beat == beats() - 1) begin
        return !missing_last;
      end
      foreach (early_beats[i]) begin
        if (early_beats[i] == beat) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // last column beat of a strip
    function bit strip_end(int beat);
      return beat % strip_beats() == strip_beats() - 1;
    endfunction

    function logic [63:0] result_data(int beat);
      return {expected[4 * beat + 3], expected[4 * beat + 2], expected[4 * beat + 1], expected[4 * beat]};
    endfunction

    // ERROR bits 5:4 that the matrix raises when it finishes
    function logic [1:0] nonfinite_flags();
      return {r_nonfinite, x_nonfinite};
    endfunction

    // Expected results against the vector's quantized elements, scales and r,
    // and the non-finite flags of the matrix.
    function void predict(vector_job vector);
      logic [31:0] partial;
      longint block_total;
      bit nan;
      int base;
      x_nonfinite = vector.nonfinite;
      r_nonfinite = 0;
      for (int row = 0; row < rows_total; row++) begin
        partial = 0;
        base = row * length;
        for (int b = 0; b < length / BLOCK; b++) begin
          block_total = 0;
          nan = 0;
          for (int k = BLOCK * b; k < BLOCK * b + BLOCK; k++) begin
            block_total += e4m3_product(weights[base + k], vector.elements[k]);
            nan |= e4m3_is_nan(weights[base + k]);
          end
          partial = fp32_add(partial, block_value(block_total, vector.scales[b], nan));
        end
        expected[row] = row_finish(partial, vector.norm, row_scales[row]);
        r_nonfinite |= bf16_is_nonfinite(expected[row]);
      end
    endfunction
  endclass

endpackage
