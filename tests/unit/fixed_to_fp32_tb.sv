// fixed point to FP32 unit testbench

module fixed_to_fp32_tb;

  localparam int LATENCY = 2;

  logic               clk = 1'b0;
  logic [41:0]        value_signed;
  logic [47:0]        value_unsigned;
  logic signed [10:0] exponent;
  logic               nan;
  logic [31:0]        result_signed;
  logic [31:0]        result_unsigned;

  fixed_to_fp32 #(
    .WIDTH (42),
    .SIGNED(1'b1)
  ) dut_signed (
    .clk     (clk),
    .value   (value_signed),
    .exponent(exponent),
    .nan     (nan),
    .result  (result_signed)
  );

  fixed_to_fp32 #(
    .WIDTH (48),
    .SIGNED(1'b0)
  ) dut_unsigned (
    .clk     (clk),
    .value   (value_unsigned),
    .exponent(exponent),
    .nan     (nan),
    .result  (result_unsigned)
  );

  always #5 clk = !clk;

  // run one vector file through one of the two instances
  task automatic run(input string path, input bit wide, output int cases, output int errors);
    logic [63:0] in_value [$];
    logic [63:0] in_control [$];
    logic [63:0] expected [$];
    logic [63:0] word_value;
    logic [63:0] word_control;
    logic [63:0] word_result;
    logic [31:0] result;
    string       line;
    int          file;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(line, file));
    while ($fscanf(file, "%h %h %h\n", word_value, word_control, word_result) == 3) begin
      in_value.push_back(word_value);
      in_control.push_back(word_control);
      expected.push_back(word_result);
    end
    $fclose(file);
    cases = expected.size();
    errors = 0;
    $display("fixed_to_fp32: %0d cases from %s", cases, path);

    for (int i = 0; i < cases + LATENCY; i++) begin
      if (i < cases) begin
        value_signed = in_value[i][41:0];
        value_unsigned = in_value[i][47:0];
        exponent = in_control[i][11:1];
        nan = in_control[i][0];
      end
      @(posedge clk);
      #1;
      result = wide ? result_unsigned : result_signed;
      if ((i >= LATENCY - 1) && (i - (LATENCY - 1) < cases)) begin
        automatic int k = i - (LATENCY - 1);
        if (result !== expected[k][31:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("case %0d: value %h exponent %0d nan %0d gave %08h, expected %08h", k, in_value[k], $signed(in_control[k][11:1]), in_control[k][0], result, expected[k][31:0]);
          end
        end
      end
    end
  endtask

  initial begin
    string path_signed;
    string path_unsigned;
    int    cases_signed;
    int    cases_unsigned;
    int    errors_signed;
    int    errors_unsigned;

    if (!$value$plusargs("vectors42=%s", path_signed)) begin
      path_signed = "tests/cases/fixed_to_fp32_42.hex";
    end
    if (!$value$plusargs("vectors48=%s", path_unsigned)) begin
      path_unsigned = "tests/cases/fixed_to_fp32_48.hex";
    end

    run(path_signed, 1'b0, cases_signed, errors_signed);
    $display("fixed_to_fp32: 42-bit signed, %0d errors", errors_signed);
    run(path_unsigned, 1'b1, cases_unsigned, errors_unsigned);
    $display("fixed_to_fp32: 48-bit unsigned, %0d errors", errors_unsigned);

    if ((errors_signed + errors_unsigned == 0) && (cases_signed > 0) && (cases_unsigned > 0)) begin
      $display("PASS fixed_to_fp32: %0d cases at width 42, %0d at width 48", cases_signed, cases_unsigned);
    end else begin
      $error("FAIL fixed_to_fp32: %0d and %0d cases wrong", errors_signed, errors_unsigned);
    end
    $finish;
  end

endmodule
