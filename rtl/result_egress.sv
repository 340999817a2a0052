// result FIFO and output register

module result_egress
  import nqg_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        clock_on,
  input  logic        scan_en,

  // result beats from the row tail, never stalled
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  // room for a strip's results
  input  logic        strip_reserve,
  output logic        credit_ok,

  // result stream
  output logic [63:0] r_tdata,
  output logic        r_tvalid,
  output logic        r_tlast,
  input  logic        r_tready,

  output logic        matrix_done,
  output logic        result_nonfinite,
  output logic        busy
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int STRIP_BEATS = ROWS / 4;

  logic [64:0]          entry [DEPTH];
  logic [64:0]          entry_next [DEPTH];
  logic                 entry_enable;
  logic                 entry_clock;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   committed;
  logic                 empty;
  logic                 send;
  logic [64:0]          send_entry;
  logic                 pop;
  logic                 push;
  logic                 spare_valid;
  logic [64:0]          spare_entry;
  logic                 output_enable;
  logic                 output_clock;
  logic                 drain;
  logic                 done_event;
  logic                 done_pending;
  logic                 beat_nonfinite;
  logic [2:0]           matrix_nonfinite;
  logic [1:0]           produced_count;
  logic [2:0]           matrix_shifted;
  logic [1:0]           matrix_slot;

  assign empty = count == '0;

  // Hand a beat to the output register only when the gate passes the next edge; a beat
  // arriving at an empty FIFO goes straight through.
  assign send = clock_on && !spare_valid && (!empty || beat_valid);
  assign send_entry = empty ? {beat_last, beat_data} : entry[read_pointer];
  assign pop = send && !empty;
  assign push = beat_valid && !(send && empty);

  // queue beats
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};
    end
  end

  // gate the entries, which load only on a push
  result_entry_clock_enable u_entry_enable (
    .rst        (rst),
    .clock_on   (clock_on),
    .beat_valid (beat_valid),
    .spare_valid(spare_valid),
    .empty      (empty),
    .enable     (entry_enable)
  );

  clock_gate u_entry_gate (
    .clk        (gclk),
    .enable     (entry_enable),
    .test_enable(scan_en),
    .gclk       (entry_clock)
  );

  always_comb begin
    entry_next = entry;
    if (push) begin
      entry_next[write_pointer] = {beat_last, beat_data};
    end
  end

  always_ff @(posedge entry_clock) begin
    entry <= entry_next;
  end

  // Count beats of admitted strips that have not reached the output register, so a
  // strip is admitted only when all of its beats fit in the FIFO.
  always_ff @(posedge gclk) begin
    if (rst) begin
      committed <= '0;
    end else begin
      committed <= committed
                 + (strip_reserve ? (POINTER_W+1)'(STRIP_BEATS) : '0)
                 - {{POINTER_W{1'b0}}, send};
    end
  end

  assign credit_ok = committed <= (POINTER_W+1)'(DEPTH - STRIP_BEATS);

  // drive the output register, with one spare entry behind a registered ready
  assign drain = !r_tvalid || r_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_tlast <= 1'b0;
      spare_valid <= 1'b0;
    end else if (drain) begin
      r_tlast <= spare_valid ? spare_entry[64] : send && send_entry[64];
      spare_valid <= 1'b0;
    end else if (send) begin
      spare_valid <= 1'b1;
    end
  end

  // Drop the valid from the reset a stage ahead of the logic's, so that no beat transfers in
  // a cycle in which the egress is in reset.
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      r_tvalid <= 1'b0;
    end else if (drain) begin
      r_tvalid <= spare_valid || send;
    end
  end

  // gate the output data on the ungated branch
  result_output_clock_enable u_output_enable (
    .rst        (rst),
    .clock_on   (clock_on),
    .beat_valid (beat_valid),
    .spare_valid(spare_valid),
    .empty      (empty),
    .enable     (output_enable)
  );

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_enable),
    .test_enable(scan_en),
    .gclk       (output_clock)
  );

  // Keep the loads as conditions of the register: a separate next-state form let synthesis
  // put two more levels between r_tready and r_tdata.
  always_ff @(posedge output_clock) begin
    if (drain && spare_valid) begin
      r_tdata <= spare_entry[63:0];
    end else if (drain && send) begin
      r_tdata <= send_entry[63:0];
    end
    if (!drain && send) begin
      spare_entry <= send_entry;
    end
  end

  // Hold the end of a matrix until the gate passes an edge, because the output register
  // runs on the ungated clock and its consumers on the gated one.
  assign done_event = r_tvalid && r_tready && r_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= (done_pending || done_event) && !clock_on;
    end
  end

  assign matrix_done = (done_pending || done_event) && clock_on;

  // find an infinity or NaN in any lane of a produced beat
  always_comb begin
    beat_nonfinite = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (beat_data[16*lane+7 +: 8] == 8'hFF) begin
        beat_nonfinite = beat_valid;
      end
    end
  end

  // Keep a bit per matrix from its first produced beat to its finish, in matrix order.
  // Entries below produced_count are complete, and the entry at produced_count collects
  // the matrix in production. Taking the beats as they enter leaves r_tready's load as
  // it was, and every produced beat is accepted before its matrix finishes.
  assign matrix_shifted = matrix_done ? {1'b0, matrix_nonfinite[2:1]} : matrix_nonfinite;
  assign matrix_slot = produced_count - {1'b0, matrix_done};

  always_ff @(posedge gclk) begin
    if (rst) begin
      matrix_nonfinite <= '0;
      produced_count <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        matrix_nonfinite[m] <= matrix_shifted[m] || (beat_nonfinite && matrix_slot == m[1:0]);
      end
      produced_count <= produced_count + {1'b0, beat_valid && beat_last} - {1'b0, matrix_done};
    end
  end

  assign result_nonfinite = matrix_nonfinite[0];
  assign busy = !empty || committed != '0 || r_tvalid || spare_valid || done_pending;

  // Check the per-matrix store. With three matrices produced and unfinished, the credits
  // hold back the next strip, so no beat arrives.
  result_store_room: assert property (@(posedge clk) disable iff (rst)
    clock_on && beat_valid |-> produced_count != 2'd3);
  result_store_filled: assert property (@(posedge clk) disable iff (rst)
    matrix_done |-> produced_count != 2'd0);

  // check that a closed gate holds its bank, and that the entry gate opens only on a push
  for (genvar k = 0; k < DEPTH; k++) begin : entry_check
    entry_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
      !entry_enable |-> entry_next[k] === entry[k]);
  end

  entry_gate_exact: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    entry_enable && !rst |-> push);
  output_gate_transparent: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !output_enable |-> !send && !(drain && spare_valid));

endmodule
