// reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic meta;
  logic held_n;

  // The pin feeds only this chain. Every register behind it resets synchronously.
  always_ff @(posedge clk) begin
    meta <= reset_n;
    held_n <= meta;
  end

  assign rst = !held_n;

endmodule
