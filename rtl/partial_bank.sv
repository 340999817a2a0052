// row partials

module partial_bank
  import nqg_pkg::*;
#(
  parameter int ROW_W = $clog2(ROWS)
) (
  input  logic             gclk,

  input  logic [ROW_W-1:0] read_index,
  output logic [31:0]      read_data,

  input  logic             write,
  input  logic [ROW_W-1:0] write_index,
  input  logic [31:0]      write_data
);

  logic [31:0] partial [ROWS];

  always_ff @(posedge gclk) begin
    if (write) begin
      partial[write_index] <= write_data;
    end
  end

  assign read_data = partial[read_index];

endmodule
