// norm unit clock enable

module norm_unit_clock_enable (
  input  logic       rst,
  input  logic       idle,
  input  logic       holding,
  input  logic       start,
  input  logic       buffer,
  input  logic [1:0] r_valid,
  input  logic [1:0] r_release,
  output logic       enable
);

  logic released;
  logic stepping;

  // clear a valid r
  assign released = |(r_release & r_valid);

  // Idle steps on a start, and a held r on the free valid bit of its buffer. Every other
  // state steps in every cycle.
  assign stepping = idle ? start : !holding || !r_valid[buffer];

  assign enable = rst || released || stepping;

endmodule
