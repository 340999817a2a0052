// nqg engine top

module nqg
  import nqg_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // weight stream
  input  logic [255:0] w_tdata,
  input  logic         w_tvalid,
  input  logic         w_tlast,
  output logic         w_tready,

  // activation stream
  input  logic [63:0]  a_tdata,
  input  logic         a_tvalid,
  input  logic         a_tlast,
  output logic         a_tready,

  // result stream
  output logic [63:0]  r_tdata,
  output logic         r_tvalid,
  output logic         r_tlast,
  input  logic         r_tready,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
