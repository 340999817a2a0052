// fixed point to FP32 conversion

module fixed_to_fp32 #(
  parameter int WIDTH = 42,
  parameter bit SIGNED = 1'b1
) (
  input  logic                clk,
  input  logic [WIDTH-1:0]    value,
  input  logic signed [10:0]  exponent,
  input  logic                nan,
  output logic [31:0]         result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam int EXTENDED = (WIDTH < 26) ? 26 : WIDTH;
  localparam int COUNT_W = $clog2(EXTENDED + 1);

  // magnitude and leading zeros
  logic                    negative;
  logic [WIDTH-1:0]        magnitude;
  logic [EXTENDED-1:0]     extended;
  logic [COUNT_W-1:0]      zeros;

  // stage one registers
  logic                    s1_nan;
  logic                    s1_zero;
  logic                    s1_negative;
  logic [EXTENDED-1:0]     s1_extended;
  logic [COUNT_W-1:0]      s1_zeros;
  logic signed [12:0]      s1_exp_base;

  // stage two
  logic [EXTENDED-1:0]     normalized;
  logic [23:0]             mant;
  logic                    guard;
  logic                    sticky;
  logic                    round_up;
  logic [24:0]             rounded;
  logic signed [12:0]      exp_normalized;
  logic signed [12:0]      exp_rounded;

  // take the magnitude
  assign negative = SIGNED && value[WIDTH-1];
  assign magnitude = negative ? -value : value;

  // Narrow inputs are padded on the right, which leaves the exponent base unchanged.
  assign extended = EXTENDED'(magnitude) << (EXTENDED - WIDTH);

  // count leading zeros
  always_comb begin
    zeros = COUNT_W'(EXTENDED);
    for (int i = 0; i < EXTENDED; i++) begin
      if (extended[i]) begin
        zeros = COUNT_W'(EXTENDED - 1 - i);
      end
    end
  end

  // stage one
  always_ff @(posedge clk) begin
    s1_nan <= nan;
    s1_zero <= magnitude == '0;
    s1_negative <= negative;
    s1_extended <= extended;
    s1_zeros <= zeros;
    s1_exp_base <= 13'(exponent) + 13'(WIDTH - 1 + 127);
  end

  // normalize
  assign normalized = s1_extended << s1_zeros;
  assign mant = normalized[EXTENDED-1 -: 24];
  assign guard = normalized[EXTENDED-25];
  assign sticky = normalized[EXTENDED-26:0] != '0;

  // round to nearest even
  assign round_up = guard && (sticky || mant[0]);
  assign rounded = {1'b0, mant} + {24'd0, round_up};
  assign exp_normalized = s1_exp_base - $signed(13'(s1_zeros));
  assign exp_rounded = exp_normalized + {12'd0, rounded[24]};

  // stage two
  always_ff @(posedge clk) begin
    if (s1_nan) begin
      result <= CANONICAL_NAN;
    end else if (s1_zero) begin
      result <= 32'd0;
    end else if (exp_rounded >= 13'sd255) begin
      result <= {s1_negative, 8'hFF, 23'd0};
    end else if (exp_rounded <= 13'sd0) begin
      result <= {s1_negative, 31'd0};
    end else begin
      result <= {s1_negative, exp_rounded[7:0], rounded[22:0]};
    end
  end

endmodule
