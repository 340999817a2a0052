// weight stream, lanes and row tail

module gemv
  import nqg_pkg::*;
(
  input  logic                      clk,
  input  logic                      gclk,
  input  logic                      rst,
  input  logic                      port_rst,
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
  input  logic                      r_ready,
  input  logic [31:0]               r_value0,
  input  logic [31:0]               r_value1,
  output logic                      matrix_start,
  output logic                      columns_done,
  output logic                      tail_done,
  output logic                      tail_buffer,
  output logic                      matrix_done,
  output logic                      result_nonfinite,
  output logic                      w_tlast_early,
  output logic                      w_tlast_missing,

  // activation prefetch
  output logic                      fetch_buffer,
  input  logic                      fetch_allow,
  input  logic [LENGTH_W-1:0]       fetch_length,
  input  logic [ROWS_TOTAL_W-1:0]   fetch_rows_total,
  input  logic [BLOCK_COUNT_W-1:0]  fetch_blocks_ready,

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

  localparam int GROUPS = ROWS / 8;
  localparam int HEADER_W = (HEADER_BEATS > 1) ? $clog2(HEADER_BEATS) : 1;
  localparam int ROW_W = $clog2(ROWS);
  localparam int BEAT_W = $clog2(BEATS_PER_BLOCK);

  logic                                      beat_load;
  logic [255:0]                              beat_data;
  logic                                      column_load;
  logic [BEAT_W-1:0]                         beat;
  logic                                      block_advance;
  logic                                      strip_reserve;
  logic                                      column_valid;
  logic                                      block_first;
  logic                                      block_last;
  logic                                      header_valid;
  logic [HEADER_W-1:0]                       header_index;
  logic [255:0]                              header_data;
  logic                                      strip_first_block;
  logic                                      strip_last_block;
  logic                                      matrix_last_strip;
  logic                                      strip_buffer;
  logic                                      block_valid;
  logic                                      credit_ok;
  logic [GROUPS-1:0][8*COLUMNS_PER_BEAT-1:0] activation;
  logic [7:0]                                scale;
  logic [8*COLUMNS_PER_BEAT-1:0]             lane_weight [ROWS];
  logic [ROWS-1:0]                           sum_load;
  logic signed [ACC_W-1:0]                   sum_next [ROWS];
  logic [ROWS-1:0]                           nan_next;
  logic                                      row_valid;
  logic [ROW_W-1:0]                          row_index;
  logic signed [ACC_W-1:0]                   row_sum;
  logic                                      row_nan;
  logic signed [10:0]                        row_exponent;
  logic                                      row_first;
  logic                                      row_last;
  logic                                      row_last_strip;
  logic [15:0]                               row_gain;
  logic [31:0]                               row_r;
  logic [ROW_W-1:0]                          read_index;
  logic [31:0]                               read_data;
  logic                                      partial_write;
  logic [ROW_W-1:0]                          write_index;
  logic [31:0]                               partial;
  logic                                      partial_valid;
  logic [ROW_W-1:0]                          partial_index;
  logic                                      partial_last;
  logic                                      partial_last_strip;
  logic                                      beat_valid;
  logic [63:0]                               result_beat;
  logic                                      result_last;
  logic                                      ingress_busy;
  logic                                      broadcast_busy;
  logic                                      bank_busy;
  logic                                      accumulate_busy;
  logic                                      finish_busy;
  logic                                      egress_busy;

  // take weight beats and sequence the strips
  weight_ingress #(
    .HEADER_W(HEADER_W)
  ) u_ingress (
    .clk              (clk),
    .gclk             (gclk),
    .rst              (rst),
    .port_rst         (port_rst),
    .scan_en          (scan_en),
    .clock_on         (clock_on),
    .w_tdata          (w_tdata),
    .w_tvalid         (w_tvalid),
    .w_tlast          (w_tlast),
    .w_tready         (w_tready),
    .matrix_allow     (matrix_allow),
    .matrix_buffer    (matrix_buffer),
    .matrix_length    (matrix_length),
    .matrix_rows_total(matrix_rows_total),
    .r_ready          (r_ready),
    .block_valid      (block_valid),
    .credit_ok        (credit_ok),
    .matrix_start     (matrix_start),
    .columns_done     (columns_done),
    .w_tlast_early    (w_tlast_early),
    .w_tlast_missing  (w_tlast_missing),
    .beat_load        (beat_load),
    .beat_data        (beat_data),
    .column_load      (column_load),
    .beat             (beat),
    .block_advance    (block_advance),
    .strip_reserve    (strip_reserve),
    .column_valid     (column_valid),
    .block_first      (block_first),
    .block_last       (block_last),
    .header_valid     (header_valid),
    .header_index     (header_index),
    .strip_first_block(strip_first_block),
    .strip_last_block (strip_last_block),
    .matrix_last_strip(matrix_last_strip),
    .strip_buffer     (strip_buffer),
    .wake             (wake),
    .busy             (ingress_busy)
  );

  // prefetch and broadcast the activations
  activation_broadcast #(
    .GROUPS(GROUPS)
  ) u_broadcast (
    .gclk              (gclk),
    .rst               (rst),
    .scan_en           (scan_en),
    .matrix_buffer     (matrix_buffer),
    .fetch_buffer      (fetch_buffer),
    .fetch_allow       (fetch_allow),
    .fetch_length      (fetch_length),
    .fetch_rows_total  (fetch_rows_total),
    .fetch_blocks_ready(fetch_blocks_ready),
    .block_valid       (block_valid),
    .column_load       (column_load),
    .beat              (beat),
    .block_advance     (block_advance),
    .activation        (activation),
    .scale             (scale),
    .pair_read         (pair_read),
    .pair_buffer       (pair_buffer),
    .pair_address      (pair_address),
    .pair_data         (pair_data),
    .scale_read        (scale_read),
    .scale_address     (scale_address),
    .scale_data        (scale_data),
    .busy              (broadcast_busy)
  );

  // Lane i takes byte i + ROWS x c of a beat, column c of the beat.
  for (genvar i = 0; i < ROWS; i++) begin : lane
    logic [8*COLUMNS_PER_BEAT-1:0] weight_in;

    for (genvar c = 0; c < COLUMNS_PER_BEAT; c++) begin : column
      assign weight_in[8*c +: 8] = beat_data[8*(i + ROWS*c) +: 8];
      assign header_data[8*(i + ROWS*c) +: 8] = lane_weight[i][8*c +: 8];
    end

    mac_lane u_lane (
      .gclk        (gclk),
      .rst         (rst),
      .load        (beat_load),
      .weight_in   (weight_in),
      .weight      (lane_weight[i]),
      .column_valid(column_valid),
      .block_first (block_first),
      .block_last  (block_last),
      .activation  (activation[i / 8]),
      .sum_load    (sum_load[i]),
      .sum_next    (sum_next[i]),
      .nan_next    (nan_next[i])
    );
  end

  // hold block sums and hand rows to the tail
  block_sum_bank #(
    .HEADER_W(HEADER_W),
    .ROW_W   (ROW_W)
  ) u_bank (
    .gclk             (gclk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sum_load         (sum_load),
    .sum_next         (sum_next),
    .nan_next         (nan_next),
    .column_valid     (column_valid),
    .block_last       (block_last),
    .scale            (scale),
    .strip_first_block(strip_first_block),
    .strip_last_block (strip_last_block),
    .matrix_last_strip(matrix_last_strip),
    .strip_buffer     (strip_buffer),
    .header_valid     (header_valid),
    .header_index     (header_index),
    .header_data      (header_data),
    .r_value0         (r_value0),
    .r_value1         (r_value1),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_sum          (row_sum),
    .row_nan          (row_nan),
    .row_exponent     (row_exponent),
    .row_first        (row_first),
    .row_last         (row_last),
    .row_last_strip   (row_last_strip),
    .row_gain         (row_gain),
    .row_r            (row_r),
    .tail_done        (tail_done),
    .tail_buffer      (tail_buffer),
    .busy             (bank_busy)
  );

  // scale block sums and accumulate partials
  scale_accumulate #(
    .ROW_W(ROW_W)
  ) u_accumulate (
    .gclk              (gclk),
    .rst               (rst),
    .row_valid         (row_valid),
    .row_index         (row_index),
    .row_sum           (row_sum),
    .row_nan           (row_nan),
    .row_exponent      (row_exponent),
    .row_first         (row_first),
    .row_last          (row_last),
    .row_last_strip    (row_last_strip),
    .read_index        (read_index),
    .read_data         (read_data),
    .write             (partial_write),
    .write_index       (write_index),
    .partial           (partial),
    .partial_valid     (partial_valid),
    .partial_index     (partial_index),
    .partial_last      (partial_last),
    .partial_last_strip(partial_last_strip),
    .busy              (accumulate_busy)
  );

  partial_bank #(
    .ROW_W(ROW_W)
  ) u_partials (
    .gclk       (gclk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read_index (read_index),
    .read_data  (read_data),
    .write      (partial_write),
    .write_index(write_index),
    .write_data (partial)
  );

  // finish rows and pack result beats
  row_finish #(
    .ROW_W(ROW_W)
  ) u_finish (
    .gclk              (gclk),
    .rst               (rst),
    .row_valid         (row_valid),
    .row_last          (row_last),
    .row_gain          (row_gain),
    .row_r             (row_r),
    .partial           (partial),
    .partial_valid     (partial_valid),
    .partial_index     (partial_index),
    .partial_last      (partial_last),
    .partial_last_strip(partial_last_strip),
    .beat_valid        (beat_valid),
    .beat_data         (result_beat),
    .beat_last         (result_last),
    .busy              (finish_busy)
  );

  // queue and send result beats
  result_egress u_egress (
    .clk             (clk),
    .gclk            (gclk),
    .rst             (rst),
    .port_rst        (port_rst),
    .clock_on        (clock_on),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (result_beat),
    .beat_last       (result_last),
    .strip_reserve   (strip_reserve),
    .credit_ok       (credit_ok),
    .r_tdata         (r_tdata),
    .r_tvalid        (r_tvalid),
    .r_tlast         (r_tlast),
    .r_tready        (r_tready),
    .matrix_done     (matrix_done),
    .result_nonfinite(result_nonfinite),
    .busy            (egress_busy)
  );

  // Check that the prefetch has moved on to the next buffer by a matrix's last column beat.
  fetch_ahead_at_last_column: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    columns_done |-> fetch_buffer != matrix_buffer);

  assign busy = ingress_busy || broadcast_busy || bank_busy || accumulate_busy
             || finish_busy || egress_busy;

endmodule
