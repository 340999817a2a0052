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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int CONFIG_W = 1 + LENGTH_W + ROWS_TOTAL_W + 32 + 8 + ERROR_W;
  localparam int STATUS_W = 2 + 8 + 8 + 8 + ERROR_W;

  // resets
  logic                     rst;
  logic                     prst;
  logic                     datapath_rst;

  // crossings
  logic                     config_request;
  logic [CONFIG_W-1:0]      config_word;
  logic                     config_acknowledge;
  logic                     status_request;
  logic [STATUS_W-1:0]      status_word;
  logic                     status_acknowledge;

  // root clock gate
  logic                     clock_on;
  logic                     gclk;

  // vector admission
  logic                     vector_allow;
  logic                     vector_buffer;
  logic [LENGTH_W-1:0]      cfg_length;
  logic [31:0]              cfg_epsilon;
  logic [ROWS_TOTAL_W-1:0]  cfg_rows_total;
  logic [7:0]               cfg_tag;
  logic                     vector_start;
  logic [LENGTH_W-1:0]      vector_length;
  logic [ROWS_TOTAL_W-1:0]  vector_rows_total;
  logic [7:0]               vector_tag;
  logic                     block_done;
  logic                     vector_done;
  logic                     a_tlast_early;
  logic                     a_tlast_missing;
  logic [1:0]               r_release;
  logic [1:0]               r_valid;
  logic [31:0]              r_value0;
  logic [31:0]              r_value1;
  logic                     front_end_wake;
  logic                     front_end_busy;

  // matrix admission
  logic                     matrix_allow;
  logic                     matrix_buffer;
  logic [LENGTH_W-1:0]      matrix_length;
  logic [ROWS_TOTAL_W-1:0]  matrix_rows_total;
  logic                     r_ready;
  logic                     matrix_start;
  logic                     columns_done;
  logic                     tail_done;
  logic                     tail_buffer;
  logic                     matrix_done;
  logic                     result_nonfinite;
  logic                     w_tlast_early;
  logic                     w_tlast_missing;
  logic                     gemv_wake;
  logic                     gemv_busy;

  // activation prefetch
  logic                     fetch_buffer;
  logic                     fetch_allow;
  logic [LENGTH_W-1:0]      fetch_length;
  logic [ROWS_TOTAL_W-1:0]  fetch_rows_total;
  logic [BLOCK_COUNT_W-1:0] fetch_blocks_ready;

  // activation store
  logic                     word_write;
  logic                     word_buffer;
  logic [8:0]               word_index;
  logic [63:0]              word_data;
  logic                     word_ready;
  logic                     pair_read;
  logic                     pair_buffer;
  logic [7:0]               pair_address;
  logic [127:0]             pair_data;

  // scale store
  logic                     scale_write;
  logic [7:0]               scale_write_address;
  logic [7:0]               scale_write_data;
  logic                     scale_write_ready;
  logic                     scale_read;
  logic [7:0]               scale_read_address;
  logic [7:0]               scale_read_data;

  // synchronize the resets
  reset_sync u_core_reset (
    .clk    (clk),
    .reset_n(rst_n),
    .rst    (rst)
  );

  reset_sync u_apb_reset (
    .clk    (pclk),
    .reset_n(presetn),
    .rst    (prst)
  );

  // APB registers
  register_file #(
    .CONFIG_W(CONFIG_W),
    .STATUS_W(STATUS_W)
  ) u_register_file (
    .pclk              (pclk),
    .prst              (prst),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .config_request    (config_request),
    .config_word       (config_word),
    .config_acknowledge(config_acknowledge),
    .status_request    (status_request),
    .status_word       (status_word),
    .status_acknowledge(status_acknowledge)
  );

  // sequencing, status and gate enable
  engine_control #(
    .CONFIG_W(CONFIG_W),
    .STATUS_W(STATUS_W)
  ) u_engine_control (
    .clk               (clk),
    .gclk              (gclk),
    .rst               (rst),
    .config_request    (config_request),
    .config_word       (config_word),
    .config_acknowledge(config_acknowledge),
    .status_request    (status_request),
    .status_word       (status_word),
    .status_acknowledge(status_acknowledge),
    .clock_on          (clock_on),
    .datapath_rst      (datapath_rst),
    .vector_allow      (vector_allow),
    .vector_buffer     (vector_buffer),
    .cfg_length        (cfg_length),
    .cfg_epsilon       (cfg_epsilon),
    .r_release         (r_release),
    .cfg_rows_total    (cfg_rows_total),
    .cfg_tag           (cfg_tag),
    .vector_start      (vector_start),
    .vector_length     (vector_length),
    .vector_rows_total (vector_rows_total),
    .vector_tag        (vector_tag),
    .block_done        (block_done),
    .vector_done       (vector_done),
    .a_tlast_early     (a_tlast_early),
    .a_tlast_missing   (a_tlast_missing),
    .r_valid           (r_valid),
    .front_end_wake    (front_end_wake),
    .front_end_busy    (front_end_busy),
    .scale_write       (scale_write),
    .scale_buffer      (scale_write_address[7]),
    .scale_data        (scale_write_data),
    .matrix_allow      (matrix_allow),
    .matrix_buffer     (matrix_buffer),
    .matrix_length     (matrix_length),
    .matrix_rows_total (matrix_rows_total),
    .r_ready           (r_ready),
    .fetch_buffer      (fetch_buffer),
    .fetch_allow       (fetch_allow),
    .fetch_length      (fetch_length),
    .fetch_rows_total  (fetch_rows_total),
    .fetch_blocks_ready(fetch_blocks_ready),
    .matrix_start      (matrix_start),
    .columns_done      (columns_done),
    .tail_done         (tail_done),
    .tail_buffer       (tail_buffer),
    .matrix_done       (matrix_done),
    .result_nonfinite  (result_nonfinite),
    .w_tlast_early     (w_tlast_early),
    .w_tlast_missing   (w_tlast_missing),
    .gemv_wake         (gemv_wake),
    .gemv_busy         (gemv_busy)
  );

  // root clock gate
  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (clock_on),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Check the gate against its enable register: the gate passes a rising edge exactly when
  // the register was set before that edge. At the falling edge, gclk still shows whether the
  // rising edge passed. The check waits for rst to be known low, as rst is unknown until the
  // synchronizer has taken the pin.
  root_gate_follows_enable: assert property (@(negedge clk) disable iff (rst !== 1'b0 || scan_en)
    gclk == $past(clock_on));

  // activations
  front_end u_front_end (
    .clk            (clk),
    .gclk           (gclk),
    .rst            (datapath_rst),
    .port_rst       (rst),
    .scan_en        (scan_en),
    .clock_on       (clock_on),
    .a_tdata        (a_tdata),
    .a_tvalid       (a_tvalid),
    .a_tlast        (a_tlast),
    .a_tready       (a_tready),
    .vector_allow   (vector_allow),
    .vector_buffer  (vector_buffer),
    .cfg_length     (cfg_length),
    .cfg_epsilon    (cfg_epsilon),
    .cfg_rows_total (cfg_rows_total),
    .cfg_tag        (cfg_tag),
    .vector_start   (vector_start),
    .vector_length  (vector_length),
    .vector_rows_total(vector_rows_total),
    .vector_tag     (vector_tag),
    .block_done     (block_done),
    .vector_done    (vector_done),
    .a_tlast_early  (a_tlast_early),
    .a_tlast_missing(a_tlast_missing),
    .word_write     (word_write),
    .word_buffer    (word_buffer),
    .word_index     (word_index),
    .word_data      (word_data),
    .word_ready     (word_ready),
    .scale_write    (scale_write),
    .scale_address  (scale_write_address),
    .scale_data     (scale_write_data),
    .scale_ready    (scale_write_ready),
    .r_release      (r_release),
    .r_valid        (r_valid),
    .r_value0       (r_value0),
    .r_value1       (r_value1),
    .wake           (front_end_wake),
    .busy           (front_end_busy)
  );

  activation_store u_activation_store (
    .gclk        (gclk),
    .rst         (datapath_rst),
    .pair_read   (pair_read),
    .pair_buffer (pair_buffer),
    .pair_address(pair_address),
    .pair_data   (pair_data),
    .word_write  (word_write),
    .word_buffer (word_buffer),
    .word_index  (word_index),
    .word_data   (word_data),
    .word_ready  (word_ready)
  );

  scale_store u_scale_store (
    .gclk         (gclk),
    .rst          (datapath_rst),
    .scale_read   (scale_read),
    .read_address (scale_read_address),
    .read_data    (scale_read_data),
    .scale_write  (scale_write),
    .write_address(scale_write_address),
    .write_data   (scale_write_data),
    .write_ready  (scale_write_ready)
  );

  // weights, lanes and results
  gemv u_gemv (
    .clk              (clk),
    .gclk             (gclk),
    .rst              (datapath_rst),
    .port_rst         (rst),
    .scan_en          (scan_en),
    .clock_on         (clock_on),
    .w_tdata          (w_tdata),
    .w_tvalid         (w_tvalid),
    .w_tlast          (w_tlast),
    .w_tready         (w_tready),
    .r_tdata          (r_tdata),
    .r_tvalid         (r_tvalid),
    .r_tlast          (r_tlast),
    .r_tready         (r_tready),
    .matrix_allow     (matrix_allow),
    .matrix_buffer    (matrix_buffer),
    .matrix_length    (matrix_length),
    .matrix_rows_total(matrix_rows_total),
    .r_ready          (r_ready),
    .r_value0         (r_value0),
    .r_value1         (r_value1),
    .matrix_start     (matrix_start),
    .columns_done     (columns_done),
    .tail_done        (tail_done),
    .tail_buffer      (tail_buffer),
    .matrix_done      (matrix_done),
    .result_nonfinite (result_nonfinite),
    .w_tlast_early    (w_tlast_early),
    .w_tlast_missing  (w_tlast_missing),
    .fetch_buffer     (fetch_buffer),
    .fetch_allow      (fetch_allow),
    .fetch_length     (fetch_length),
    .fetch_rows_total (fetch_rows_total),
    .fetch_blocks_ready(fetch_blocks_ready),
    .pair_read        (pair_read),
    .pair_buffer      (pair_buffer),
    .pair_address     (pair_address),
    .pair_data        (pair_data),
    .scale_read       (scale_read),
    .scale_address    (scale_read_address),
    .scale_data       (scale_read_data),
    .wake             (gemv_wake),
    .busy             (gemv_busy)
  );

  // The flow stitches the chains, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
