// crossing source half

module handshake_source #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  // local side
  input  logic             load,
  input  logic [WIDTH-1:0] word_in,
  output logic             idle,

  // crossing
  output logic             request,
  output logic [WIDTH-1:0] word,
  input  logic             acknowledge
);

  logic acknowledge_sync;

  // The synchronizer resets to 1, so after a reset of this side alone nothing is
  // sent until the far side is seen to have dropped its acknowledge.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  assign idle = !request && !acknowledge_sync;

  // raise and drop the request
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Hold the word without reset, so a reset of this side never changes it while the
  // far side may still capture it.
  always_ff @(posedge clk) begin
    if (load) begin
      word <= word_in;
    end
  end

  // check the protocol
  load_only_when_idle: assert property (@(posedge clk) disable iff (rst) load |-> idle);
  word_held: assert property (@(posedge clk) disable iff (rst) request |=> $stable(word));

endmodule
