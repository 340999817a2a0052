// result FIFO entry clock enable

module result_entry_clock_enable (
  input  logic rst,
  input  logic clock_on,
  input  logic beat_valid,
  input  logic spare_valid,
  input  logic empty,
  output logic enable
);

  // open on a push, which every beat makes unless it passes an empty FIFO to the output
  assign enable = rst || (beat_valid && !(clock_on && !spare_valid && empty));

endmodule
