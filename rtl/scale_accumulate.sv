// block sum to FP32 and partial accumulate

module scale_accumulate
  import nqg_pkg::*;
#(
  parameter int ROW_W = $clog2(ROWS)
) (
  input  logic                    gclk,
  input  logic                    rst,

  // row leaving the bank
  input  logic                    row_valid,
  input  logic [ROW_W-1:0]        row_index,
  input  logic signed [ACC_W-1:0] row_sum,
  input  logic                    row_nan,
  input  logic signed [10:0]      row_exponent,
  input  logic                    row_first,
  input  logic                    row_last,
  input  logic                    row_last_strip,

  // partials
  output logic [ROW_W-1:0]        read_index,
  input  logic [31:0]             read_data,
  output logic                    write,
  output logic [ROW_W-1:0]        write_index,

  // updated partial
  output logic [31:0]             partial,
  output logic                    partial_valid,
  output logic [ROW_W-1:0]        partial_index,
  output logic                    partial_last,
  output logic                    partial_last_strip,

  output logic                    busy
);

  localparam int DEPTH = 4;

  logic [DEPTH:1]                 valid;
  logic [ROW_W-1:0]               index [1:DEPTH];
  logic                           first;
  logic [DEPTH:1]                 last;
  logic [DEPTH:1]                 last_strip;
  logic [31:0]                    block_value;
  logic [31:0]                    addend;

  // convert with the block scale
  fixed_to_fp32 #(
    .WIDTH (ACC_W),
    .SIGNED(1)
  ) u_convert (
    .clk     (gclk),
    .value   (row_sum),
    .exponent(row_exponent),
    .nan     (row_nan),
    .result  (block_value)
  );

  // delay the row's control alongside the FP32 stages
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], row_valid};
    end
  end

  always_ff @(posedge gclk) begin
    first <= row_first;
    last <= {last[DEPTH-1:1], row_last};
    last_strip <= {last_strip[DEPTH-1:1], row_last_strip};
    index[1] <= row_index;
    for (int s = 2; s <= DEPTH; s++) begin
      index[s] <= index[s-1];
    end
  end

  // Read the partial a cycle ahead of the add, so the adder's inputs come from flops.
  // The row's last write lands ROWS - 4 cycles or more before this read.
  assign read_index = index[1];

  always_ff @(posedge gclk) begin
    addend <= first ? 32'h0000_0000 : read_data;
  end

  // add into the partial, which starts at +0 for each strip
  fp32_add u_add (
    .clk(gclk),
    .a  (block_value),
    .b  (addend),
    .sum(partial)
  );

  assign write = valid[DEPTH];
  assign write_index = index[DEPTH];
  assign partial_valid = valid[DEPTH];
  assign partial_index = index[DEPTH];
  assign partial_last = last[DEPTH];
  assign partial_last_strip = last_strip[DEPTH];
  assign busy = |valid;

endmodule
