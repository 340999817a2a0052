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

  logic [3:0]  read_select;
  logic [3:0]  write_select;
  logic [63:0] macro_data [4];
  logic        read_valid;
  logic        read_buffer;

  // A pair read takes both macros of its buffer, so a write to that buffer waits.
  assign word_ready = !(pair_read && pair_buffer == word_buffer);

  // buffer u in macros 2u and 2u+1, word w in macro w mod 2 at address w/2
  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign read_select[m] = pair_read && pair_buffer == m[1];
    assign write_select[m] = word_write && word_ready && word_buffer == m[1]
                          && word_index[0] == m[0];

    sram_256x64 u_sram (
      .clk       (gclk),
      .enable    (read_select[m] || write_select[m]),
      .write     (write_select[m]),
      .address   (read_select[m] ? pair_address : word_index[8:1]),
      .write_data(word_data),
      .read_data (macro_data[m])
    );
  end

  // remember which pair was read
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pair_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_read) begin
      read_buffer <= pair_buffer;
    end
  end

  // Force the pair to zero outside read cycles, as the macro output is unknown then.
  assign pair_data = !read_valid ? '0
                   : read_buffer ? {macro_data[3], macro_data[2]}
                   : {macro_data[1], macro_data[0]};

endmodule
