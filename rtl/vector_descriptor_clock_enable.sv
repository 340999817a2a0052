// vector descriptor clock enable

module vector_descriptor_clock_enable (
  input  logic rst,
  input  logic vector_start,
  output logic enable
);

  assign enable = rst || vector_start;

endmodule
