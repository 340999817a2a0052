// clock gate cell, always open

// Passes every clock edge, so that a reference run shows which flops the reset alone makes known.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
