// engine control

module engine_control
  import nqg_pkg::*;
#(
  parameter int CONFIG_W = 1 + LENGTH_W + ROWS_TOTAL_W + 32 + 8 + ERROR_W,
  parameter int STATUS_W = 2 + 8 + 8 + 8 + ERROR_W
) (
  input  logic                     clk,
  input  logic                     gclk,
  input  logic                     rst,

  // configuration from the APB side
  input  logic                     config_request,
  input  logic [CONFIG_W-1:0]      config_word,
  output logic                     config_acknowledge,

  // status to the APB side
  output logic                     status_request,
  output logic [STATUS_W-1:0]      status_word,
  input  logic                     status_acknowledge,

  // root clock gate enable and datapath reset
  output logic                     clock_on,
  output logic                     datapath_rst,

  // front end
  output logic                     vector_allow,
  output logic                     vector_buffer,
  output logic [LENGTH_W-1:0]      cfg_length,
  output logic [31:0]              cfg_epsilon,
  output logic [ROWS_TOTAL_W-1:0]  cfg_rows_total,
  output logic [7:0]               cfg_tag,
  output logic [1:0]               r_release,
  input  logic                     vector_start,
  input  logic [LENGTH_W-1:0]      vector_length,
  input  logic [ROWS_TOTAL_W-1:0]  vector_rows_total,
  input  logic [7:0]               vector_tag,
  input  logic                     block_done,
  input  logic                     vector_done,
  input  logic                     a_tlast_early,
  input  logic                     a_tlast_missing,
  input  logic [1:0]               r_valid,
  input  logic                     front_end_wake,
  input  logic                     front_end_busy,
  input  logic                     scale_write,
  input  logic                     scale_buffer,
  input  logic [7:0]               scale_data,

  // gemv
  output logic                     matrix_allow,
  output logic                     matrix_buffer,
  output logic [LENGTH_W-1:0]      matrix_length,
  output logic [ROWS_TOTAL_W-1:0]  matrix_rows_total,
  output logic                     r_ready,
  input  logic                     fetch_buffer,
  output logic                     fetch_allow,
  output logic [LENGTH_W-1:0]      fetch_length,
  output logic [ROWS_TOTAL_W-1:0]  fetch_rows_total,
  output logic [BLOCK_COUNT_W-1:0] fetch_blocks_ready,
  input  logic                     matrix_start,
  input  logic                     columns_done,
  input  logic                     tail_done,
  input  logic                     tail_buffer,
  input  logic                     matrix_done,
  input  logic                     result_nonfinite,
  input  logic                     w_tlast_early,
  input  logic                     w_tlast_missing,
  input  logic                     gemv_wake,
  input  logic                     gemv_busy
);

  // Four matrices can be open behind a held r_tready: three between their last column beat and
  // their last result beat, which the result FIFO's credits allow, and one in its columns.
  localparam int MATRICES_OPEN_MAX = 4;
  localparam int MATRICES_OPEN_W = $clog2(MATRICES_OPEN_MAX + 1);

  // core copy of the configuration
  logic                     configured;
  logic                     cfg_enable;
  logic [ERROR_W-1:0]       cfg_clear;

  // buffers and descriptors
  logic [1:0]               loaded;
  logic [1:0]               tail_pending;
  logic [BLOCK_COUNT_W-1:0] blocks [2];
  logic [LENGTH_W-1:0]      descriptor_length [2];
  logic [ROWS_TOTAL_W-1:0]  descriptor_rows_total [2];
  logic [1:0]               buffer_nonfinite;

  // matrices between their last column and their finish
  logic [2:0]               finishing_nonfinite;
  logic [1:0]               finishing_count;
  logic [2:0]               finishing_shifted;
  logic [1:0]               finishing_slot;

  // status
  logic                     vector_open;
  logic [MATRICES_OPEN_W-1:0] matrices_open;
  logic [7:0]               last_tag;
  logic [7:0]               vectors_started;
  logic [7:0]               matrices_finished;
  logic [ERROR_W-1:0]       error_flags;
  logic [ERROR_W-1:0]       error_events;
  logic [ERROR_W-1:0]       error_clear;
  logic                     engine_busy;
  logic                     busy_seen;
  logic [STATUS_W-1:0]      status_current;
  logic                     status_pending;
  logic                     status_differs;
  logic                     status_load;
  logic                     status_idle;
  logic                     status_busy;

  // crossings
  logic                     config_capture;
  logic                     config_busy;

  // receive the configuration
  handshake_destination u_config_destination (
    .clk        (clk),
    .rst        (rst),
    .request    (config_request),
    .acknowledge(config_acknowledge),
    .capture    (config_capture)
  );

  assign config_busy = config_capture || config_acknowledge;
  assign cfg_clear = {config_word[CONFIG_CLEAR_NONFINITE +: NONFINITE_W],
                       config_word[CONFIG_CLEAR +: FRAMING_W]};

  always_ff @(posedge clk) begin
    if (rst) begin
      configured <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_length <= LENGTH_RESET;
      cfg_rows_total <= ROWS_TOTAL_RESET;
      cfg_epsilon <= EPSILON_RESET;
      cfg_tag <= '0;
    end else if (config_capture) begin
      configured <= 1'b1;
      cfg_enable <= config_word[CONFIG_ENABLE];
      cfg_length <= config_word[CONFIG_LENGTH +: LENGTH_W];
      cfg_rows_total <= config_word[CONFIG_ROWS_TOTAL +: ROWS_TOTAL_W];
      cfg_epsilon <= config_word[CONFIG_EPSILON +: 32];
      cfg_tag <= config_word[CONFIG_TAG +: 8];
    end
  end

  // Hold the datapath in reset until a configuration arrives, so that both streams stay
  // closed after rst_n. The gate is open during rst, so every gated register has reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      datapath_rst <= 1'b1;
    end else begin
      datapath_rst <= !configured;
    end
  end

  // Admit vectors and matrices. The port decides on a first beat a cycle ahead, so it stays
  // closed after a cycle that loads the copy, and the vector takes the copy that admitted it.
  assign vector_allow = cfg_enable && !loaded[vector_buffer] && !config_capture;
  assign matrix_allow = loaded[matrix_buffer];
  assign matrix_length = descriptor_length[matrix_buffer];
  assign matrix_rows_total = descriptor_rows_total[matrix_buffer];

  // describe the buffer that the activation prefetch reads
  assign fetch_allow = loaded[fetch_buffer];
  assign fetch_length = descriptor_length[fetch_buffer];
  assign fetch_rows_total = descriptor_rows_total[fetch_buffer];
  assign fetch_blocks_ready = blocks[fetch_buffer];
  assign r_ready = r_valid[matrix_buffer] && !tail_pending[matrix_buffer];
  assign r_release[0] = tail_done && !tail_buffer;
  assign r_release[1] = tail_done && tail_buffer;

  // Track buffers on the gated clock, since every event comes from gated logic.
  always_ff @(posedge gclk) begin
    if (rst) begin
      vector_buffer <= 1'b0;
      matrix_buffer <= 1'b0;
      loaded <= '0;
      tail_pending <= '0;
    end else begin
      if (vector_done) begin
        vector_buffer <= !vector_buffer;
      end
      if (columns_done) begin
        matrix_buffer <= !matrix_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (vector_start && vector_buffer == b[0]) begin
          loaded[b] <= 1'b1;
        end else if (columns_done && matrix_buffer == b[0]) begin
          loaded[b] <= 1'b0;
        end
        if (columns_done && matrix_buffer == b[0]) begin
          tail_pending[b] <= 1'b1;
        end else if (tail_done && tail_buffer == b[0]) begin
          tail_pending[b] <= 1'b0;
        end
      end
    end
  end

  // count stored blocks per buffer
  always_ff @(posedge gclk) begin
    if (rst) begin
      blocks[0] <= '0;
      blocks[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (vector_start && vector_buffer == b[0]) begin
          blocks[b] <= '0;
        end else if (block_done && vector_buffer == b[0]) begin
          blocks[b] <= blocks[b] + 1'b1;
        end
      end
    end
  end

  // capture descriptors at the first beat
  always_ff @(posedge gclk) begin
    if (rst) begin
      descriptor_length[0] <= LENGTH_RESET;
      descriptor_length[1] <= LENGTH_RESET;
      descriptor_rows_total[0] <= ROWS_TOTAL_RESET;
      descriptor_rows_total[1] <= ROWS_TOTAL_RESET;
    end else if (vector_start) begin
      descriptor_length[vector_buffer] <= vector_length;
      descriptor_rows_total[vector_buffer] <= vector_rows_total;
    end
  end

  // Mark a buffer non-finite when a block scale of 0xFF is written for it, and clear the
  // mark when a vector starts into it.
  always_ff @(posedge gclk) begin
    if (rst) begin
      buffer_nonfinite <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (vector_start && vector_buffer == b[0]) begin
          buffer_nonfinite[b] <= 1'b0;
        end else if (scale_write && scale_buffer == b[0] && scale_data == 8'hFF) begin
          buffer_nonfinite[b] <= 1'b1;
        end
      end
    end
  end

  // Take the buffer's mark for the matrix at its last column, because the next vector may
  // clear it before the matrix finishes. Matrices finish in order, so entry 0 is the oldest.
  assign finishing_shifted = matrix_done ? {1'b0, finishing_nonfinite[2:1]} : finishing_nonfinite;
  assign finishing_slot = finishing_count - {1'b0, matrix_done};

  always_ff @(posedge gclk) begin
    if (rst) begin
      finishing_nonfinite <= '0;
      finishing_count <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        if (columns_done && finishing_slot == m[1:0]) begin
          finishing_nonfinite[m] <= buffer_nonfinite[matrix_buffer];
        end else begin
          finishing_nonfinite[m] <= finishing_shifted[m];
        end
      end
      finishing_count <= finishing_count + {1'b0, columns_done} - {1'b0, matrix_done};
    end
  end

  // count vectors and matrices
  always_ff @(posedge gclk) begin
    if (rst) begin
      vector_open <= 1'b0;
      matrices_open <= '0;
      last_tag <= '0;
      vectors_started <= '0;
      matrices_finished <= '0;
    end else begin
      if (vector_start) begin
        vector_open <= 1'b1;
        last_tag <= vector_tag;
        vectors_started <= vectors_started + 1'b1;
      end else if (vector_done) begin
        vector_open <= 1'b0;
      end
      matrices_open <= matrices_open + MATRICES_OPEN_W'(matrix_start) - MATRICES_OPEN_W'(matrix_done);
      if (matrix_done) begin
        matrices_finished <= matrices_finished + 1'b1;
      end
    end
  end

  // Set error flags on clk, qualified by the gate enable so a pulse counts once, and
  // clear them there when a configuration word arrives.
  assign error_events[ERR_A_TLAST_EARLY] = a_tlast_early;
  assign error_events[ERR_A_TLAST_MISSING] = a_tlast_missing;
  assign error_events[ERR_W_TLAST_EARLY] = w_tlast_early;
  assign error_events[ERR_W_TLAST_MISSING] = w_tlast_missing;
  assign error_events[ERR_X_NONFINITE] = matrix_done && finishing_nonfinite[0];
  assign error_events[ERR_R_NONFINITE] = matrix_done && result_nonfinite;
  assign error_clear = config_capture ? cfg_clear : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | (clock_on ? error_events : '0);
    end
  end

  // Register the busy bit, so the activity of the units never reaches the status compare.
  assign engine_busy = front_end_wake || front_end_busy || gemv_wake || gemv_busy
                    || (vectors_started != matrices_finished);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= engine_busy;
    end
  end

  // form the status word
  assign status_current[STATUS_ERROR +: FRAMING_W] = error_flags[FRAMING_W-1:0];
  assign status_current[STATUS_FINISHED +: 8] = matrices_finished;
  assign status_current[STATUS_STARTED +: 8] = vectors_started;
  assign status_current[STATUS_TAG +: 8] = last_tag;
  assign status_current[STATUS_BUSY] = busy_seen;
  assign status_current[STATUS_CONFIGURED] = configured;
  assign status_current[STATUS_ERROR_NONFINITE +: NONFINITE_W] = error_flags[ERROR_W-1:FRAMING_W];
  assign status_differs = status_current != status_word;

  // send the status when it changes and once after every configuration word
  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending <= 1'b1;
    end else begin
      status_pending <= (status_pending && !status_load) || config_capture;
    end
  end

  assign status_load = status_idle && (status_pending || status_differs);
  assign status_busy = !status_idle;

  handshake_source #(
    .WIDTH(STATUS_W)
  ) u_status_source (
    .clk        (clk),
    .rst        (rst),
    .load       (status_load),
    .word_in    (status_current),
    .idle       (status_idle),
    .request    (status_request),
    .word       (status_word),
    .acknowledge(status_acknowledge)
  );

  // open the root gate for the crossings, the datapath and open work
  always_ff @(posedge clk) begin
    if (rst) begin
      clock_on <= 1'b1;
    end else begin
      clock_on <= config_busy || status_busy || status_pending || status_differs
               || front_end_wake || front_end_busy || gemv_wake || gemv_busy
               || vector_open || (matrices_open != '0);
    end
  end

  // Check the gate enable: any open work, crossing or status change sets it for the next
  // edge, and with none left it clears, so the gate passes one more edge and then stops.
  gate_open_for_work: assert property (@(posedge clk) disable iff (rst)
    config_busy || status_busy || status_pending || status_differs || front_end_wake || front_end_busy
    || gemv_wake || gemv_busy || vector_open || matrices_open != '0 |=> clock_on);
  gate_closed_when_idle: assert property (@(posedge clk) disable iff (rst)
    !(config_busy || status_busy || status_pending || status_differs || front_end_wake || front_end_busy
    || gemv_wake || gemv_busy || vector_open || matrices_open != '0) |=> !clock_on);

  // Check the sequencing on clk, in cycles that pass a gated edge.
  buffer_free_at_start: assert property (@(posedge clk) disable iff (rst)
    clock_on && vector_start |-> !loaded[vector_buffer]);
  matrix_has_vector: assert property (@(posedge clk) disable iff (rst)
    clock_on && matrix_start |-> loaded[matrix_buffer]);
  matrices_open_bounded: assert property (@(posedge clk) disable iff (rst)
    clock_on && matrix_start && !matrix_done |-> matrices_open < MATRICES_OPEN_W'(MATRICES_OPEN_MAX));
  matrices_open_filled: assert property (@(posedge clk) disable iff (rst)
    matrix_done |-> matrices_open != '0);
  tail_after_columns: assert property (@(posedge clk) disable iff (rst)
    clock_on && tail_done |-> tail_pending[tail_buffer]);

  // Check the store of finishing matrices. Three is the most that the result FIFO's credits
  // allow between a last column and the finish.
  finishing_store_room: assert property (@(posedge clk) disable iff (rst)
    clock_on && columns_done |-> finishing_count != 2'd3);
  finishing_store_filled: assert property (@(posedge clk) disable iff (rst)
    matrix_done |-> finishing_count != 2'd0);

endmodule
