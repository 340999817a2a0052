// activation block prefetch and broadcast

module activation_broadcast
  import nqg_pkg::*;
#(
  parameter int GROUPS = ROWS / 8
) (
  input  logic                                     gclk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // matrix of the buffer being fetched
  input  logic                                     matrix_buffer,
  output logic                                     fetch_buffer,
  input  logic                                     fetch_allow,
  input  logic [LENGTH_W-1:0]                      fetch_length,
  input  logic [ROWS_TOTAL_W-1:0]                  fetch_rows_total,
  input  logic [BLOCK_COUNT_W-1:0]                 fetch_blocks_ready,

  // column beats
  output logic                                     block_valid,
  input  logic                                     column_load,
  input  logic [$clog2(BEATS_PER_BLOCK)-1:0]       beat,
  input  logic                                     block_advance,
  output logic [GROUPS-1:0][8*COLUMNS_PER_BEAT-1:0] activation,
  output logic [7:0]                               scale,

  // store reads
  output logic                                     pair_read,
  output logic                                     pair_buffer,
  output logic [7:0]                               pair_address,
  input  logic [127:0]                             pair_data,
  output logic                                     scale_read,
  output logic [7:0]                               scale_address,
  input  logic [7:0]                               scale_data,

  output logic                                     busy
);

  localparam int STRIP_W = ROWS_TOTAL_W - $clog2(ROWS);

  logic                    started;
  logic                    finished;
  logic [STRIP_W-1:0]      strips_left;
  logic [STRIP_W-1:0]      strip_total;
  logic [BLOCK_W-1:0]      fetch_block;
  logic                    second_half;
  logic [1:0]              valid;
  logic                    write_slot;
  logic                    read_slot;
  logic                    low_pending;
  logic                    high_pending;
  logic                    issue;
  logic                    fetch_last;
  logic [BLOCK_COUNT_W-1:0] block_total;
  logic [7:0]              slot_element [2][32];
  logic [7:0]              slot_scale [2];
  logic [7:0]              slot_element_next [2][32];
  logic [7:0]              slot_scale_next [2];
  logic [1:0]              low_enable;
  logic [1:0]              high_enable;
  logic [1:0]              low_clock;
  logic [1:0]              high_clock;
  logic [8*COLUMNS_PER_BEAT-1:0] element;

  assign block_total = fetch_length[LENGTH_W-1:5];
  assign strip_total = fetch_rows_total[ROWS_TOTAL_W-1:$clog2(ROWS)];
  assign fetch_last = {1'b0, fetch_block} == block_total - 1'b1;

  // Fetch whole blocks in order into two slots, wrapping to block 0 at the end of each strip.
  // After the last strip's last block the fetch moves on to the other buffer, so that the
  // next matrix's first block is in a slot by its first column beat. It moves only once the
  // matrix that it finished is the one being read, as the fetch runs at most one matrix ahead.
  // No fetch starts in the cycle that completes one, since the write slot changes at that edge.
  assign issue = fetch_allow && !finished && !valid[write_slot] && !high_pending
              && (second_half || ({1'b0, fetch_block} < fetch_blocks_ready));

  assign pair_read = issue;
  assign pair_buffer = fetch_buffer;
  assign pair_address = {fetch_block, second_half};
  assign scale_read = issue && !second_half;
  assign scale_address = {fetch_buffer, fetch_block};

  always_ff @(posedge gclk) begin
    if (rst) begin
      fetch_buffer <= 1'b0;
      started <= 1'b0;
      finished <= 1'b0;
      strips_left <= '0;
      fetch_block <= '0;
      second_half <= 1'b0;
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      low_pending <= issue && !second_half;
      high_pending <= issue && second_half;
      if (issue) begin
        started <= 1'b1;
        second_half <= !second_half;
        if (!started) begin
          strips_left <= strip_total - 1'b1;
        end
        if (second_half && fetch_last) begin
          fetch_block <= '0;
          if (strips_left == '0) begin
            finished <= 1'b1;
          end else begin
            strips_left <= strips_left - 1'b1;
          end
        end else if (second_half) begin
          fetch_block <= fetch_block + 1'b1;
        end
      end
      if (finished && fetch_buffer == matrix_buffer) begin
        fetch_buffer <= !fetch_buffer;
        started <= 1'b0;
        finished <= 1'b0;
      end
    end
  end

  // fill the slots
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (high_pending) begin
        valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (block_advance) begin
        valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  always_comb begin
    slot_element_next = slot_element;
    slot_scale_next = slot_scale;
    if (low_pending) begin
      for (int k = 0; k < 16; k++) begin
        slot_element_next[write_slot][k] = pair_data[8*k +: 8];
      end
      slot_scale_next[write_slot] = scale_data;
    end
    if (high_pending) begin
      for (int k = 0; k < 16; k++) begin
        slot_element_next[write_slot][16 + k] = pair_data[8*k +: 8];
      end
    end
  end

  // gate each half of each slot, which loads once in two blocks
  activation_slot_clock_enable u_slot_enable (
    .rst         (rst),
    .low_pending (low_pending),
    .high_pending(high_pending),
    .write_slot  (write_slot),
    .low_enable  (low_enable),
    .high_enable (high_enable)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : slot_gate
    clock_gate u_low_gate (
      .clk        (gclk),
      .enable     (low_enable[slot]),
      .test_enable(scan_en),
      .gclk       (low_clock[slot])
    );

    clock_gate u_high_gate (
      .clk        (gclk),
      .enable     (high_enable[slot]),
      .test_enable(scan_en),
      .gclk       (high_clock[slot])
    );

    // Write each element from a process of its own, so that the two halves of a slot
    // can take different clocks.
    for (genvar k = 0; k < 32; k++) begin : element
      if (k < 16) begin : low
        always_ff @(posedge low_clock[slot]) begin
          slot_element[slot][k] <= slot_element_next[slot][k];
        end

        low_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
          !low_enable[slot] |-> slot_element_next[slot][k] === slot_element[slot][k]);
      end else begin : high
        always_ff @(posedge high_clock[slot]) begin
          slot_element[slot][k] <= slot_element_next[slot][k];
        end

        high_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
          !high_enable[slot] |-> slot_element_next[slot][k] === slot_element[slot][k]);
      end
    end

    always_ff @(posedge low_clock[slot]) begin
      slot_scale[slot] <= slot_scale_next[slot];
    end

    // check the scale against its gate, and that each gate opens only on its write
    scale_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
      !low_enable[slot] |-> slot_scale_next[slot] === slot_scale[slot]);
    low_gate_exact: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
      low_enable[slot] && !rst |-> low_pending && write_slot == 1'(slot));
    high_gate_exact: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
      high_enable[slot] && !rst |-> high_pending && write_slot == 1'(slot));
  end

  assign block_valid = valid[read_slot];

  // select the beat's elements
  always_comb begin
    for (int c = 0; c < COLUMNS_PER_BEAT; c++) begin
      element[8*c +: 8] = slot_element[read_slot][COLUMNS_PER_BEAT * beat + c];
    end
  end

  // Keep one broadcast register per group of eight lanes, so that no single net spans
  // the array.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    (* keep *) logic [8*COLUMNS_PER_BEAT-1:0] broadcast;

    always_ff @(posedge gclk) begin
      if (column_load) begin
        broadcast <= element;
      end
    end

    assign activation[g] = broadcast;
  end

  always_ff @(posedge gclk) begin
    if (column_load) begin
      scale <= slot_scale[read_slot];
    end
  end

  assign busy = low_pending || high_pending;

endmodule
