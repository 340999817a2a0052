// square sum of the activation vector

module square_sum
  import nqg_pkg::*;
(
  input  logic            gclk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            ingress_busy,
  input  logic            vector_start,

  // decoded elements
  input  logic            square_valid,
  input  logic [7:0][6:0] square_fraction,
  input  logic [7:0]      square_zero,
  input  logic [7:0][4:0] square_distance,
  input  logic            square_first,
  input  logic            square_end,
  input  logic [7:0]      square_exponent,
  input  logic            square_nonfinite,
  input  logic            square_last,

  // vector sum
  output logic            sum_valid,
  output logic [31:0]     sum,
  output logic            busy
);

  localparam int TERM_W = 43;
  localparam int GROUP_W = 46;

  // leaf clock
  logic                   square_enable;
  logic                   square_clock;

  // squares
  logic                   product_valid;
  logic [7:0][15:0]       product_next;
  logic [7:0][15:0]       product;
  logic [7:0][4:0]        product_distance;
  logic                   product_first;
  logic                   product_end;
  logic [7:0]             product_exponent;
  logic                   product_nonfinite;
  logic                   product_last;

  // aligned terms, reduced to three vectors
  logic [7:0][TERM_W-1:0] term;
  logic [GROUP_W-1:0]     level_sum [5];
  logic [GROUP_W-1:0]     level_carry [5];
  logic                   reduced_valid;
  logic [GROUP_W-1:0]     reduced [3];
  logic                   reduced_first;
  logic                   reduced_end;
  logic [7:0]             reduced_exponent;
  logic                   reduced_nonfinite;
  logic                   reduced_last;

  // block sum
  logic [SQUARE_SUM_W-1:0] block_base;
  logic [SQUARE_SUM_W-1:0] block_sum_word;
  logic [SQUARE_SUM_W-1:0] block_carry_word;
  logic [SQUARE_SUM_W-1:0] block_sum_next;
  logic [SQUARE_SUM_W-1:0] block_sum;
  logic                    convert_valid;
  logic signed [10:0]      convert_exponent_next;
  logic signed [10:0]      convert_exponent;
  logic                    convert_nan;
  logic                    convert_last;

  // FP32 conversion and accumulation
  logic [1:0]              converted_valid;
  logic [1:0]              converted_last;
  logic [31:0]             block_value;
  logic [1:0]              added_valid;
  logic [1:0]              added_last;
  logic [31:0]             add_result;
  logic [31:0]             running_sum_next;
  logic [31:0]             running_sum;

  // three-input carry-save adder
  function automatic logic [GROUP_W-1:0] carry_save_sum(
    input logic [GROUP_W-1:0] a,
    input logic [GROUP_W-1:0] b,
    input logic [GROUP_W-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [GROUP_W-1:0] carry_save_carry(
    input logic [GROUP_W-1:0] a,
    input logic [GROUP_W-1:0] b,
    input logic [GROUP_W-1:0] c
  );
    logic [GROUP_W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[GROUP_W-2:0], 1'b0};
  endfunction

  // reduce four words to a sum word or a carry word
  function automatic logic [SQUARE_SUM_W-1:0] carry_save_total(
    input logic [SQUARE_SUM_W-1:0] a,
    input logic [SQUARE_SUM_W-1:0] b,
    input logic [SQUARE_SUM_W-1:0] c,
    input logic [SQUARE_SUM_W-1:0] d,
    input logic                    carry
  );
    logic [SQUARE_SUM_W-1:0] first_sum;
    logic [SQUARE_SUM_W-1:0] first_majority;
    logic [SQUARE_SUM_W-1:0] first_carry;
    logic [SQUARE_SUM_W-1:0] second_sum;
    logic [SQUARE_SUM_W-1:0] second_majority;
    first_sum = a ^ b ^ c;
    first_majority = (a & b) | (a & c) | (b & c);
    first_carry = {first_majority[SQUARE_SUM_W-2:0], 1'b0};
    second_sum = first_sum ^ first_carry ^ d;
    second_majority = (first_sum & first_carry) | (first_sum & d) | (first_carry & d);
    return carry ? {second_majority[SQUARE_SUM_W-2:0], 1'b0} : second_sum;
  endfunction

  // gate the unit between vectors
  square_sum_clock_enable u_enable (
    .gclk        (gclk),
    .rst         (rst),
    .ingress_busy(ingress_busy),
    .enable      (square_enable)
  );

  clock_gate u_gate (
    .clk        (gclk),
    .enable     (square_enable),
    .test_enable(scan_en),
    .gclk       (square_clock)
  );

  // The stage registers load every cycle and are qualified by their valid bits.

  // square the significands
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product_next[i] = square_zero[i] ? 16'd0 : {1'b1, square_fraction[i]} * {1'b1, square_fraction[i]};
    end
  end

  always_ff @(posedge square_clock) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= square_valid;
    end
  end

  always_ff @(posedge square_clock) begin
    product <= product_next;
    product_distance <= square_distance;
    product_first <= square_first;
    product_end <= square_end;
    product_exponent <= square_exponent;
    product_nonfinite <= square_nonfinite;
    product_last <= square_last;
  end

  // align to the block maximum, truncating below 2^-27 of it, and reduce eight to three
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      term[i] = {product[i], 27'd0} >> {product_distance[i], 1'b0};
    end
    level_sum[0] = carry_save_sum(GROUP_W'(term[0]), GROUP_W'(term[1]), GROUP_W'(term[2]));
    level_carry[0] = carry_save_carry(GROUP_W'(term[0]), GROUP_W'(term[1]), GROUP_W'(term[2]));
    level_sum[1] = carry_save_sum(GROUP_W'(term[3]), GROUP_W'(term[4]), GROUP_W'(term[5]));
    level_carry[1] = carry_save_carry(GROUP_W'(term[3]), GROUP_W'(term[4]), GROUP_W'(term[5]));
    level_sum[2] = carry_save_sum(level_sum[0], level_carry[0], level_sum[1]);
    level_carry[2] = carry_save_carry(level_sum[0], level_carry[0], level_sum[1]);
    level_sum[3] = carry_save_sum(level_carry[1], GROUP_W'(term[6]), GROUP_W'(term[7]));
    level_carry[3] = carry_save_carry(level_carry[1], GROUP_W'(term[6]), GROUP_W'(term[7]));
    level_sum[4] = carry_save_sum(level_sum[2], level_carry[2], level_sum[3]);
    level_carry[4] = carry_save_carry(level_sum[2], level_carry[2], level_sum[3]);
  end

  always_ff @(posedge square_clock) begin
    if (rst) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= product_valid;
    end
  end

  always_ff @(posedge square_clock) begin
    reduced[0] <= level_sum[4];
    reduced[1] <= level_carry[4];
    reduced[2] <= level_carry[3];
    reduced_first <= product_first;
    reduced_end <= product_end;
    reduced_exponent <= product_exponent;
    reduced_nonfinite <= product_nonfinite;
    reduced_last <= product_last;
  end

  // accumulate the block, starting from zero at its first group
  assign block_base = reduced_first ? '0 : block_sum;
  assign block_sum_word = carry_save_total(block_base, SQUARE_SUM_W'(reduced[0]), SQUARE_SUM_W'(reduced[1]),
                                       SQUARE_SUM_W'(reduced[2]), 1'b0);
  assign block_carry_word = carry_save_total(block_base, SQUARE_SUM_W'(reduced[0]), SQUARE_SUM_W'(reduced[1]),
                                        SQUARE_SUM_W'(reduced[2]), 1'b1);

  assign block_sum_next = reduced_valid ? block_sum_word + block_carry_word : block_sum;

  always_ff @(posedge square_clock) begin
    block_sum <= block_sum_next;
  end

  always_ff @(posedge square_clock) begin
    if (rst) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= reduced_valid && reduced_end;
    end
  end

  assign convert_exponent_next = $signed({2'b00, reduced_exponent, 1'b0}) - 11'sd295;

  always_ff @(posedge square_clock) begin
    convert_exponent <= convert_exponent_next;
    convert_nan <= reduced_nonfinite;
    convert_last <= reduced_last;
  end

  // convert the block sum to FP32
  fixed_to_fp32 #(
    .WIDTH (SQUARE_SUM_W),
    .SIGNED(0)
  ) u_convert (
    .clk     (square_clock),
    .value   (block_sum),
    .exponent(convert_exponent),
    .nan     (convert_nan),
    .result  (block_value)
  );

  always_ff @(posedge square_clock) begin
    if (rst) begin
      converted_valid <= '0;
      added_valid <= '0;
    end else begin
      converted_valid <= {converted_valid[0], convert_valid};
      added_valid <= {added_valid[0], converted_valid[1]};
    end
  end

  always_ff @(posedge square_clock) begin
    converted_last <= {converted_last[0], convert_last};
    added_last <= {added_last[0], converted_last[1]};
  end

  // Blocks reach the adder at least four cycles apart, so the sum is written back before
  // the next block needs it and the adder's two-cycle latency needs no bypass.
  fp32_add u_add (
    .clk(square_clock),
    .a  (running_sum),
    .b  (block_value),
    .sum(add_result)
  );

  always_comb begin
    if (vector_start) begin
      running_sum_next = '0;
    end else if (added_valid[1]) begin
      running_sum_next = add_result;
    end else begin
      running_sum_next = running_sum;
    end
  end

  always_ff @(posedge square_clock) begin
    running_sum <= running_sum_next;
  end

  // offer the vector sum straight from the adder, then from the register
  assign sum_valid = added_valid[1] && added_last[1];
  assign sum = sum_valid ? add_result : running_sum;

  assign busy = product_valid || reduced_valid || convert_valid || (|converted_valid) || (|added_valid);

  // Check the block spacing at the adder. The check waits for rst to be known low, because from
  // an unknown start rst is itself unknown for the first cycles.
  adder_free: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    converted_valid[1] |-> added_valid == 2'b00);

  // The gate opens while the ingress is busy, because only then can a group issue or a staged
  // element change. Check that every group and vector start comes with a busy ingress.
  square_inputs_from_ingress: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    square_valid || vector_start |-> ingress_busy);

  // Check that a closed gate holds the unit: every register would load its present value.
  square_gate_holds_squares: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !square_enable |-> product_valid == square_valid && product === product_next
    && product_distance === square_distance && product_first === square_first
    && product_end === square_end && product_exponent === square_exponent
    && product_nonfinite === square_nonfinite && product_last === square_last);
  square_gate_holds_reduction: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !square_enable |-> reduced_valid == product_valid && reduced[0] === level_sum[4]
    && reduced[1] === level_carry[4] && reduced[2] === level_carry[3]
    && reduced_first === product_first && reduced_end === product_end
    && reduced_exponent === product_exponent && reduced_nonfinite === product_nonfinite
    && reduced_last === product_last);
  square_gate_holds_block: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !square_enable |-> block_sum === block_sum_next && convert_valid == (reduced_valid && reduced_end)
    && convert_exponent === convert_exponent_next && convert_nan === reduced_nonfinite
    && convert_last === reduced_last);
  square_gate_holds_sum: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !square_enable |-> converted_valid == {converted_valid[0], convert_valid}
    && added_valid == {added_valid[0], converted_valid[1]}
    && converted_last === {converted_last[0], convert_last}
    && added_last === {added_last[0], converted_last[1]} && running_sum === running_sum_next);

  // Both FP32 units are two-stage pipelines, which settle on the second edge after their inputs
  // change. Check that their inputs held over the last two edges whenever the gate is closed.
  square_gate_settles_convert: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !square_enable |-> {block_sum, convert_exponent, convert_nan}
                       === $past({block_sum, convert_exponent, convert_nan})
    && $past({block_sum, convert_exponent, convert_nan})
       === $past({block_sum, convert_exponent, convert_nan}, 2));
  square_gate_settles_add: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !square_enable |-> {running_sum, block_value} === $past({running_sum, block_value})
    && $past({running_sum, block_value}) === $past({running_sum, block_value}, 2));

  // check that the sum is offered only while the gate is open
  sum_while_open: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    sum_valid |-> square_enable);

endmodule
