// FP32 adder unit testbench

module fp32_add_tb;

  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] in_a [$];
  logic [31:0] in_b [$];
  logic [31:0] expected [$];
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [31:0] word_sum;
  string       path;
  string       line;
  int          file;
  int          cases;
  int          errors;

  fp32_add dut (
    .clk(clk),
    .a  (a),
    .b  (b),
    .sum(sum)
  );

  always #5 clk = !clk;

  initial begin
    // read the vectors, skipping the title line
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp32_add.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(line, file));
    while ($fscanf(file, "%h %h %h\n", word_a, word_b, word_sum) == 3) begin
      in_a.push_back(word_a);
      in_b.push_back(word_b);
      expected.push_back(word_sum);
    end
    $fclose(file);
    cases = expected.size();
    $display("fp32_add: %0d cases from %s", cases, path);

    // apply one case a cycle and check each result LATENCY edges later
    errors = 0;
    for (int i = 0; i < cases + LATENCY; i++) begin
      if (i < cases) begin
        a = in_a[i];
        b = in_b[i];
      end
      @(posedge clk);
      #1;
      if ((i >= LATENCY - 1) && (i - (LATENCY - 1) < cases)) begin
        automatic int k = i - (LATENCY - 1);
        if (sum !== expected[k]) begin
          errors++;
          if (errors <= 10) begin
            $display("case %0d: %08h + %08h gave %08h, expected %08h", k, in_a[k], in_b[k], sum, expected[k]);
          end
        end
      end
      if ((i > 0) && (i % 5000 == 0)) begin
        $display("fp32_add: %0d cases applied", i);
      end
    end

    if ((errors == 0) && (cases > 0)) begin
      $display("PASS fp32_add: %0d cases", cases);
    end else begin
      $error("FAIL fp32_add: %0d of %0d cases wrong", errors, cases);
    end
    $finish;
  end

endmodule
