// FP32 multiplier

module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // operand fields
  logic        sign;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;

  // special results
  logic        special;
  logic [31:0] special_value;

  // stage one registers
  logic        s1_special;
  logic [31:0] s1_special_value;
  logic        s1_sign;
  logic signed [9:0] s1_exp;
  logic [31:0] s1_low;
  logic [31:0] s1_middle;
  logic [31:0] s1_high;

  // stage two
  logic [47:0] full;
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic signed [9:0] exp_normalized;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exp_rounded;

  // unpack with subnormals read as zero
  assign sign = a[31] ^ b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign nan_a = (exp_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exp_b == 8'hFF) && (b[22:0] != 23'd0);
  assign inf_a = (exp_a == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b = (exp_b == 8'hFF) && (b[22:0] == 23'd0);
  assign mant_a = {1'b1, a[22:0]};
  assign mant_b = {1'b1, b[22:0]};

  // special operands
  always_comb begin
    special = 1'b1;
    special_value = CANONICAL_NAN;
    if (nan_a || nan_b || (inf_a && zero_b) || (inf_b && zero_a)) begin
      special_value = CANONICAL_NAN;
    end else if (inf_a || inf_b) begin
      special_value = {sign, 8'hFF, 23'd0};
    end else if (zero_a || zero_b) begin
      special_value = {sign, 31'd0};
    end else begin
      special = 1'b0;
    end
  end

  // Three partial products keep the first stage short, and the second stage adds them.
  always_ff @(posedge clk) begin
    s1_special <= special;
    s1_special_value <= special_value;
    s1_sign <= sign;
    s1_exp <= $signed({2'b00, exp_a}) + $signed({2'b00, exp_b}) - 10'sd127;
    s1_low <= mant_a * mant_b[7:0];
    s1_middle <= mant_a * mant_b[15:8];
    s1_high <= mant_a * mant_b[23:16];
  end

  // combine the halves
  assign full = {16'd0, s1_low} + {8'd0, s1_middle, 8'd0} + {s1_high, 16'd0};

  // normalize by at most one place
  always_comb begin
    if (full[47]) begin
      mant = full[47:24];
      guard = full[23];
      sticky = full[22:0] != 23'd0;
      exp_normalized = s1_exp + 10'sd1;
    end else begin
      mant = full[46:23];
      guard = full[22];
      sticky = full[21:0] != 22'd0;
      exp_normalized = s1_exp;
    end
  end

  // round to nearest even
  assign round_up = guard && (sticky || mant[0]);
  assign rounded = {1'b0, mant} + {24'd0, round_up};
  assign exp_rounded = exp_normalized + {9'd0, rounded[24]};

  // stage two
  always_ff @(posedge clk) begin
    if (s1_special) begin
      product <= s1_special_value;
    end else if (exp_rounded >= 10'sd255) begin
      product <= {s1_sign, 8'hFF, 23'd0};
    end else if (exp_rounded <= 10'sd0) begin
      product <= {s1_sign, 31'd0};
    end else begin
      product <= {s1_sign, exp_rounded[7:0], rounded[22:0]};
    end
  end

endmodule
