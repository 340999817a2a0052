// nqg reference model

package nqg_model_pkg;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_POSITIVE_INFINITY = 32'h7F80_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;
  localparam logic [7:0] SCALE_NAN = 8'hFF;
  localparam int BLOCK = 32;

  // FP32 operand classes
  function automatic bit fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit fp32_is_infinity(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  // Subnormal inputs count as zero.
  function automatic bit fp32_is_zero(logic [31:0] value);
    return value[30:23] == 8'h00;
  endfunction

  function automatic logic [31:0] fp32_zero(bit sign);
    return {sign, 31'd0};
  endfunction

  function automatic logic [31:0] fp32_infinity(bit sign);
    return {sign, 8'hFF, 23'd0};
  endfunction

  // Round magnitude x 2^exponent to FP32, ties to even. The magnitude must not
  // be zero. A result below 2^-126 after rounding flushes to zero, an overflow
  // gives infinity.
  function automatic logic [31:0] fp32_round(bit sign, logic [127:0] magnitude, int exponent);
    int top;
    int result_exponent;
    logic [127:0] significand;
    logic [127:0] remainder;
    logic [127:0] half;
    bit round_up;

    top = 127;
    while (top > 0 && !magnitude[top]) begin
      top--;
    end

    if (top > 23) begin
      significand = magnitude >> (top - 23);
      remainder = magnitude & ((128'd1 << (top - 23)) - 128'd1);
      half = 128'd1 << (top - 24);
      round_up = remainder > half || (remainder == half && significand[0]);
      significand = significand + (round_up ? 128'd1 : 128'd0);
    end else begin
      significand = magnitude << (23 - top);
    end

    result_exponent = top + exponent;
    if (significand[24]) begin
      significand = significand >> 1;
      result_exponent++;
    end

    if (result_exponent > 127) begin
      return fp32_infinity(sign);
    end
    if (result_exponent < -126) begin
      return fp32_zero(sign);
    end
    return {sign, 8'(result_exponent + 127), significand[22:0]};
  endfunction

  // Significand of a normal FP32 value, exponent so that value = significand x 2^exponent
  function automatic logic [23:0] fp32_significand(logic [31:0] value);
    return {1'b1, value[22:0]};
  endfunction

  function automatic int fp32_exponent(logic [31:0] value);
    return int'(value[30:23]) - 150;
  endfunction

  function automatic logic [31:0] fp32_from_int(int value);
    if (value == 0) begin
      return 32'd0;
    end
    if (value < 0) begin
      return fp32_round(1'b1, 128'(-value), 0);
    end
    return fp32_round(1'b0, 128'(value), 0);
  endfunction

  // FP32 add
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    bit sign_a;
    bit sign_b;
    logic [31:0] larger;
    logic [31:0] smaller;
    int shift;
    logic [127:0] larger_term;
    logic [127:0] smaller_term;
    logic [127:0] magnitude;
    bit sign;

    sign_a = a[31];
    sign_b = b[31];

    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    if (fp32_is_infinity(a) && fp32_is_infinity(b)) begin
      return sign_a == sign_b ? a : FP32_NAN;
    end
    if (fp32_is_infinity(a)) begin
      return a;
    end
    if (fp32_is_infinity(b)) begin
      return b;
    end
    if (fp32_is_zero(a) && fp32_is_zero(b)) begin
      return fp32_zero(sign_a && sign_b);
    end
    if (fp32_is_zero(a)) begin
      return b;
    end
    if (fp32_is_zero(b)) begin
      return a;
    end

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end

    // A term more than 64 places below only decides the side of the rounding,
    // so it is clamped to 64 places, which keeps the sum exact in 128 bits.
    shift = fp32_exponent(larger) - fp32_exponent(smaller);
    if (shift > 64) begin
      shift = 64;
    end
    larger_term = 128'(fp32_significand(larger)) << 64;
    smaller_term = 128'(fp32_significand(smaller)) << (64 - shift);

    sign = larger[31];
    if (larger[31] == smaller[31]) begin
      magnitude = larger_term + smaller_term;
    end else begin
      magnitude = larger_term - smaller_term;
    end
    if (magnitude == 0) begin
      return 32'd0;
    end
    return fp32_round(sign, magnitude, fp32_exponent(larger) - 64);
  endfunction

  // FP32 multiply
  function automatic logic [31:0] fp32_mul(logic [31:0] a, logic [31:0] b);
    bit sign;
    logic [127:0] magnitude;

    sign = a[31] ^ b[31];
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    if ((fp32_is_infinity(a) && fp32_is_zero(b)) || (fp32_is_zero(a) && fp32_is_infinity(b))) begin
      return FP32_NAN;
    end
    if (fp32_is_infinity(a) || fp32_is_infinity(b)) begin
      return fp32_infinity(sign);
    end
    if (fp32_is_zero(a) || fp32_is_zero(b)) begin
      return fp32_zero(sign);
    end
    magnitude = 128'(fp32_significand(a)) * 128'(fp32_significand(b));
    return fp32_round(sign, magnitude, fp32_exponent(a) + fp32_exponent(b));
  endfunction

  // FP32 divide
  function automatic logic [31:0] fp32_div(logic [31:0] a, logic [31:0] b);
    bit sign;
    logic [127:0] dividend;
    logic [127:0] quotient;
    logic [127:0] remainder;

    sign = a[31] ^ b[31];
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    if ((fp32_is_infinity(a) && fp32_is_infinity(b)) || (fp32_is_zero(a) && fp32_is_zero(b))) begin
      return FP32_NAN;
    end
    if (fp32_is_infinity(a) || fp32_is_zero(b)) begin
      return fp32_infinity(sign);
    end
    if (fp32_is_zero(a) || fp32_is_infinity(b)) begin
      return fp32_zero(sign);
    end

    // The quotient keeps at least 40 bits. A nonzero remainder is kept as a
    // low sticky bit, below any rounding position.
    dividend = 128'(fp32_significand(a)) << 64;
    quotient = dividend / 128'(fp32_significand(b));
    remainder = dividend % 128'(fp32_significand(b));
    quotient = (quotient << 1) | ((remainder != 0) ? 128'd1 : 128'd0);
    return fp32_round(sign, quotient, fp32_exponent(a) - fp32_exponent(b) - 65);
  endfunction

  // Correctly rounded inverse square root
  function automatic logic [31:0] fp32_rsqrt(logic [31:0] t);
    logic [127:0] scaled;
    int exponent;
    logic [127:0] target;
    logic [127:0] root;
    logic [127:0] trial;
    bit inexact;

    if (fp32_is_nan(t)) begin
      return FP32_NAN;
    end
    if (fp32_is_zero(t)) begin
      return FP32_POSITIVE_INFINITY;
    end
    if (t[31]) begin
      return FP32_NAN;
    end
    if (fp32_is_infinity(t)) begin
      return 32'd0;
    end

    // t = scaled x 2^exponent with an even exponent
    scaled = 128'(fp32_significand(t));
    exponent = fp32_exponent(t);
    if (exponent % 2 != 0) begin
      scaled = scaled << 1;
      exponent = exponent - 1;
    end

    // Find root = floor(2^40 / sqrt(scaled)) bit by bit from root^2 x scaled <= 2^80.
    // With scaled at least 2^23 the root is below 2^29.
    target = 128'd1 << 80;
    root = 0;
    for (int bit_index = 28; bit_index >= 0; bit_index--) begin
      trial = root | (128'd1 << bit_index);
      if (trial * trial * scaled <= target) begin
        root = trial;
      end
    end
    inexact = root * root * scaled != target;
    return fp32_round(1'b0, (root << 1) | (inexact ? 128'd1 : 128'd0), -(exponent / 2) - 41);
  endfunction

  // FP32 to BF16, ties to even
  function automatic logic [15:0] fp32_to_bf16(logic [31:0] value);
    logic [15:0] upper;
    logic [15:0] lower;

    if (fp32_is_nan(value)) begin
      return BF16_NAN;
    end
    upper = value[31:16];
    lower = value[15:0];
    if (lower > 16'h8000 || (lower == 16'h8000 && upper[0])) begin
      upper = upper + 16'd1;
    end
    return upper;
  endfunction

  // BF16 infinity or NaN
  function automatic bit bf16_is_nonfinite(logic [15:0] value);
    return value[14:7] == 8'hFF;
  endfunction

  // BF16 to FP32, subnormal as zero
  function automatic logic [31:0] bf16_widen(logic [15:0] value);
    if (value[14:7] == 8'h00) begin
      return {value[15], 31'd0};
    end
    return {value, 16'h0000};
  endfunction

  // Largest finite exponent of a block, 0 if none
  function automatic logic [7:0] block_max_exponent(logic [15:0] x[BLOCK]);
    logic [7:0] largest;
    largest = 0;
    for (int k = 0; k < BLOCK; k++) begin
      if (x[k][14:7] != 8'hFF && x[k][14:7] > largest) begin
        largest = x[k][14:7];
      end
    end
    return largest;
  endfunction

  // E8M0 block scale
  function automatic logic [7:0] block_scale(logic [15:0] x[BLOCK]);
    logic [7:0] largest;
    for (int k = 0; k < BLOCK; k++) begin
      if (x[k][14:7] == 8'hFF) begin
        return SCALE_NAN;
      end
    end
    largest = block_max_exponent(x);
    return largest > 8 ? largest - 8'd8 : 8'd0;
  endfunction

  // BF16 element to E4M3 under a finite block scale
  function automatic logic [7:0] quantize_element(logic [15:0] x, logic [7:0] scale);
    bit sign;
    logic [7:0] significand;
    int k;
    logic [3:0] fraction;
    logic [3:0] dropped;
    int shift;
    int quotient;
    int remainder;
    int half;

    sign = x[15];
    if (x[14:7] == 8'h00) begin
      return {sign, 7'd0};
    end
    significand = {1'b1, x[6:0]};
    k = int'(x[14:7]) - int'(scale);

    if (k >= -6) begin
      fraction = {1'b0, x[6:4]};
      dropped = x[3:0];
      if (dropped > 4'd8 || (dropped == 4'd8 && fraction[0])) begin
        fraction = fraction + 4'd1;
      end
      if (fraction[3]) begin
        fraction = 0;
        k++;
      end
      if (k > 8 || (k == 8 && fraction == 4'd7)) begin
        return {sign, 7'h7E};
      end
      return {sign, 4'(k + 7), fraction[2:0]};
    end

    // subnormal: significand x 2^(k+2) rounded to an integer 0 to 8
    shift = -(k + 2);
    if (shift > 9) begin
      return {sign, 7'd0};
    end
    quotient = int'(significand) >> shift;
    remainder = int'(significand) & ((1 << shift) - 1);
    half = 1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient % 2 == 1)) begin
      quotient++;
    end
    return {sign, 7'(quotient)};
  endfunction

  // 48-bit truncated square sum of a block with a finite scale
  function automatic logic [47:0] block_square_sum(logic [15:0] x[BLOCK]);
    logic [7:0] largest;
    logic [47:0] sum;
    logic [47:0] term;
    logic [15:0] significand;

    largest = block_max_exponent(x);
    sum = 0;
    for (int k = 0; k < BLOCK; k++) begin
      if (x[k][14:7] != 8'h00 && x[k][14:7] != 8'hFF) begin
        significand = {8'd0, 1'b1, x[k][6:0]};
        term = (48'(significand * significand) << 27) >> (2 * (int'(largest) - int'(x[k][14:7])));
        sum = sum + term;
      end
    end
    return sum;
  endfunction

  // Block square sum as FP32
  function automatic logic [31:0] square_sum_value(logic [47:0] sum, logic [7:0] largest);
    if (sum == 0) begin
      return 32'd0;
    end
    return fp32_round(1'b0, 128'(sum), 2 * int'(largest) - 295);
  endfunction

  // Norm from the vector's square sum
  function automatic logic [31:0] norm_factor(logic [31:0] sum, int length, logic [31:0] epsilon);
    logic [31:0] mean;
    logic [31:0] shifted;
    mean = fp32_div(sum, fp32_from_int(length));
    shifted = fp32_add(mean, epsilon);
    return fp32_rsqrt(shifted);
  endfunction

  // E4M3 codes 0x7F and 0xFF are NaN
  function automatic bit e4m3_is_nan(logic [7:0] code);
    return code[6:0] == 7'h7F;
  endfunction

  // Product of two E4M3 values in units of 2^-18
  function automatic longint e4m3_product(logic [7:0] weight, logic [7:0] activation);
    longint significand_w;
    longint significand_a;
    int exponent_w;
    int exponent_a;
    longint magnitude;

    significand_w = weight[6:3] == 0 ? longint'(weight[2:0]) : longint'(weight[2:0]) + 8;
    significand_a = activation[6:3] == 0 ? longint'(activation[2:0]) : longint'(activation[2:0]) + 8;
    exponent_w = weight[6:3] == 0 ? 1 : int'(weight[6:3]);
    exponent_a = activation[6:3] == 0 ? 1 : int'(activation[6:3]);
    magnitude = (significand_w * significand_a) << (exponent_w + exponent_a - 2);
    return (weight[7] ^ activation[7]) ? -magnitude : magnitude;
  endfunction

  // Block value of one row as FP32
  function automatic logic [31:0] block_value(longint sum, logic [7:0] scale, bit nan);
    if (nan || scale == SCALE_NAN) begin
      return FP32_NAN;
    end
    if (sum == 0) begin
      return 32'd0;
    end
    if (sum < 0) begin
      return fp32_round(1'b1, 128'(-sum), int'(scale) - 145);
    end
    return fp32_round(1'b0, 128'(sum), int'(scale) - 145);
  endfunction

  // Partial x (r x row scale), rounded to BF16
  function automatic logic [15:0] row_finish(logic [31:0] partial, logic [31:0] norm, logic [15:0] row_scale);
    logic [31:0] factor;
    factor = fp32_mul(norm, bf16_widen(row_scale));
    return fp32_to_bf16(fp32_mul(partial, factor));
  endfunction

endpackage
