// activation buffers

module activation_store (
  input  logic         gclk,
  input  logic         rst,

  // read pair, granted every cycle, data one cycle later
  input  logic         pair_read,
  input  logic         pair_buffer,
  input  logic [7:0]   pair_address,
  output logic [127:0] pair_data,

  // word write, waits for reads to the same macro
  input  logic         word_write,
  input  logic         word_buffer,
  input  logic [8:0]   word_index,
  input  logic [63:0]  word_data,
  output logic         word_ready
);

endmodule
