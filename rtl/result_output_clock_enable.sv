// result output data clock enable

module result_output_clock_enable (
  input  logic rst,
  input  logic clock_on,
  input  logic beat_valid,
  input  logic spare_valid,
  input  logic empty,
  output logic enable
);

  // Open while a beat is sent or the spare entry is full. The gate also opens while a
  // full spare entry waits on a stalled port, which keeps r_tready out of the enable.
  assign enable = rst || spare_valid || (clock_on && (beat_valid || !empty));

endmodule
