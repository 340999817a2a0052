// block sums and row scales

module block_sum_bank
  import nqg_pkg::*;
#(
  parameter int HEADER_W = (HEADER_BEATS > 1) ? $clog2(HEADER_BEATS) : 1,
  parameter int ROW_W = $clog2(ROWS)
) (
  input  logic                          gclk,
  input  logic                          rst,
  input  logic                          scan_en,

  // lane sums
  input  logic [ROWS-1:0]               sum_load,
  input  logic signed [ACC_W-1:0]       sum_next [ROWS],
  input  logic [ROWS-1:0]               nan_next,

  // lane input stage
  input  logic                          column_valid,
  input  logic                          block_last,
  input  logic [7:0]                    scale,
  input  logic                          strip_first_block,
  input  logic                          strip_last_block,
  input  logic                          matrix_last_strip,
  input  logic                          strip_buffer,

  // row scale headers
  input  logic                          header_valid,
  input  logic [HEADER_W-1:0]           header_index,
  input  logic [255:0]                  header_data,

  // inverse root per buffer
  input  logic [31:0]                   r_value0,
  input  logic [31:0]                   r_value1,

  // row leaving the bank
  output logic                          row_valid,
  output logic [ROW_W-1:0]              row_index,
  output logic signed [ACC_W-1:0]       row_sum,
  output logic                          row_nan,
  output logic signed [10:0]            row_exponent,
  output logic                          row_first,
  output logic                          row_last,
  output logic                          row_last_strip,
  output logic [15:0]                   row_gain,
  output logic [31:0]                   row_r,

  output logic                          tail_done,
  output logic                          tail_buffer,
  output logic                          busy
);

  logic                          end_valid;
  logic [7:0]                    end_scale;
  logic                          end_first;
  logic                          end_last;
  logic                          end_last_strip;
  logic                          end_buffer;
  logic signed [ACC_W-1:0]       sum [ROWS];
  logic [ROWS-1:0]               nan;
  logic signed [10:0]            bank_exponent;
  logic                          bank_scale_nan;
  logic                          bank_first;
  logic                          bank_last;
  logic                          bank_last_strip;
  logic                          bank_buffer;
  logic                          active;
  logic                          row_buffer;
  logic [ROW_W-1:0]              row;
  logic [15:0]                   gain [ROWS];
  logic [15:0]                   gain_next [ROWS];
  logic                          gain_enable;
  logic                          gain_clock;
  logic [15:0]                   held_gain [ROWS];

  // carry the block's details to the bank load
  always_ff @(posedge gclk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= column_valid && block_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (column_valid && block_last) begin
      end_scale <= scale;
      end_first <= strip_first_block;
      end_last <= strip_last_block;
      end_last_strip <= matrix_last_strip;
      end_buffer <= strip_buffer;
    end
  end

  // Load every lane's sum with its accumulate, together with the row's scale, then
  // shift the rows out towards row 0, one a cycle. One row-scale set is enough: the
  // next strip's first header lands no earlier than the edge that loads the last block,
  // and that load still reads the old scales.
  for (genvar i = 0; i < ROWS; i++) begin : lane
    logic signed [ACC_W-1:0] sum_above;
    logic                    nan_above;
    logic [15:0]             gain_above;

    if (i < ROWS - 1) begin : inner
      assign sum_above = sum[i + 1];
      assign nan_above = nan[i + 1];
      assign gain_above = held_gain[i + 1];
    end else begin : top
      assign sum_above = '0;
      assign nan_above = 1'b0;
      assign gain_above = '0;
    end

    always_ff @(posedge gclk) begin
      if (sum_load[i]) begin
        sum[i] <= sum_next[i];
        nan[i] <= nan_next[i];
        held_gain[i] <= gain[i];
      end else begin
        sum[i] <= sum_above;
        nan[i] <= nan_above;
        held_gain[i] <= gain_above;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (end_valid) begin
      bank_exponent <= $signed({3'b000, end_scale}) - 11'sd145;
      bank_scale_nan <= end_scale == 8'hFF;
      bank_first <= end_first;
      bank_last <= end_last;
      bank_last_strip <= end_last_strip;
      bank_buffer <= end_buffer;
    end
  end

  // gate the row scales, which load once a strip
  row_scale_clock_enable u_gain_enable (
    .rst         (rst),
    .header_valid(header_valid),
    .enable      (gain_enable)
  );

  clock_gate u_gain_gate (
    .clk        (gclk),
    .enable     (gain_enable),
    .test_enable(scan_en),
    .gclk       (gain_clock)
  );

  // capture row scales
  // The index wraps at ROWS: with one header beat a strip, header_index is a constant 0 bit
  // and a plain sum would address past the array.
  always_comb begin
    gain_next = gain;
    if (header_valid) begin
      for (int i = 0; i < 16; i++) begin
        gain_next[(16 * header_index + i) % ROWS] = header_data[16*i +: 16];
      end
    end
  end

  always_ff @(posedge gain_clock) begin
    gain <= gain_next;
  end

  // hand out one row a cycle
  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
      row <= '0;
      row_valid <= 1'b0;
    end else begin
      row_valid <= active;
      if (end_valid) begin
        active <= 1'b1;
        row <= '0;
      end else if (active) begin
        row <= row + 1'b1;
        if (row == ROW_W'(ROWS - 1)) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Read a subnormal row scale as zero here, so the factor multiply sees a plain operand.
  always_ff @(posedge gclk) begin
    if (active) begin
      row_index <= row;
      row_sum <= sum[0];
      row_nan <= nan[0] || bank_scale_nan;
      row_exponent <= bank_exponent;
      row_first <= bank_first;
      row_last <= bank_last;
      row_last_strip <= bank_last_strip;
      row_buffer <= bank_buffer;
      row_gain <= (held_gain[0][14:7] == 8'd0) ? {held_gain[0][15], 15'd0} : held_gain[0];
      row_r <= bank_buffer ? r_value1 : r_value0;
    end
  end

  assign tail_done = row_valid && row_last && row_last_strip && row_index == ROW_W'(ROWS - 1);
  assign tail_buffer = tail_done && row_buffer;
  assign busy = end_valid || active || row_valid;

  // check that a closed gate holds the row scales, and that it opens only on a header
  for (genvar i = 0; i < ROWS; i++) begin : gain_check
    gain_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
      !gain_enable |-> gain_next[i] === gain[i]);
  end

  gain_gate_exact: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    gain_enable && !rst |-> header_valid);

endmodule
