// MXFP8 block quantizer

module block_quantizer
  import nqg_pkg::*;
(
  input  logic             gclk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             vector_start,
  input  logic             vector_buffer,

  // staged block
  input  logic             block_ready,
  input  logic [7:0]       block_exponent,
  input  logic             block_nonfinite,
  input  logic             block_last,
  output logic [1:0]       block_group,
  input  logic [127:0]     group_data,
  output logic             block_release,

  // elements towards the square sum
  output logic             square_valid,
  output logic [7:0][6:0]  square_fraction,
  output logic [7:0]       square_zero,
  output logic [7:0][4:0]  square_distance,
  output logic             square_first,
  output logic             square_end,
  output logic [7:0]       square_exponent,
  output logic             square_nonfinite,
  output logic             square_last,

  // activation words
  output logic             word_write,
  output logic             word_buffer,
  output logic [8:0]       word_index,
  output logic [63:0]      word_data,
  input  logic             word_ready,

  // block scales
  output logic             scale_write,
  output logic [7:0]       scale_address,
  output logic [7:0]       scale_data,
  input  logic             scale_ready,

  // progress
  output logic             block_done,
  output logic             vector_done,
  output logic             busy
);

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_NORMAL = 2'd1;
  localparam logic [1:0] KIND_SUBNORMAL = 2'd2;

  // issue and stall
  logic             issue;
  logic             stall;
  logic             word_fire;
  logic             scale_fire;
  logic [1:0]       group;

  // decode stage inputs
  logic [7:0]       input_sign;
  logic [7:0][6:0]  input_fraction;
  logic [7:0][1:0]  input_kind;
  logic [7:0][3:0]  input_field;
  logic [7:0]       input_zero;
  logic [7:0][4:0]  input_distance;

  // decode stage
  logic             decode_valid;
  logic [7:0]       decode_sign;
  logic [7:0][6:0]  decode_fraction;
  logic [7:0][1:0]  decode_kind;
  logic [7:0][3:0]  decode_field;
  logic [1:0]       decode_group;
  logic [7:0]       decode_exponent;
  logic             decode_nonfinite;
  logic             decode_last;
  logic [63:0]      encoded;
  logic [123:0]     decode_held;
  logic [123:0]     decode_next;

  // output stage
  logic             decode_clock;
  logic             word_load;
  logic             word_clock;
  logic             word_valid;
  logic             word_last;
  logic             word_vector_last;
  logic [65:0]      word_held;
  logic [65:0]      word_next;
  logic             scale_valid;
  logic [BLOCK_W-1:0] scale_count;

  // issue one group of eight elements a cycle
  assign issue = block_ready && !stall;
  assign block_group = group;
  assign block_release = issue && group == 2'd3;

  always_ff @(posedge gclk) begin
    if (rst) begin
      group <= '0;
    end else if (issue) begin
      group <= group + 2'd1;
    end
  end

  // Classify each element by its distance below the block maximum. With a maximum of 8
  // or more the scaled exponent is 8 minus that distance, and below 8 the scale is zero.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] exponent;
      logic [7:0] distance;
      exponent = group_data[16*i+7 +: 8];
      distance = block_exponent - exponent;
      input_sign[i] = group_data[16*i+15];
      input_fraction[i] = group_data[16*i +: 7];
      input_zero[i] = exponent == 8'd0;
      input_distance[i] = (distance > 8'd22) ? 5'd22 : distance[4:0];
      if (input_zero[i]) begin
        input_kind[i] = KIND_ZERO;
        input_field[i] = 4'd0;
      end else if (block_exponent < 8'd8) begin
        input_kind[i] = KIND_NORMAL;
        input_field[i] = exponent[3:0] + 4'd7;
      end else if (distance <= 8'd14) begin
        input_kind[i] = KIND_NORMAL;
        input_field[i] = 4'd15 - distance[3:0];
      end else if (distance <= 8'd18) begin
        input_kind[i] = KIND_SUBNORMAL;
        input_field[i] = {2'b00, 2'(distance[4:0] - 5'd15)};
      end else begin
        input_kind[i] = KIND_ZERO;
        input_field[i] = 4'd0;
      end
    end
  end

  // decode stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else if (!stall) begin
      decode_valid <= block_ready;
    end
  end

  // The decode and output registers hold through a write stall on gated clocks. Each also
  // holds by its own load enable, so that the gates only save power, and the gates are open in
  // reset as every leaf gate is.
  clock_gate u_decode_gate (
    .clk        (gclk),
    .enable     (rst || issue),
    .test_enable(scan_en),
    .gclk       (decode_clock)
  );

  assign decode_held = {decode_sign, decode_fraction, decode_kind, decode_field,
                        decode_group, decode_exponent, decode_nonfinite, decode_last};
  assign decode_next = issue ? {input_sign, input_fraction, input_kind, input_field,
                                group, block_exponent, block_nonfinite, block_last}
                             : decode_held;

  always_ff @(posedge decode_clock) begin
    {decode_sign, decode_fraction, decode_kind, decode_field,
     decode_group, decode_exponent, decode_nonfinite, decode_last} <= decode_next;
  end

  // round to E4M3
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic       round_up;
      logic [3:0] mantissa;
      logic [4:0] field;
      logic [7:0] significand;
      logic [2:0] quotient;
      logic       half;
      logic       sticky;
      logic [3:0] integer_part;
      significand = {1'b1, decode_fraction[i]};
      round_up = 1'b0;
      mantissa = 4'd0;
      field = 5'd0;
      quotient = 3'd0;
      half = 1'b0;
      sticky = 1'b0;
      integer_part = 4'd0;
      encoded[8*i +: 8] = {decode_sign[i], 7'd0};
      case (decode_kind[i])
        KIND_NORMAL: begin
          round_up = decode_fraction[i][3] && ((|decode_fraction[i][2:0]) || decode_fraction[i][4]);
          mantissa = {1'b0, decode_fraction[i][6:4]} + {3'd0, round_up};
          field = {1'b0, decode_field[i]} + {4'd0, mantissa[3]};
          if (field[4] || (field[3:0] == 4'd15 && mantissa[2:0] == 3'd7)) begin
            encoded[8*i +: 8] = {decode_sign[i], 7'h7E};
          end else begin
            encoded[8*i +: 8] = {decode_sign[i], field[3:0], mantissa[2:0]};
          end
        end
        KIND_SUBNORMAL: begin
          case (decode_field[i][1:0])
            2'd0: begin
              quotient = significand[7:5];
              half = significand[4];
              sticky = |significand[3:0];
            end
            2'd1: begin
              quotient = {1'b0, significand[7:6]};
              half = significand[5];
              sticky = |significand[4:0];
            end
            2'd2: begin
              quotient = {2'b00, significand[7]};
              half = significand[6];
              sticky = |significand[5:0];
            end
            default: begin
              quotient = 3'd0;
              half = significand[7];
              sticky = |significand[6:0];
            end
          endcase
          round_up = half && (sticky || quotient[0]);
          integer_part = {1'b0, quotient} + {3'd0, round_up};
          encoded[8*i +: 8] = {decode_sign[i], 3'd0, integer_part};
        end
        default: begin
          encoded[8*i +: 8] = {decode_sign[i], 7'd0};
        end
      endcase
    end
  end

  // hand each group to the square sum as it issues
  assign square_valid = issue;
  assign square_fraction = input_fraction;
  assign square_zero = input_zero;
  assign square_distance = input_distance;
  assign square_first = group == 2'd0;
  assign square_end = group == 2'd3;
  assign square_exponent = block_exponent;
  assign square_nonfinite = block_nonfinite;
  assign square_last = block_last;

  // A block's last word waits until its scale is written, so block_done covers both stores.
  assign word_write = word_valid && !(word_last && scale_valid);
  assign word_fire = word_write && word_ready;
  assign scale_write = scale_valid;
  assign scale_fire = scale_valid && scale_ready;
  assign stall = word_valid && !word_fire;
  assign word_buffer = vector_buffer;

  // output register
  always_ff @(posedge gclk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (!stall) begin
      word_valid <= decode_valid;
    end
  end

  assign word_load = decode_valid && !stall;

  clock_gate u_word_gate (
    .clk        (gclk),
    .enable     (rst || word_load),
    .test_enable(scan_en),
    .gclk       (word_clock)
  );

  assign word_held = {word_data, word_last, word_vector_last};
  assign word_next = word_load ? {encoded, decode_group == 2'd3, decode_last} : word_held;

  always_ff @(posedge word_clock) begin
    {word_data, word_last, word_vector_last} <= word_next;
  end

  // The scale loads with the first word of its block, after the previous block has left.
  always_ff @(posedge gclk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else if (word_load && decode_group == 2'd0) begin
      scale_valid <= 1'b1;
    end else if (scale_fire) begin
      scale_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (word_load && decode_group == 2'd0) begin
      scale_data <= decode_nonfinite ? 8'hFF
                  : (decode_exponent > 8'd8) ? decode_exponent - 8'd8 : 8'd0;
      scale_address <= {vector_buffer, scale_count};
    end
  end

  // count words and blocks of the vector
  always_ff @(posedge gclk) begin
    if (rst || vector_start) begin
      word_index <= '0;
      scale_count <= '0;
    end else begin
      if (word_fire) begin
        word_index <= word_index + 9'd1;
      end
      if (word_load && decode_group == 2'd0) begin
        scale_count <= scale_count + 1'b1;
      end
    end
  end

  // report finished blocks
  always_ff @(posedge gclk) begin
    if (rst) begin
      block_done <= 1'b0;
      vector_done <= 1'b0;
    end else begin
      block_done <= word_fire && word_last;
      vector_done <= word_fire && word_last && word_vector_last;
    end
  end

  assign busy = decode_valid || word_valid || scale_valid || block_done || vector_done;

  // Check that a block's scale has left before the next one loads. The check waits for rst to be
  // known low, because from an unknown start rst is itself unknown for the first cycles.
  scale_free: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    word_load && decode_group == 2'd0 |-> !scale_valid);

  // check that a closed gate holds its stage
  decode_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !issue |-> decode_next === decode_held);
  word_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
    !word_load |-> word_next === word_held);

  // check that a gate passes an edge only for a load of its stage
  decode_gate_exact: assert property (@(posedge decode_clock) disable iff (rst !== 1'b0 || scan_en)
    issue || $past(rst));
  word_gate_exact: assert property (@(posedge word_clock) disable iff (rst !== 1'b0 || scan_en)
    word_load || $past(rst));

endmodule
