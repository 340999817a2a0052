// clock gate cell for simulation

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled = 1'b0;

  // Sample on the falling edge, as the cell's latch closes on the rising one.
  always @(negedge CLK) begin
    enabled <= ENA || SE;
  end

  assign GCLK = CLK && enabled;

endmodule
