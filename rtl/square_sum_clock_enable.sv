// square sum clock enable

module square_sum_clock_enable (
  input  logic gclk,
  input  logic rst,
  input  logic ingress_busy,
  output logic enable
);

  // The stages after the squares load in every cycle, and so do both FP32 units inside.
  // A change of the staged elements or a group reaches the last of them on the ninth edge.
  localparam logic [3:0] SETTLE_EDGES = 4'd9;

  logic [3:0] settle_count;

  // count the edges still needed to settle
  always_ff @(posedge gclk) begin
    if (rst || ingress_busy) begin
      settle_count <= SETTLE_EDGES;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign enable = rst || ingress_busy || (settle_count != 4'd0);

endmodule
