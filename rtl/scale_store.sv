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

  logic        write_select;
  logic [31:0] macro_data;
  logic        read_valid;

  // A read takes the macro, so a write waits.
  assign write_ready = !scale_read;
  assign write_select = scale_write && !scale_read;

  sram_256x32 u_sram (
    .clk       (gclk),
    .enable    (scale_read || write_select),
    .write     (write_select),
    .address   (scale_read ? read_address : write_address),
    .write_data({24'd0, write_data}),
    .read_data (macro_data)
  );

  // remember a read
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= scale_read;
    end
  end

  // Force the scale to zero outside read cycles, as the macro output is unknown then.
  assign read_data = read_valid ? macro_data[7:0] : 8'd0;

endmodule
