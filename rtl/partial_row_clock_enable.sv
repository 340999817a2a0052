// partial row clock enables

module partial_row_clock_enable
  import nqg_pkg::*;
#(
  parameter int ROW_W = $clog2(ROWS)
) (
  input  logic             rst,
  input  logic             write,
  input  logic [ROW_W-1:0] write_index,
  output logic [ROWS-1:0]  enable
);

  // decode the written row
  for (genvar row = 0; row < ROWS; row++) begin : row_enable
    assign enable[row] = rst || (write && write_index == ROW_W'(row));
  end

endmodule
