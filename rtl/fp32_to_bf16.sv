// FP32 to BF16 rounding

module fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic [7:0]  exponent;
  logic        round_up;
  logic [15:0] rounded;

  assign exponent = value[30:23];

  // round to nearest even, carrying into the exponent
  assign round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);
  assign rounded = value[31:16] + {15'd0, round_up};

  // An exponent of 254 that carries becomes infinity with a zero fraction.
  always_comb begin
    if ((exponent == 8'hFF) && (value[22:0] != 23'd0)) begin
      result = 16'h7FC0;
    end else if (exponent == 8'hFF) begin
      result = value[31:16];
    end else if (exponent == 8'd0) begin
      result = {value[31], 15'd0};
    end else begin
      result = rounded;
    end
  end

endmodule
