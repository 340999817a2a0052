// FP32 to BF16 unit testbench

module fp32_to_bf16_tb;

  logic [31:0] value;
  logic [15:0] result;
  logic [31:0] in_value [$];
  logic [31:0] expected [$];
  logic [31:0] word_value;
  logic [31:0] word_result;
  string       path;
  string       line;
  int          file;
  int          cases;
  int          errors;

  fp32_to_bf16 dut (
    .value (value),
    .result(result)
  );

  initial begin
    // read the vectors, skipping the title line
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp32_to_bf16.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(line, file));
    while ($fscanf(file, "%h %h\n", word_value, word_result) == 2) begin
      in_value.push_back(word_value);
      expected.push_back(word_result);
    end
    $fclose(file);
    cases = expected.size();
    $display("fp32_to_bf16: %0d cases from %s", cases, path);

    // check every case
    errors = 0;
    for (int i = 0; i < cases; i++) begin
      value = in_value[i];
      #1;
      if ({16'd0, result} !== expected[i]) begin
        errors++;
        if (errors <= 10) begin
          $display("case %0d: %08h gave %04h, expected %04h", i, in_value[i], result, expected[i][15:0]);
        end
      end
    end

    if ((errors == 0) && (cases > 0)) begin
      $display("PASS fp32_to_bf16: %0d cases", cases);
    end else begin
      $error("FAIL fp32_to_bf16: %0d of %0d cases wrong", errors, cases);
    end
    $finish;
  end

endmodule
