// norm unit

module norm_unit
  import nqg_pkg::*;
(
  input  logic                gclk,
  input  logic                rst,
  input  logic                scan_en,
  // one vector's square sum, held until ready
  input  logic                start,
  input  logic [31:0]         sum,
  input  logic [LENGTH_W-1:0] length,
  input  logic [31:0]         epsilon,
  input  logic                buffer,
  output logic                ready,
  // r per activation buffer
  input  logic [1:0]          r_release,
  output logic [1:0]          r_valid,
  output logic [31:0]         r_value0,
  output logic [31:0]         r_value1,
  output logic                busy
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F800000;
  localparam int QUOTIENT_DIGITS = 7;
  localparam int ROOT_STEPS = 14;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    ROUND,
    ADD,
    SETUP,
    ROOT,
    FINISH,
    HOLD
  } state_t;

  // control
  state_t      state;
  logic [3:0]  count;
  logic        accept;
  logic        write;
  logic        working;
  logic        released;
  logic        load;

  // leaf clock
  logic        norm_enable;
  logic        norm_clock;

  // descriptor of the vector in work
  logic        sum_sign;
  logic [7:0]  sum_exp;
  logic [3:0]  divisor_bits;
  logic        quotient_nan;
  logic        quotient_infinite;
  logic        quotient_zero;
  logic [31:0] epsilon_held;
  logic        buffer_held;

  // capture
  logic [7:0]  divisor;
  logic [3:0]  divisor_length;
  logic [34:0] dividend;
  logic        sum_nan;
  logic        sum_max_exp;
  logic        sum_zero;

  // divisor multiples
  logic [23:0] multiple_base;
  logic [23:0] multiple1;
  logic [27:0] multiple3;
  logic [27:0] multiple5;
  logic [27:0] multiple7;
  logic [27:0] multiple9;
  logic [27:0] multiple11;
  logic [27:0] multiple13;
  logic [27:0] multiple15;
  logic [27:0] multiple [1:15];

  // radix-16 division
  logic [23:0] remainder;
  logic [27:0] quotient;
  logic [3:0]  dividend_digit;
  logic [27:0] partial;
  logic [28:0] difference [1:15];
  logic [16:1] fits;
  logic [3:0]  digit_next;
  logic [23:0] remainder_next;

  // rounding of sum / d
  logic [23:0] q_mant;
  logic        q_guard;
  logic        q_sticky;
  logic signed [9:0] q_exp;
  logic        q_round_up;
  logic [24:0] q_rounded;
  logic signed [9:0] q_exp_rounded;
  logic [31:0] q_value;
  logic [31:0] q;

  // sum + epsilon
  logic [31:0] t;
  logic [7:0]  t_exp;
  logic        t_odd;
  logic        root_nan;
  logic        root_infinite;
  logic        root_zero;
  logic [7:0]  root_exp_base;

  // radix-4 square root of the reciprocal digits
  logic [3:0]  digit;
  logic [25:0] root;
  logic [27:0] root_triple;
  logic [27:0] root_remainder;
  logic [31:0] root_partial;
  logic [32:0] root_try1;
  logic [32:0] root_try2;
  logic [32:0] root_try3;
  logic [1:0]  root_digit;

  // final rounding
  logic [24:0] r_rounded;
  logic [7:0]  r_exp;
  logic [31:0] r_result;
  logic [31:0] r_held;

  // state machine
  assign accept = (state == IDLE) && start;
  assign write = (state == HOLD) && !r_valid[buffer_held];
  assign working = (state != IDLE) && (state != HOLD);
  assign released = |(r_release & r_valid);

  // A register of the unit loads only in these cases, and the gate opens for exactly these.
  assign load = accept || write || working || released;

  norm_unit_clock_enable u_enable (
    .rst      (rst),
    .idle     (state == IDLE),
    .holding  (state == HOLD),
    .start    (start),
    .buffer   (buffer_held),
    .r_valid  (r_valid),
    .r_release(r_release),
    .enable   (norm_enable)
  );

  clock_gate u_gate (
    .clk        (gclk),
    .enable     (norm_enable),
    .test_enable(scan_en),
    .gclk       (norm_clock)
  );

  always_ff @(posedge norm_clock) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
            count <= 4'(QUOTIENT_DIGITS - 1);
          end
        end
        DIVIDE: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= ADD;
          count <= 4'd1;
        end
        ADD: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= ROOT;
          count <= 4'(ROOT_STEPS - 1);
        end
        ROOT: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= HOLD;
        end
        HOLD: begin
          if (write) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ready = state == IDLE;
  assign busy = state != IDLE;

  // divisor d / 32 and its length in bits
  assign divisor = 8'(length >> 5);

  always_comb begin
    divisor_length = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (divisor[i]) begin
        divisor_length = 4'(i + 1);
      end
    end
  end

  // The dividend is aligned to the divisor length, so the quotient always has 27 or 28 bits.
  assign dividend = {11'd0, 1'b1, sum[22:0]} << (divisor_length + 4'd3);

  // classify the square sum
  assign sum_max_exp = sum[30:23] == 8'hFF;
  assign sum_nan = sum_max_exp && (sum[22:0] != 23'd0);
  assign sum_zero = sum[30:23] == 8'd0;

  // capture the vector
  always_ff @(posedge norm_clock) begin
    if (accept) begin
      sum_sign <= sum[31];
      sum_exp <= sum[30:23];
      divisor_bits <= divisor_length;
      quotient_nan <= sum_nan;
      quotient_infinite <= sum_max_exp && !sum_nan;
      quotient_zero <= sum_zero;
      epsilon_held <= epsilon;
      buffer_held <= buffer;
    end
  end

  // divisor multiples, for d / 32 at capture and for the significand of t at setup
  assign multiple_base = (state == IDLE) ? {16'd0, divisor} : {1'b1, t[22:0]};

  always_ff @(posedge norm_clock) begin
    if (accept || (state == SETUP)) begin
      multiple1 <= multiple_base;
      multiple3 <= (28'(multiple_base) << 1) + 28'(multiple_base);
      multiple5 <= (28'(multiple_base) << 2) + 28'(multiple_base);
      multiple7 <= (28'(multiple_base) << 3) - 28'(multiple_base);
      multiple9 <= (28'(multiple_base) << 3) + 28'(multiple_base);
      multiple11 <= (28'(multiple_base) << 3) + (28'(multiple_base) << 1) + 28'(multiple_base);
      multiple13 <= (28'(multiple_base) << 3) + (28'(multiple_base) << 2) + 28'(multiple_base);
      multiple15 <= (28'(multiple_base) << 4) - 28'(multiple_base);
    end
  end

  assign multiple[1] = 28'(multiple1);
  assign multiple[2] = 28'(multiple1) << 1;
  assign multiple[3] = multiple3;
  assign multiple[4] = 28'(multiple1) << 2;
  assign multiple[5] = multiple5;
  assign multiple[6] = multiple3 << 1;
  assign multiple[7] = multiple7;
  assign multiple[8] = 28'(multiple1) << 3;
  assign multiple[9] = multiple9;
  assign multiple[10] = multiple5 << 1;
  assign multiple[11] = multiple11;
  assign multiple[12] = multiple3 << 2;
  assign multiple[13] = multiple13;
  assign multiple[14] = multiple7 << 1;
  assign multiple[15] = multiple15;

  // try every digit at once
  assign dividend_digit = (state == DIVIDE) ? quotient[27:24] : 4'd0;
  assign partial = {remainder, dividend_digit};

  always_comb begin
    for (int j = 1; j <= 15; j++) begin
      difference[j] = {1'b0, partial} - {1'b0, multiple[j]};
      fits[j] = !difference[j][28];
    end
    fits[16] = 1'b0;
  end

  // The fits flags form a thermometer code, so exactly one digit is taken.
  always_comb begin
    digit_next = 4'd0;
    remainder_next = fits[1] ? 24'd0 : partial[23:0];
    for (int j = 1; j <= 15; j++) begin
      if (fits[j] && !fits[j+1]) begin
        digit_next = digit_next | 4'(j);
        remainder_next = remainder_next | difference[j][23:0];
      end
    end
  end

  // division registers
  always_ff @(posedge norm_clock) begin
    if (accept) begin
      remainder <= {17'd0, dividend[34:28]};
      quotient <= dividend[27:0];
    end else if (state == SETUP) begin
      remainder <= t_odd ? 24'h200000 : 24'h100000;
    end else if ((state == DIVIDE) || (state == ROOT)) begin
      remainder <= remainder_next;
    end
    if (state == DIVIDE) begin
      quotient <= {quotient[23:0], digit_next};
    end
  end

  // round sum / d
  always_comb begin
    if (quotient[27]) begin
      q_mant = quotient[27:4];
      q_guard = quotient[3];
      q_sticky = (quotient[2:0] != 3'd0) || (remainder != 24'd0);
      q_exp = $signed({2'b00, sum_exp}) - $signed({6'd0, divisor_bits}) - 10'sd4;
    end else begin
      q_mant = quotient[26:3];
      q_guard = quotient[2];
      q_sticky = (quotient[1:0] != 2'd0) || (remainder != 24'd0);
      q_exp = $signed({2'b00, sum_exp}) - $signed({6'd0, divisor_bits}) - 10'sd5;
    end
  end

  assign q_round_up = q_guard && (q_sticky || q_mant[0]);
  assign q_rounded = {1'b0, q_mant} + {24'd0, q_round_up};
  assign q_exp_rounded = q_exp + {9'd0, q_rounded[24]};

  always_comb begin
    if (quotient_nan) begin
      q_value = CANONICAL_NAN;
    end else if (quotient_infinite) begin
      q_value = {sum_sign, 8'hFF, 23'd0};
    end else if (quotient_zero || (q_exp_rounded <= 10'sd0)) begin
      q_value = {sum_sign, 31'd0};
    end else begin
      q_value = {sum_sign, q_exp_rounded[7:0], q_rounded[22:0]};
    end
  end

  always_ff @(posedge norm_clock) begin
    if (state == ROUND) begin
      q <= q_value;
    end
  end

  // add epsilon
  fp32_add u_add (
    .clk(norm_clock),
    .a  (q),
    .b  (epsilon_held),
    .sum(t)
  );

  // An odd exponent doubles the dividend, so the root exponent stays whole.
  assign t_exp = t[30:23];
  assign t_odd = t_exp[0];

  always_ff @(posedge norm_clock) begin
    if (state == SETUP) begin
      root_exp_base <= 8'd190 - 8'(({1'b0, t_exp} + {8'd0, t_odd}) >> 1);
      root_nan <= ((t_exp == 8'hFF) && (t[22:0] != 23'd0)) || (t[31] && (t_exp != 8'd0));
      root_infinite <= t_exp == 8'd0;
      root_zero <= !t[31] && (t_exp == 8'hFF) && (t[22:0] == 23'd0);
    end
  end

  // The root takes the digits of 2^(72 + t_odd) / significand one cycle after the divider makes
  // them. An integer root ignores the truncated part of its radicand, so the root is exact.
  assign root_partial = {root_remainder, digit};
  assign root_try1 = {1'b0, root_partial} - {4'd0, root, 3'b001};
  assign root_try2 = {1'b0, root_partial} - {3'd0, root, 4'b0100};
  assign root_try3 = {1'b0, root_partial} - {2'd0, root_triple, 3'b001};

  always_comb begin
    if (!root_try3[32]) begin
      root_digit = 2'd3;
    end else if (!root_try2[32]) begin
      root_digit = 2'd2;
    end else if (!root_try1[32]) begin
      root_digit = 2'd1;
    end else begin
      root_digit = 2'd0;
    end
  end

  // Root keeps 3 x root + 1 beside the root, so the digit 3 trial needs no adder in front.
  always_ff @(posedge norm_clock) begin
    if (state == SETUP) begin
      digit <= 4'd0;
      root <= '0;
      root_triple <= 28'd1;
      root_remainder <= '0;
    end else if (state == ROOT) begin
      digit <= digit_next;
      root <= {root[23:0], root_digit};
      case (root_digit)
        2'd0: begin
          root_triple <= {root_triple[25:0] - 26'd1, 2'b01};
          root_remainder <= root_partial[27:0];
        end
        2'd1: begin
          root_triple <= {root_triple[25:0], 2'b00};
          root_remainder <= root_try1[27:0];
        end
        2'd2: begin
          root_triple <= {root_triple[25:0], 2'b11};
          root_remainder <= root_try2[27:0];
        end
        default: begin
          root_triple <= {root_triple[25:0] + 26'd1, 2'b10};
          root_remainder <= root_try3[27:0];
        end
      endcase
    end
  end

  // The root has 25 bits below its leading one, and a tie cannot occur, so the last bit decides.
  assign r_rounded = {1'b0, root[24:1]} + {24'd0, root[0]};

  always_comb begin
    if (root[25] || r_rounded[24]) begin
      r_exp = root_exp_base + 8'd1;
    end else begin
      r_exp = root_exp_base;
    end
    if (root_nan) begin
      r_result = CANONICAL_NAN;
    end else if (root_infinite) begin
      r_result = POSITIVE_INFINITY;
    end else if (root_zero) begin
      r_result = 32'd0;
    end else if (root[25]) begin
      r_result = {1'b0, r_exp, 23'd0};
    end else begin
      r_result = {1'b0, r_exp, r_rounded[22:0]};
    end
  end

  // output register
  always_ff @(posedge norm_clock) begin
    if (state == FINISH) begin
      r_held <= r_result;
    end
  end

  // r per buffer
  always_ff @(posedge norm_clock) begin
    if (write && !buffer_held) begin
      r_value0 <= r_held;
    end
    if (write && buffer_held) begin
      r_value1 <= r_held;
    end
  end

  // A write waits for a clear valid bit, so a release in the same cycle is stale and the write wins.
  always_ff @(posedge norm_clock) begin
    if (rst) begin
      r_valid <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (r_release[b]) begin
          r_valid[b] <= 1'b0;
        end
        if (write && (buffer_held == 1'(b))) begin
          r_valid[b] <= 1'b1;
        end
      end
    end
  end

  // Check that a closed gate holds the unit, and that it opens only when a register loads.
  // The checks wait for rst to be known low, as rst is unknown for the first cycles, and stop
  // during shift.
  norm_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !norm_enable |-> !load);
  norm_gate_exact: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    norm_enable && !rst |-> load);

  // The adder is a two-stage pipeline, which settles on the second edge after its inputs change.
  // Check that its inputs held over the last two edges whenever the gate is closed.
  norm_gate_settles_add: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !norm_enable |-> {q, epsilon_held} === $past({q, epsilon_held})
    && $past({q, epsilon_held}) === $past({q, epsilon_held}, 2));

endmodule
