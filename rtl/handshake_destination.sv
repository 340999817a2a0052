// crossing destination half

module handshake_destination (
  input  logic clk,
  input  logic rst,

  // crossing
  input  logic request,
  output logic acknowledge,

  // local side
  output logic capture
);

  logic request_sync;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (request),
    .q  (request_sync)
  );

  // follow the request, capture on its rise
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign capture = request_sync && !acknowledge;

endmodule
