// activation ingress and block staging

module activation_ingress
  import nqg_pkg::*;
(
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst,
  input  logic                port_rst,
  input  logic                scan_en,
  input  logic                clock_on,

  // activation stream
  input  logic [63:0]         a_tdata,
  input  logic                a_tvalid,
  input  logic                a_tlast,
  output logic                a_tready,

  // vector admission
  input  logic                vector_allow,
  input  logic                start_enable,
  input  logic [LENGTH_W-1:0] cfg_length,
  output logic                vector_accept,
  output logic                vector_first,
  output logic                vector_start,
  output logic                a_tlast_early,
  output logic                a_tlast_missing,

  // staged block towards the quantizer
  output logic                block_ready,
  output logic [7:0]          block_exponent,
  output logic                block_nonfinite,
  output logic                block_last,
  input  logic [1:0]          block_group,
  output logic [127:0]        group_data,
  input  logic                block_release,

  // activity
  output logic                wake,
  output logic                busy
);

  // vector framing at the port
  logic                  accept;
  logic                  first_accept;
  logic                  last_accept;
  logic                  port_loading;
  logic                  port_last;
  logic                  port_loading_next;
  logic [LENGTH_W-3:0]   beats_left;

  // skid buffer side
  logic [66:0]        skid_data;
  logic               skid_valid;
  logic               skid_tlast;
  logic               skid_first;
  logic               take;
  logic               slot_free;
  logic               last_beat;
  logic               early_now;

  // vector framing behind the skid buffer
  logic               loading;
  logic [2:0]         beat_count;
  logic               early_seen;

  // staging slots
  logic               fill_slot;
  logic               read_slot;
  logic [1:0]         slot_busy;
  logic [1:0]         slot_ready;
  logic [7:0]         slot_exponent [2];
  logic [1:0]         slot_nonfinite;
  logic [1:0]         slot_last;
  logic [63:0]        staging [2][8];

  // beat register
  logic               beat_valid;
  logic [63:0]        beat_data;
  logic               beat_slot;
  logic [2:0]         beat_position;

  // block maximum
  logic [7:0]         candidate [5];
  logic [3:0]         beat_special;
  logic [7:0]         running_exponent;
  logic               running_nonfinite;
  logic [7:0]         merged_exponent;
  logic               merged_nonfinite;

  // A vector starts when the port accepts its first beat, so the port frames the vector by
  // its length and opens for a first beat only when the vector can start.
  assign accept = a_tvalid && a_tready;
  assign first_accept = accept && !port_loading;
  assign port_last = port_loading && beats_left == (LENGTH_W-2)'(1);
  assign last_accept = accept && port_last;
  assign port_loading_next = first_accept || (port_loading && !last_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_loading <= 1'b0;
      beats_left <= '0;
    end else begin
      port_loading <= port_loading_next;
      if (first_accept) begin
        beats_left <= cfg_length[LENGTH_W-1:2] - 1'b1;
      end else if (accept) begin
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  assign vector_accept = first_accept;

  // stream skid buffer on the ungated clock, with each beat's place in its vector
  skid_buffer #(
    .WIDTH(67)
  ) u_skid (
    .clk      (clk),
    .rst      (rst),
    .port_rst (port_rst),
    .scan_en  (scan_en),
    .open     (port_loading_next || (vector_allow && start_enable)),
    .in_data  ({port_last, !port_loading, a_tlast, a_tdata}),
    .in_valid (a_tvalid),
    .in_ready (a_tready),
    .out_data (skid_data),
    .out_valid(skid_valid),
    .out_ready(take)
  );

  assign skid_tlast = skid_data[64];
  assign skid_first = skid_data[65];
  assign last_beat = skid_data[66];

  // take a beat when its staging slot is free
  assign slot_free = (beat_count != 3'd0) || !slot_busy[fill_slot];
  assign take = skid_valid && clock_on && slot_free;
  assign vector_first = take && skid_first;
  assign early_now = skid_tlast && !last_beat && !(loading && early_seen);

  // count beats and check tlast
  always_ff @(posedge gclk) begin
    if (rst) begin
      loading <= 1'b0;
      beat_count <= '0;
      early_seen <= 1'b0;
      fill_slot <= 1'b0;
      vector_start <= 1'b0;
      a_tlast_early <= 1'b0;
      a_tlast_missing <= 1'b0;
    end else begin
      vector_start <= vector_first;
      a_tlast_early <= take && early_now;
      a_tlast_missing <= take && last_beat && !skid_tlast;
      if (take) begin
        beat_count <= beat_count + 3'd1;
        early_seen <= (loading && early_seen) || (skid_tlast && !last_beat);
        if (beat_count == 3'd7) begin
          fill_slot <= !fill_slot;
        end
        loading <= !last_beat;
      end
    end
  end

  // register the beat
  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge gclk) begin
    beat_data <= skid_data[63:0];
    beat_slot <= fill_slot;
    beat_position <= beat_count;
  end

  // Clock each staging row only when it loads, as most rows hold for many cycles. The row
  // also holds by its own load enable, so that the gate only saves power, and the gate is open
  // in reset as every leaf gate is.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar p = 0; p < 8; p++) begin : g_row
      logic        row_load;
      logic        row_clock;
      logic [63:0] row_data;
      logic [63:0] row_next;

      assign row_load = beat_valid && beat_slot == s[0] && beat_position == p[2:0];

      clock_gate u_gate (
        .clk        (gclk),
        .enable     (rst || row_load),
        .test_enable(scan_en),
        .gclk       (row_clock)
      );

      assign row_next = row_load ? beat_data : row_data;

      always_ff @(posedge row_clock) begin
        row_data <= row_next;
      end

      assign staging[s][p] = row_data;

      // check that a closed gate holds its row
      row_gate_transparent: assert property (@(posedge gclk) disable iff (rst !== 1'b0 || scan_en)
        !row_load |-> row_next === row_data);

      // The exactness check is clocked on the row's own clock and not written with $past on gclk,
      // because Verilator 5.046 gives $past inside this loop the value of another row.
      row_gate_exact: assert property (@(posedge row_clock) disable iff (rst !== 1'b0 || scan_en)
        row_load || $past(rst));
    end
  end

  // A block with an infinity or NaN gets scale 0xFF whatever its maximum, so the
  // maximum here takes every exponent as it is. The scale itself is formed in the quantizer.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = skid_data[16*i+7 +: 8];
      beat_special[i] = candidate[i] == 8'hFF;
    end
    candidate[4] = (beat_count == 3'd0) ? 8'd0 : running_exponent;
    merged_exponent = candidate[0];
    for (int i = 1; i < 5; i++) begin
      if (candidate[i] > merged_exponent) begin
        merged_exponent = candidate[i];
      end
    end
  end

  assign merged_nonfinite = (|beat_special) || (beat_count != 3'd0 && running_nonfinite);

  // fold each beat into the block maximum as it is taken
  always_ff @(posedge gclk) begin
    if (take) begin
      running_exponent <= merged_exponent;
      running_nonfinite <= merged_nonfinite;
    end
  end

  // The staging row of the last beat loads a cycle after the block is marked ready,
  // which is early enough because the quantizer reads that row three cycles later.
  always_ff @(posedge gclk) begin
    if (take && beat_count == 3'd7) begin
      slot_exponent[fill_slot] <= merged_exponent;
      slot_nonfinite[fill_slot] <= merged_nonfinite;
      slot_last[fill_slot] <= last_beat;
    end
  end

  // track slot ownership
  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_ready <= '0;
      read_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take && beat_count == 3'd0 && fill_slot == s[0]) begin
          slot_busy[s] <= 1'b1;
        end else if (block_release && read_slot == s[0]) begin
          slot_busy[s] <= 1'b0;
        end
        if (take && beat_count == 3'd7 && fill_slot == s[0]) begin
          slot_ready[s] <= 1'b1;
        end else if (block_release && read_slot == s[0]) begin
          slot_ready[s] <= 1'b0;
        end
      end
      if (block_release) begin
        read_slot <= !read_slot;
      end
    end
  end

  // present the oldest complete block
  assign block_ready = slot_ready[read_slot];
  assign block_exponent = slot_exponent[read_slot];
  assign block_nonfinite = slot_nonfinite[read_slot];
  assign block_last = slot_last[read_slot];
  assign group_data = {staging[read_slot][{block_group, 1'b1}],
                       staging[read_slot][{block_group, 1'b0}]};

  // check that the port and the skid buffer's exit agree on where vectors start
  first_beat_framed: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    take |-> skid_first == !loading);

  // report activity
  assign wake = skid_valid;
  assign busy = loading || beat_valid || (|slot_busy)
             || vector_start || a_tlast_early || a_tlast_missing;

endmodule
