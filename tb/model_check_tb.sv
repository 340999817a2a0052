// nqg model check

`timescale 1ns / 1ps

module model_check_tb;
  import nqg_model_pkg::*;

  string case_folder;
  int failures;
  int checked;

  // Read the next hex number, skipping white space and # comments.
  function automatic bit read_hex(int handle, output logic [63:0] value);
    int character;
    bit found;

    value = 0;
    found = 0;
    forever begin
      character = $fgetc(handle);
      if (character < 0) begin
        return found;
      end
      if (character == "#" && !found) begin
        while (character >= 0 && character != "\n") begin
          character = $fgetc(handle);
        end
      end else if (character == " " || character == "\n" || character == "\t" || character == "\r") begin
        if (found) begin
          return 1;
        end
      end else begin
        found = 1;
        if (character >= "0" && character <= "9") begin
          value = (value << 4) | 64'(character - "0");
        end else if (character >= "a" && character <= "f") begin
          value = (value << 4) | 64'(character - "a" + 10);
        end else if (character >= "A" && character <= "F") begin
          value = (value << 4) | 64'(character - "A" + 10);
        end else begin
          $error("bad character %0d in a case file", character);
          return 0;
        end
      end
    end
  endfunction

  function automatic int open_cases(string name);
    int handle;
    handle = $fopen({case_folder, "/", name}, "r");
    if (handle == 0) begin
      $display("MODEL FAIL cannot open %s/%s", case_folder, name);
      failures++;
    end
    return handle;
  endfunction

  function automatic void compare(string kind, int line, logic [63:0] got, logic [63:0] expected);
    checked++;
    if (got !== expected) begin
      failures++;
      if (failures < 40) begin
        $display("MODEL FAIL %s case %0d: expected %h, got %h", kind, line, expected, got);
      end
    end
  endfunction

  // Check binary FP32 operations
  task automatic check_binary(string name, int operation);
    int handle;
    int line;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] expected;
    logic [31:0] got;

    handle = open_cases(name);
    if (handle == 0) begin
      return;
    end
    line = 0;
    while (read_hex(handle, a)) begin
      void'(read_hex(handle, b));
      void'(read_hex(handle, expected));
      line++;
      case (operation)
        0: got = fp32_add(a[31:0], b[31:0]);
        1: got = fp32_mul(a[31:0], b[31:0]);
        default: got = fp32_div(a[31:0], b[31:0]);
      endcase
      compare(name, line, 64'(got), expected);
    end
    $fclose(handle);
    $display("checked %s: %0d cases", name, line);
  endtask

  // Check inverse square roots
  task automatic check_rsqrt();
    int handle;
    int line;
    logic [63:0] t;
    logic [63:0] expected;

    handle = open_cases("fp32_rsqrt.txt");
    if (handle == 0) begin
      return;
    end
    line = 0;
    while (read_hex(handle, t)) begin
      void'(read_hex(handle, expected));
      line++;
      compare("fp32_rsqrt.txt", line, 64'(fp32_rsqrt(t[31:0])), expected);
    end
    $fclose(handle);
    $display("checked fp32_rsqrt.txt: %0d cases", line);
  endtask

  // Check BF16 rounding
  task automatic check_bf16();
    int handle;
    int line;
    logic [63:0] y;
    logic [63:0] expected;

    handle = open_cases("bf16_round.txt");
    if (handle == 0) begin
      return;
    end
    line = 0;
    while (read_hex(handle, y)) begin
      void'(read_hex(handle, expected));
      line++;
      compare("bf16_round.txt", line, 64'(fp32_to_bf16(y[31:0])), expected);
    end
    $fclose(handle);
    $display("checked bf16_round.txt: %0d cases", line);
  endtask

  // Check block quantization and square sums
  task automatic check_quantize();
    int handle;
    int line;
    logic [63:0] value;
    logic [15:0] block[BLOCK];
    logic [7:0] scale;
    logic [47:0] square_sum;

    handle = open_cases("quantize.txt");
    if (handle == 0) begin
      return;
    end
    line = 0;
    while (read_hex(handle, value)) begin
      line++;
      block[0] = value[15:0];
      for (int k = 1; k < BLOCK; k++) begin
        void'(read_hex(handle, value));
        block[k] = value[15:0];
      end
      scale = block_scale(block);
      void'(read_hex(handle, value));
      compare("quantize.txt scale", line, 64'(scale), value);
      if (value[7:0] != SCALE_NAN) begin
        for (int k = 0; k < BLOCK; k++) begin
          void'(read_hex(handle, value));
          compare("quantize.txt element", line, 64'(quantize_element(block[k], scale)), value);
        end
        square_sum = block_square_sum(block);
        void'(read_hex(handle, value));
        compare("quantize.txt square sum", line, 64'(square_sum), value);
        void'(read_hex(handle, value));
        compare("quantize.txt block value", line,
                64'(square_sum_value(square_sum, block_max_exponent(block))), value);
      end
    end
    $fclose(handle);
    $display("checked quantize.txt: %0d blocks", line);
  endtask

  // Check block sums and their FP32 values
  task automatic check_block_value();
    int handle;
    int line;
    logic [63:0] value;
    logic [7:0] weights[BLOCK];
    logic [7:0] activations[BLOCK];
    logic [7:0] scale;
    longint sum;
    bit nan;

    handle = open_cases("block_value.txt");
    if (handle == 0) begin
      return;
    end
    line = 0;
    while (read_hex(handle, value)) begin
      line++;
      weights[0] = value[7:0];
      for (int k = 1; k < BLOCK; k++) begin
        void'(read_hex(handle, value));
        weights[k] = value[7:0];
      end
      for (int k = 0; k < BLOCK; k++) begin
        void'(read_hex(handle, value));
        activations[k] = value[7:0];
      end
      void'(read_hex(handle, value));
      scale = value[7:0];
      sum = 0;
      nan = 0;
      for (int k = 0; k < BLOCK; k++) begin
        sum += e4m3_product(weights[k], activations[k]);
        nan |= e4m3_is_nan(weights[k]);
      end
      void'(read_hex(handle, value));
      if (!nan && scale != SCALE_NAN) begin
        compare("block_value.txt sum", line, 64'(sum), value);
      end
      void'(read_hex(handle, value));
      compare("block_value.txt value", line, 64'(block_value(sum, scale, nan)), value);
    end
    $fclose(handle);
    $display("checked block_value.txt: %0d blocks", line);
  endtask

  // Check the row finish
  task automatic check_row_finish();
    int handle;
    int line;
    logic [63:0] partial;
    logic [63:0] norm;
    logic [63:0] row_scale;
    logic [63:0] expected;

    handle = open_cases("row_finish.txt");
    if (handle == 0) begin
      return;
    end
    line = 0;
    while (read_hex(handle, partial)) begin
      void'(read_hex(handle, norm));
      void'(read_hex(handle, row_scale));
      void'(read_hex(handle, expected));
      line++;
      compare("row_finish.txt", line, 64'(row_finish(partial[31:0], norm[31:0], row_scale[15:0])), expected);
    end
    $fclose(handle);
    $display("checked row_finish.txt: %0d cases", line);
  endtask

  // Check whole vectors through every step
  task automatic check_vectors();
    int handle;
    int count;
    logic [63:0] value;
    int length;
    int row_count;
    logic [31:0] epsilon;
    logic [15:0] x[];
    logic [15:0] block[BLOCK];
    logic [7:0] scales[];
    logic [7:0] elements[];
    logic [31:0] sum;
    logic [31:0] norm;
    logic [15:0] row_scale;
    logic [7:0] weights[];
    logic [31:0] partial;
    longint block_total;
    bit nan;

    handle = open_cases("vector.txt");
    if (handle == 0) begin
      return;
    end
    count = 0;
    while (read_hex(handle, value)) begin
      count++;
      length = int'(value);
      void'(read_hex(handle, value));
      row_count = int'(value);
      void'(read_hex(handle, value));
      epsilon = value[31:0];
      void'(read_hex(handle, value));
      x = new[length];
      for (int k = 0; k < length; k++) begin
        logic [63:0] element;
        void'(read_hex(handle, element));
        x[k] = element[15:0];
      end

      // quantize and sum squares
      scales = new[length / BLOCK];
      elements = new[length];
      sum = 0;
      for (int b = 0; b < length / BLOCK; b++) begin
        for (int k = 0; k < BLOCK; k++) begin
          block[k] = x[BLOCK * b + k];
        end
        scales[b] = block_scale(block);
        if (scales[b] == SCALE_NAN) begin
          sum = FP32_NAN;
        end else begin
          sum = fp32_add(sum, square_sum_value(block_square_sum(block), block_max_exponent(block)));
          for (int k = 0; k < BLOCK; k++) begin
            elements[BLOCK * b + k] = quantize_element(block[k], scales[b]);
          end
        end
      end
      norm = norm_factor(sum, length, epsilon);
      compare("vector.txt r", count, 64'(norm), value);

      // rows
      weights = new[length];
      for (int row = 0; row < row_count; row++) begin
        void'(read_hex(handle, value));
        row_scale = value[15:0];
        for (int k = 0; k < length; k++) begin
          void'(read_hex(handle, value));
          weights[k] = value[7:0];
        end
        partial = 0;
        for (int b = 0; b < length / BLOCK; b++) begin
          block_total = 0;
          nan = 0;
          for (int k = BLOCK * b; k < BLOCK * b + BLOCK; k++) begin
            block_total += e4m3_product(weights[k], elements[k]);
            nan |= e4m3_is_nan(weights[k]);
          end
          partial = fp32_add(partial, block_value(block_total, scales[b], nan));
        end
        void'(read_hex(handle, value));
        compare("vector.txt row", 1000 * count + row, 64'(row_finish(partial, norm, row_scale)), value);
      end
    end
    $fclose(handle);
    $display("checked vector.txt: %0d vectors", count);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    failures = 0;
    checked = 0;

    check_binary("fp32_add.txt", 0);
    check_binary("fp32_mul.txt", 1);
    check_binary("fp32_div.txt", 2);
    check_rsqrt();
    check_bf16();
    check_quantize();
    check_block_value();
    check_row_finish();
    check_vectors();

    if (failures != 0 || checked == 0) begin
      $display("MODEL FAIL: %0d of %0d checks", failures, checked);
      $fatal(1, "model check failed");
    end
    $display("MODEL PASS: %0d checks", checked);
    $finish;
  end

endmodule
