// front end reference model

package fe_model_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // E4M3 magnitude of a code in units of 2^-20
  function automatic longint unsigned e4m3_magnitude(input int code);
    int exponent;
    int fraction;
    exponent = (code >> 3) & 15;
    fraction = code & 7;
    if (exponent == 0) begin
      return longint'(fraction) << 11;
    end
    return longint'(8 + fraction) << (exponent + 10);
  endfunction

  // Pick the nearest E4M3 code by search, ties to the even code, so this model shares
  // nothing with the rounding in the design.
  function automatic logic [7:0] quantize_element(input logic [15:0] element, input int scale);
    int               exponent;
    int               shift;
    longint unsigned  magnitude;
    longint unsigned  distance;
    longint unsigned  best_distance;
    int               best;
    exponent = int'(element[14:7]);
    if (exponent == 0) begin
      return {element[15], 7'd0};
    end
    shift = exponent - scale;
    if (shift < -13) begin
      return {element[15], 7'd0};
    end
    magnitude = longint'(128 + int'(element[6:0])) << (shift + 13);
    best = 0;
    best_distance = magnitude;
    for (int code = 1; code < 127; code++) begin
      longint unsigned value;
      value = e4m3_magnitude(code);
      distance = (value > magnitude) ? value - magnitude : magnitude - value;
      if (distance < best_distance || (distance == best_distance && (code % 2) == 0)) begin
        best = code;
        best_distance = distance;
      end
    end
    return {element[15], 7'(best)};
  endfunction

  // block maximum and scale
  function automatic void block_scale(
    input  logic [31:0][15:0] block,
    output int                maximum,
    output bit                nonfinite,
    output logic [7:0]        scale
  );
    maximum = 0;
    nonfinite = 0;
    for (int k = 0; k < 32; k++) begin
      int exponent;
      exponent = int'(block[k][14:7]);
      if (exponent == 255) begin
        nonfinite = 1;
      end else if (exponent > maximum) begin
        maximum = exponent;
      end
    end
    if (nonfinite) begin
      scale = 8'hFF;
    end else if (maximum > 8) begin
      scale = 8'(maximum - 8);
    end else begin
      scale = 8'd0;
    end
  endfunction

  // 48-bit truncated square sum aligned to the block maximum
  function automatic longint unsigned block_square_sum(input logic [31:0][15:0] block, input int maximum);
    longint unsigned total;
    total = 0;
    for (int k = 0; k < 32; k++) begin
      int exponent;
      int significand;
      int shift;
      exponent = int'(block[k][14:7]);
      if (exponent != 0 && exponent != 255) begin
        significand = 128 + int'(block[k][6:0]);
        shift = 2 * (maximum - exponent);
        if (shift < 64) begin
          total += (longint'(significand * significand) << 27) >> shift;
        end
      end
    end
    return total;
  endfunction

  // round a positive integer times 2^exponent to FP32
  function automatic logic [31:0] round_to_fp32(input logic [299:0] magnitude, input int exponent, input bit sign);
    int              top;
    int              biased;
    logic [299:0]    shifted;
    logic [299:0]    remainder;
    logic [299:0]    half;
    logic [24:0]     significand;
    if (magnitude == 0) begin
      return 32'h0;
    end
    top = 0;
    for (int i = 0; i < 300; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end
    if (top <= 23) begin
      significand = 25'(magnitude << (23 - top));
    end else begin
      shifted = magnitude >> (top - 23);
      remainder = magnitude & ((300'd1 << (top - 23)) - 1);
      half = 300'd1 << (top - 24);
      significand = 25'(shifted);
      if (remainder > half || (remainder == half && significand[0])) begin
        significand = significand + 25'd1;
      end
      if (significand[24]) begin
        significand = significand >> 1;
        top = top + 1;
      end
    end
    biased = top + exponent + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (biased < 1) begin
      return {sign, 31'd0};
    end
    return {sign, 8'(biased), significand[22:0]};
  endfunction

  function automatic logic [31:0] fixed_to_fp32_model(input longint unsigned value, input int exponent, input bit nan);
    if (nan) begin
      return CANONICAL_NAN;
    end
    return round_to_fp32(300'(value), exponent, 1'b0);
  endfunction

  // FP32 addition with the engine's rules
  function automatic logic [31:0] fp32_add_model(input logic [31:0] a, input logic [31:0] b);
    bit           a_nan;
    bit           b_nan;
    bit           a_infinite;
    bit           b_infinite;
    bit           a_zero;
    bit           b_zero;
    int           a_exponent;
    int           b_exponent;
    int           low;
    logic [299:0] a_magnitude;
    logic [299:0] b_magnitude;
    logic [299:0] total;
    bit           sign;
    a_exponent = int'(a[30:23]);
    b_exponent = int'(b[30:23]);
    a_nan = a_exponent == 255 && a[22:0] != 0;
    b_nan = b_exponent == 255 && b[22:0] != 0;
    a_infinite = a_exponent == 255 && a[22:0] == 0;
    b_infinite = b_exponent == 255 && b[22:0] == 0;
    a_zero = a_exponent == 0;
    b_zero = b_exponent == 0;
    if (a_nan || b_nan || (a_infinite && b_infinite && a[31] != b[31])) begin
      return CANONICAL_NAN;
    end
    if (a_infinite) begin
      return {a[31], 8'hFF, 23'd0};
    end
    if (b_infinite) begin
      return {b[31], 8'hFF, 23'd0};
    end
    if (a_zero && b_zero) begin
      return (a[31] && b[31]) ? 32'h80000000 : 32'h0;
    end
    if (a_zero) begin
      return b;
    end
    if (b_zero) begin
      return a;
    end
    low = (a_exponent < b_exponent) ? a_exponent : b_exponent;
    a_magnitude = 300'({1'b1, a[22:0]}) << (a_exponent - low);
    b_magnitude = 300'({1'b1, b[22:0]}) << (b_exponent - low);
    if (a[31] == b[31]) begin
      total = a_magnitude + b_magnitude;
      sign = a[31];
    end else if (a_magnitude >= b_magnitude) begin
      total = a_magnitude - b_magnitude;
      sign = a[31];
    end else begin
      total = b_magnitude - a_magnitude;
      sign = b[31];
    end
    if (total == 0) begin
      return 32'h0;
    end
    return round_to_fp32(total, low - 150, sign);
  endfunction

endpackage
