// block scale store

module scale_store (
  input  logic        gclk,
  input  logic        rst,

  // read, granted every cycle, data one cycle later
  input  logic        scale_read,
  input  logic [7:0]  read_address,
  output logic [7:0]  read_data,

  // write, waits for a read
  input  logic        scale_write,
  input  logic [7:0]  write_address,
  input  logic [7:0]  write_data,
  output logic        write_ready
);

endmodule
