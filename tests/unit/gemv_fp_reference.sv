// FP32 reference for the GEMV bench

package gemv_fp_reference;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // widen FP32 to double, reading a subnormal as zero
  function automatic real to_real(input logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'd0) begin
      wide = {bits[31], 63'd0};
    end else if (bits[30:23] == 8'hFF && bits[22:0] != 23'd0) begin
      wide = 64'h7FF8_0000_0000_0000;
    end else if (bits[30:23] == 8'hFF) begin
      wide = {bits[31], 11'h7FF, 52'd0};
    end else begin
      wide = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'd0};
    end
    return $bitstoreal(wide);
  endfunction

  // round a double to FP32: nearest even, zero below 2^-126, canonical NaN
  function automatic logic [31:0] from_real(input real value);
    logic [63:0] wide;
    logic        sign;
    int          exponent;
    logic [52:0] significand;
    logic [23:0] kept;
    logic [28:0] dropped;
    wide = $realtobits(value);
    sign = wide[63];
    if (wide[62:52] == 11'h7FF && wide[51:0] != 52'd0) begin
      return CANONICAL_NAN;
    end
    if (wide[62:52] == 11'h7FF) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (wide[62:52] == 11'd0) begin
      return {sign, 31'd0};
    end
    exponent = int'(wide[62:52]) - 1023;
    significand = {1'b1, wide[51:0]};
    kept = significand[52:29];
    dropped = significand[28:0];
    if (dropped[28] && (dropped[27:0] != 28'd0 || kept[0])) begin
      if (kept == 24'hFF_FFFF) begin
        kept = 24'h80_0000;
        exponent = exponent + 1;
      end else begin
        kept = kept + 1'b1;
      end
    end
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    if (exponent > 127) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic logic is_nan(input logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 23'd0;
  endfunction

  // Form the sum in double. It is exact up to an exponent difference of 28, and further
  // apart the smaller operand only reaches the sticky bit of the FP32 rounding.
  function automatic logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
    if (is_nan(a) || is_nan(b)) begin
      return CANONICAL_NAN;
    end
    return from_real(to_real(a) + to_real(b));
  endfunction

  function automatic logic [31:0] mul(input logic [31:0] a, input logic [31:0] b);
    if (is_nan(a) || is_nan(b)) begin
      return CANONICAL_NAN;
    end
    return from_real(to_real(a) * to_real(b));
  endfunction

  // convert value x 2^exponent, exact in double before the one rounding
  function automatic logic [31:0] fixed(input logic signed [41:0] value, input int exponent,
                                        input logic nan);
    if (nan) begin
      return CANONICAL_NAN;
    end
    return from_real(real'(value) * (2.0 ** exponent));
  endfunction

  function automatic logic [15:0] bf16(input logic [31:0] bits);
    logic [16:0] rounded;
    if (is_nan(bits)) begin
      return 16'h7FC0;
    end
    rounded = {1'b0, bits[31:16]};
    if (bits[15] && (bits[14:0] != 15'd0 || bits[16])) begin
      rounded = rounded + 1'b1;
    end
    return rounded[15:0];
  endfunction

endpackage
