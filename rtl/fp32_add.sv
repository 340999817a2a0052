// FP32 adder

module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // operand fields
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        max_exp_a;
  logic        max_exp_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;

  // ordering and alignment
  logic        a_larger;
  logic        effective_sub;
  logic [8:0]  diff_ab;
  logic [8:0]  diff_ba;
  logic [7:0]  exp_large;
  logic        sign_large;
  logic [23:0] mant_large;
  logic [55:0] shifted_a;
  logic [55:0] shifted_b;
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;
  logic [26:0] aligned_small;

  // near path
  logic        exp_equal;
  logic        a_one_above;
  logic        b_one_above;
  logic [23:0] equal_a_minus_b;
  logic [23:0] equal_b_minus_a;
  logic [24:0] above_a_minus_b;
  logic [24:0] above_b_minus_a;
  logic [24:0] near_difference;
  logic        near_select;

  // special results
  logic        special;
  logic [31:0] special_value;

  // stage one registers
  logic        s1_special;
  logic [31:0] s1_special_value;
  logic        s1_near;
  logic        s1_sub;
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [23:0] s1_mant_large;
  logic [26:0] s1_aligned_small;
  logic [24:0] s1_near_difference;

  // far path
  logic [27:0] far_large;
  logic [27:0] far_small;
  logic [27:0] far_sum;
  logic [23:0] far_mant;
  logic        far_guard;
  logic        far_sticky;
  logic signed [9:0] far_exp;
  logic        far_round_up;
  logic [24:0] far_rounded;
  logic signed [9:0] far_exp_rounded;
  logic [31:0] far_result;

  // near path normalization
  logic [4:0]  near_zeros;
  logic [24:0] near_normalized;
  logic signed [9:0] near_exp;
  logic [31:0] near_result;

  // unpack with subnormals read as zero
  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign max_exp_a = exp_a == 8'hFF;
  assign max_exp_b = exp_b == 8'hFF;
  assign nan_a = max_exp_a && (a[22:0] != 23'd0);
  assign nan_b = max_exp_b && (b[22:0] != 23'd0);
  assign inf_a = max_exp_a && (a[22:0] == 23'd0);
  assign inf_b = max_exp_b && (b[22:0] == 23'd0);
  assign mant_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mant_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // order by magnitude
  assign a_larger = {exp_a, mant_a[22:0]} >= {exp_b, mant_b[22:0]};
  assign effective_sub = sign_a ^ sign_b;
  assign diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
  assign diff_ba = {1'b0, exp_b} - {1'b0, exp_a};
  assign exp_large = a_larger ? exp_a : exp_b;
  assign sign_large = a_larger ? sign_a : sign_b;
  assign mant_large = a_larger ? mant_a : mant_b;

  // Both operands are shifted in parallel so that the shift does not wait for the comparison.
  assign shifted_a = {mant_a, 32'd0} >> diff_ba[4:0];
  assign shifted_b = {mant_b, 32'd0} >> diff_ab[4:0];
  assign aligned_a = (diff_ba[7:5] != 3'd0) ? {26'd0, mant_a != 24'd0} : {shifted_a[55:30], shifted_a[29:0] != 30'd0};
  assign aligned_b = (diff_ab[7:5] != 3'd0) ? {26'd0, mant_b != 24'd0} : {shifted_b[55:30], shifted_b[29:0] != 30'd0};
  assign aligned_small = a_larger ? aligned_b : aligned_a;

  // exact differences for exponents at most one apart
  assign exp_equal = exp_a == exp_b;
  assign a_one_above = diff_ab == 9'd1;
  assign b_one_above = diff_ba == 9'd1;
  assign equal_a_minus_b = mant_a - mant_b;
  assign equal_b_minus_a = mant_b - mant_a;
  assign above_a_minus_b = {mant_a, 1'b0} - {1'b0, mant_b};
  assign above_b_minus_a = {mant_b, 1'b0} - {1'b0, mant_a};

  always_comb begin
    if (exp_equal) begin
      near_difference = a_larger ? {equal_a_minus_b, 1'b0} : {equal_b_minus_a, 1'b0};
    end else if (a_one_above) begin
      near_difference = above_a_minus_b;
    end else begin
      near_difference = above_b_minus_a;
    end
  end

  // A difference without cancellation still needs rounding, so it takes the far path.
  assign near_select = effective_sub && (exp_equal || ((a_one_above || b_one_above) && !near_difference[24]));

  // special operands
  always_comb begin
    special = 1'b1;
    special_value = CANONICAL_NAN;
    if (nan_a || nan_b || (inf_a && inf_b && effective_sub)) begin
      special_value = CANONICAL_NAN;
    end else if (inf_a) begin
      special_value = a;
    end else if (inf_b) begin
      special_value = b;
    end else if (zero_a && zero_b) begin
      special_value = {sign_a && sign_b, 31'd0};
    end else if (zero_a) begin
      special_value = b;
    end else if (zero_b) begin
      special_value = a;
    end else begin
      special = 1'b0;
    end
  end

  // stage one
  always_ff @(posedge clk) begin
    s1_special <= special;
    s1_special_value <= special_value;
    s1_near <= near_select;
    s1_sub <= effective_sub;
    s1_sign <= sign_large;
    s1_exp <= exp_large;
    s1_mant_large <= mant_large;
    s1_aligned_small <= aligned_small;
    s1_near_difference <= near_difference;
  end

  // add or subtract the aligned significands
  assign far_large = {1'b0, s1_mant_large, 3'd0};
  assign far_small = {1'b0, s1_aligned_small};
  assign far_sum = s1_sub ? far_large - far_small : far_large + far_small;

  // normalize by at most one place
  always_comb begin
    if (far_sum[27]) begin
      far_mant = far_sum[27:4];
      far_guard = far_sum[3];
      far_sticky = far_sum[2:0] != 3'd0;
      far_exp = $signed({2'b00, s1_exp}) + 10'sd1;
    end else if (far_sum[26]) begin
      far_mant = far_sum[26:3];
      far_guard = far_sum[2];
      far_sticky = far_sum[1:0] != 2'd0;
      far_exp = $signed({2'b00, s1_exp});
    end else begin
      far_mant = far_sum[25:2];
      far_guard = far_sum[1];
      far_sticky = far_sum[0];
      far_exp = $signed({2'b00, s1_exp}) - 10'sd1;
    end
  end

  // round to nearest even
  assign far_round_up = far_guard && (far_sticky || far_mant[0]);
  assign far_rounded = {1'b0, far_mant} + {24'd0, far_round_up};
  assign far_exp_rounded = far_exp + {9'd0, far_rounded[24]};

  always_comb begin
    if (far_exp_rounded >= 10'sd255) begin
      far_result = {s1_sign, 8'hFF, 23'd0};
    end else if (far_exp_rounded <= 10'sd0) begin
      far_result = {s1_sign, 31'd0};
    end else begin
      far_result = {s1_sign, far_exp_rounded[7:0], far_rounded[22:0]};
    end
  end

  // normalize the exact near difference
  always_comb begin
    near_zeros = 5'd24;
    for (int i = 0; i <= 24; i++) begin
      if (s1_near_difference[i]) begin
        near_zeros = 5'(24 - i);
      end
    end
  end

  assign near_normalized = s1_near_difference << near_zeros;
  assign near_exp = $signed({2'b00, s1_exp}) - $signed({5'd0, near_zeros});

  always_comb begin
    if (s1_near_difference == 25'd0) begin
      near_result = 32'd0;
    end else if (near_exp <= 10'sd0) begin
      near_result = {s1_sign, 31'd0};
    end else begin
      near_result = {s1_sign, near_exp[7:0], near_normalized[23:1]};
    end
  end

  // stage two
  always_ff @(posedge clk) begin
    if (s1_special) begin
      sum <= s1_special_value;
    end else if (s1_near) begin
      sum <= near_result;
    end else begin
      sum <= far_result;
    end
  end

endmodule
