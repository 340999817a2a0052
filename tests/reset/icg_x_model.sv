// clock gate cell, four-state start

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // The latch starts unknown, as the cell does at power-up.
  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled <= ENA || SE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
