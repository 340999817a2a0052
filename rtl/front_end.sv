// activation front end

module front_end
  import nqg_pkg::*;
(
  input  logic                      clk,
  input  logic                      gclk,
  input  logic                      rst,
  input  logic                      port_rst,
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
  input  logic [ROWS_TOTAL_W-1:0]   cfg_rows_total,
  input  logic [7:0]                cfg_tag,
  output logic                      vector_start,
  output logic [LENGTH_W-1:0]       vector_length,
  output logic [ROWS_TOTAL_W-1:0]   vector_rows_total,
  output logic [7:0]                vector_tag,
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

  // vector state
  logic                start_enable;
  logic                vector_accept;
  logic                vector_first;
  logic                vector_open;
  logic                done_delay;
  logic                sum_pending;
  logic                sum_ready;
  logic [31:0]         vector_epsilon;
  logic                target_buffer;
  logic                descriptor_enable;
  logic                descriptor_clock;

  // staged block
  logic                block_ready;
  logic [7:0]          block_exponent;
  logic                block_nonfinite;
  logic                block_last;
  logic [1:0]          block_group;
  logic [127:0]        group_data;
  logic                block_release;

  // elements towards the square sum
  logic                square_valid;
  logic [7:0][6:0]     square_fraction;
  logic [7:0]          square_zero;
  logic [7:0][4:0]     square_distance;
  logic                square_first;
  logic                square_end;
  logic [7:0]          square_exponent;
  logic                square_nonfinite;
  logic                square_last;

  // vector sum and norm
  logic                sum_valid;
  logic [31:0]         vector_sum;
  logic                norm_start;
  logic                norm_ready;
  logic                norm_busy;

  // activity
  logic                ingress_wake;
  logic                ingress_busy;
  logic                quantizer_busy;
  logic                square_busy;

  // stream, framing and staging
  activation_ingress u_ingress (
    .clk            (clk),
    .gclk           (gclk),
    .rst            (rst),
    .port_rst       (port_rst),
    .scan_en        (scan_en),
    .clock_on       (clock_on),
    .a_tdata        (a_tdata),
    .a_tvalid       (a_tvalid),
    .a_tlast        (a_tlast),
    .a_tready       (a_tready),
    .vector_allow   (vector_allow),
    .start_enable   (start_enable),
    .cfg_length     (cfg_length),
    .vector_accept  (vector_accept),
    .vector_first   (vector_first),
    .vector_start   (vector_start),
    .a_tlast_early  (a_tlast_early),
    .a_tlast_missing(a_tlast_missing),
    .block_ready    (block_ready),
    .block_exponent (block_exponent),
    .block_nonfinite(block_nonfinite),
    .block_last     (block_last),
    .block_group    (block_group),
    .group_data     (group_data),
    .block_release  (block_release),
    .wake           (ingress_wake),
    .busy           (ingress_busy)
  );

  // quantize to MXFP8 and write the stores
  block_quantizer u_quantizer (
    .gclk            (gclk),
    .rst             (rst),
    .scan_en         (scan_en),
    .vector_start    (vector_start),
    .vector_buffer   (target_buffer),
    .block_ready     (block_ready),
    .block_exponent  (block_exponent),
    .block_nonfinite (block_nonfinite),
    .block_last      (block_last),
    .block_group     (block_group),
    .group_data      (group_data),
    .block_release   (block_release),
    .square_valid    (square_valid),
    .square_fraction (square_fraction),
    .square_zero     (square_zero),
    .square_distance (square_distance),
    .square_first    (square_first),
    .square_end      (square_end),
    .square_exponent (square_exponent),
    .square_nonfinite(square_nonfinite),
    .square_last     (square_last),
    .word_write      (word_write),
    .word_buffer     (word_buffer),
    .word_index      (word_index),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .scale_write     (scale_write),
    .scale_address   (scale_address),
    .scale_data      (scale_data),
    .scale_ready     (scale_ready),
    .block_done      (block_done),
    .vector_done     (vector_done),
    .busy            (quantizer_busy)
  );

  // sum of squares
  square_sum u_square_sum (
    .gclk            (gclk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ingress_busy    (ingress_busy),
    .vector_start    (vector_start),
    .square_valid    (square_valid),
    .square_fraction (square_fraction),
    .square_zero     (square_zero),
    .square_distance (square_distance),
    .square_first    (square_first),
    .square_end      (square_end),
    .square_exponent (square_exponent),
    .square_nonfinite(square_nonfinite),
    .square_last     (square_last),
    .sum_valid       (sum_valid),
    .sum             (vector_sum),
    .busy            (square_busy)
  );

  // Keep the vector's descriptor and buffer from the cycle in which the port accepts its first
  // beat, which can come while the root gate is closed, so the bank's gate hangs from clk.
  vector_descriptor_clock_enable u_descriptor_enable (
    .rst         (rst),
    .vector_start(vector_accept),
    .enable      (descriptor_enable)
  );

  clock_gate u_descriptor_gate (
    .clk        (clk),
    .enable     (descriptor_enable),
    .test_enable(scan_en),
    .gclk       (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    if (vector_accept) begin
      vector_length <= cfg_length;
      vector_epsilon <= cfg_epsilon;
      vector_rows_total <= cfg_rows_total;
      vector_tag <= cfg_tag;
      target_buffer <= vector_buffer;
    end
  end

  // A new vector waits until the norm unit has taken the previous sum, so the sum and the
  // copies above hold for it. It also waits a cycle after vector_done, so that
  // vector_allow already refers to the next buffer.
  always_ff @(posedge gclk) begin
    if (rst) begin
      vector_open <= 1'b0;
      done_delay <= 1'b0;
      sum_pending <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      done_delay <= vector_done;
      if (vector_first) begin
        vector_open <= 1'b1;
      end else if (done_delay) begin
        vector_open <= 1'b0;
      end
      if (vector_first) begin
        sum_pending <= 1'b1;
      end else if (norm_start) begin
        sum_pending <= 1'b0;
      end
      if (sum_valid && !norm_ready) begin
        sum_ready <= 1'b1;
      end else if (norm_start) begin
        sum_ready <= 1'b0;
      end
    end
  end

  assign start_enable = !vector_open && !sum_pending;
  assign norm_start = (sum_valid || sum_ready) && norm_ready;

  // inverse square root per buffer
  norm_unit u_norm (
    .gclk     (gclk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (norm_start),
    .sum      (vector_sum),
    .length   (vector_length),
    .epsilon  (vector_epsilon),
    .buffer   (target_buffer),
    .ready    (norm_ready),
    .r_release(r_release),
    .r_valid  (r_valid),
    .r_value0 (r_value0),
    .r_value1 (r_value1),
    .busy     (norm_busy)
  );

  // Check that the descriptor gate is closed while the descriptor holds and open only when it
  // loads. The checks wait for rst to be known low, as rst is unknown for the first cycles, and
  // stop during shift.
  descriptor_gate_transparent: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en)
    !descriptor_enable |-> !vector_accept);
  descriptor_gate_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en)
    descriptor_enable && !rst |-> vector_accept);

  // report activity
  assign wake = ingress_wake;
  assign busy = ingress_busy || quantizer_busy || square_busy || vector_open || sum_pending
             || done_delay || norm_busy;

endmodule
