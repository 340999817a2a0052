// row finish and result packing

module row_finish
  import nqg_pkg::*;
#(
  parameter int ROW_W = $clog2(ROWS)
) (
  input  logic             gclk,
  input  logic             rst,

  // row leaving the bank
  input  logic             row_valid,
  input  logic             row_last,
  input  logic [15:0]      row_gain,
  input  logic [31:0]      row_r,

  // updated partial
  input  logic [31:0]      partial,
  input  logic             partial_valid,
  input  logic [ROW_W-1:0] partial_index,
  input  logic             partial_last,
  input  logic             partial_last_strip,

  // result beat
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,

  output logic             busy
);

  logic [3:1]       finish;
  logic [31:0]      factor;
  logic [31:0]      factor_delayed [2];
  logic [31:0]      result;
  logic [15:0]      rounded;
  logic [2:1]       valid;
  logic [ROW_W-1:0] index [2:1];
  logic [2:1]       last_strip;
  logic [15:0]      packed_row [3];

  // form r x row scale as the row leaves the bank
  fp32_mul u_factor (
    .clk    (gclk),
    .a      (row_r),
    .b      ({row_gain, 16'h0000}),
    .product(factor)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      finish <= '0;
    end else begin
      finish <= {finish[2:1], row_valid && row_last};
    end
  end

  // hold the factor until the partial is ready
  always_ff @(posedge gclk) begin
    if (finish[2]) begin
      factor_delayed[0] <= factor;
    end
    if (finish[3]) begin
      factor_delayed[1] <= factor_delayed[0];
    end
  end

  // scale the final partial
  fp32_mul u_scale (
    .clk    (gclk),
    .a      (partial),
    .b      (factor_delayed[1]),
    .product(result)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[1], partial_valid && partial_last};
    end
  end

  always_ff @(posedge gclk) begin
    index[1] <= partial_index;
    index[2] <= index[1];
    last_strip <= {last_strip[1], partial_last_strip};
  end

  // round to BF16 and pack four rows a beat
  fp32_to_bf16 u_round (
    .value (result),
    .result(rounded)
  );

  always_ff @(posedge gclk) begin
    if (valid[2] && index[2][1:0] != 2'd3) begin
      packed_row[index[2][1:0]] <= rounded;
    end
  end

  assign beat_valid = valid[2] && index[2][1:0] == 2'd3;
  assign beat_data = {rounded, packed_row[2], packed_row[1], packed_row[0]};
  assign beat_last = last_strip[2] && index[2] == ROW_W'(ROWS - 1);
  assign busy = |finish || |valid;

endmodule
