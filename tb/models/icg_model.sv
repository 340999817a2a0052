// clock gate cell for simulation

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled = 1'b0;

  // Hold the enable in a latch that is transparent while CLK is low and closes at the
  // rising edge, as the cell's latch does.
  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
