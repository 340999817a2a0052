// weight stream, lanes and row tail

module gemv
  import nqg_pkg::*;
(
  input  logic                      clk,
  input  logic                      gclk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      clock_on,

  // weight stream
  input  logic [255:0]              w_tdata,
  input  logic                      w_tvalid,
  input  logic                      w_tlast,
  output logic                      w_tready,

  // result stream
  output logic [63:0]               r_tdata,
  output logic                      r_tvalid,
  output logic                      r_tlast,
  input  logic                      r_tready,

  // matrix admission
  input  logic                      matrix_allow,
  input  logic                      matrix_buffer,
  input  logic [LENGTH_W-1:0]       matrix_length,
  input  logic [ROWS_TOTAL_W-1:0]   matrix_rows_total,
  input  logic [BLOCK_COUNT_W-1:0]  blocks_ready,
  input  logic                      r_ready,
  input  logic [31:0]               r_value0,
  input  logic [31:0]               r_value1,
  output logic                      matrix_start,
  output logic                      columns_done,
  output logic                      tail_done,
  output logic                      tail_buffer,
  output logic                      matrix_done,
  output logic                      w_tlast_early,
  output logic                      w_tlast_missing,

  // activation reads
  output logic                      pair_read,
  output logic                      pair_buffer,
  output logic [7:0]                pair_address,
  input  logic [127:0]              pair_data,

  // block scale reads
  output logic                      scale_read,
  output logic [7:0]                scale_address,
  input  logic [7:0]                scale_data,

  // activity
  output logic                      wake,
  output logic                      busy
);

endmodule
