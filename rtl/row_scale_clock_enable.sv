// row scale clock enable

module row_scale_clock_enable (
  input  logic rst,
  input  logic header_valid,
  output logic enable
);

  assign enable = rst || header_valid;

endmodule
