// activation front end

module front_end
  import nqg_pkg::*;
(
  input  logic                      clk,
  input  logic                      gclk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      clock_on,

  // activation stream
  input  logic [63:0]               a_tdata,
  input  logic                      a_tvalid,
  input  logic                      a_tlast,
  output logic                      a_tready,

  // vector admission
  input  logic                      vector_allow,
  input  logic                      vector_buffer,
  input  logic [LENGTH_W-1:0]       cfg_length,
  input  logic [31:0]               cfg_epsilon,
  output logic                      vector_start,
  output logic                      block_done,
  output logic                      vector_done,
  output logic                      a_tlast_early,
  output logic                      a_tlast_missing,

  // activation words
  output logic                      word_write,
  output logic                      word_buffer,
  output logic [8:0]                word_index,
  output logic [63:0]               word_data,
  input  logic                      word_ready,

  // block scales
  output logic                      scale_write,
  output logic [7:0]                scale_address,
  output logic [7:0]                scale_data,
  input  logic                      scale_ready,

  // inverse root per buffer
  input  logic [1:0]                r_release,
  output logic [1:0]                r_valid,
  output logic [31:0]               r_value0,
  output logic [31:0]               r_value1,

  // activity
  output logic                      wake,
  output logic                      busy
);

endmodule
