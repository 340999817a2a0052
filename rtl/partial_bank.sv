// row partials

module partial_bank
  import nqg_pkg::*;
#(
  parameter int ROW_W = $clog2(ROWS)
) (
  input  logic             gclk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [ROW_W-1:0] read_index,
  output logic [31:0]      read_data,

  input  logic             write,
  input  logic [ROW_W-1:0] write_index,
  input  logic [31:0]      write_data
);

  logic [31:0]     partial [ROWS];
  logic [31:0]     partial_next [ROWS];
  logic [ROWS-1:0] row_enable;
  logic [ROWS-1:0] row_clock;

  // gate each row, which loads once a block
  partial_row_clock_enable #(
    .ROW_W(ROW_W)
  ) u_row_enable (
    .rst        (rst),
    .write      (write),
    .write_index(write_index),
    .enable     (row_enable)
  );

  always_comb begin
    partial_next = partial;
    if (write) begin
      partial_next[write_index] = write_data;
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : row_gate
    clock_gate u_gate (
      .clk        (gclk),
      .enable     (row_enable[row]),
      .test_enable(scan_en),
      .gclk       (row_clock[row])
    );

    always_ff @(posedge row_clock[row]) begin
      partial[row] <= partial_next[row];
    end

    // check that a closed gate holds its row, and that the gate opens only on its write
    row_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
      !row_enable[row] |-> partial_next[row] === partial[row]);
    row_gate_exact: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
      row_enable[row] && !rst |-> write && write_index == ROW_W'(row));
  end

  assign read_data = partial[read_index];

endmodule
