// weight stream ingress and strip sequencing

module weight_ingress
  import nqg_pkg::*;
#(
  parameter int HEADER_W = (HEADER_BEATS > 1) ? $clog2(HEADER_BEATS) : 1
) (
  input  logic                               clk,
  input  logic                               gclk,
  input  logic                               rst,
  input  logic                               port_rst,
  input  logic                               scan_en,
  input  logic                               clock_on,

  // weight stream
  input  logic [255:0]                       w_tdata,
  input  logic                               w_tvalid,
  input  logic                               w_tlast,
  output logic                               w_tready,

  // matrix admission
  input  logic                               matrix_allow,
  input  logic                               matrix_buffer,
  input  logic [LENGTH_W-1:0]                matrix_length,
  input  logic [ROWS_TOTAL_W-1:0]            matrix_rows_total,
  input  logic                               r_ready,
  input  logic                               block_valid,
  input  logic                               credit_ok,
  output logic                               matrix_start,
  output logic                               columns_done,
  output logic                               w_tlast_early,
  output logic                               w_tlast_missing,

  // beat to the lanes and the broadcast
  output logic                               beat_load,
  output logic [255:0]                       beat_data,
  output logic                               column_load,
  output logic [$clog2(BEATS_PER_BLOCK)-1:0] beat,
  output logic                               block_advance,
  output logic                               strip_reserve,

  // lane input stage
  output logic                               column_valid,
  output logic                               block_first,
  output logic                               block_last,
  output logic                               header_valid,
  output logic [HEADER_W-1:0]                header_index,
  output logic                               strip_first_block,
  output logic                               strip_last_block,
  output logic                               matrix_last_strip,
  output logic                               strip_buffer,

  output logic                               wake,
  output logic                               busy
);

  localparam int BEAT_W = $clog2(BEATS_PER_BLOCK);
  localparam int STRIP_W = ROWS_TOTAL_W - $clog2(ROWS);

  logic                        skid_valid;
  logic                        skid_last;
  logic [255:0]                skid_data;
  logic                        take;
  logic                        header_ok;
  logic                        column_ok;
  logic                        open;
  logic                        header_phase;
  logic [HEADER_W-1:0]         header_count;
  logic [BLOCK_COUNT_W-1:0]    blocks_left;
  logic [STRIP_W-1:0]          strips_left;
  logic                        first_block;
  logic                        last_block;
  logic                        last_strip;
  logic                        buffer;
  logic                        early_seen;
  logic                        beat_end;
  logic                        strip_end;
  logic                        matrix_end;
  logic                        last_header;
  logic [BLOCK_COUNT_W-1:0]    block_total;
  logic [STRIP_W-1:0]          strip_total;
  logic                        arrival;
  logic [1:0]                  held;
  logic [BEAT_W-1:0]           ahead;
  logic                        hold;

  // register the beat at the north edge
  skid_buffer #(
    .WIDTH(257)
  ) u_skid (
    .clk      (clk),
    .rst      (rst),
    .port_rst (port_rst),
    .scan_en  (scan_en),
    .open     (!rst && !hold),
    .in_data  ({w_tlast, w_tdata}),
    .in_valid (w_tvalid),
    .in_ready (w_tready),
    .out_data ({skid_last, skid_data}),
    .out_valid(skid_valid),
    .out_ready(take)
  );

  // Keep the strip's last column beat off the pins until r is known, so that its
  // results leave within the latency limit when x arrives late. The beat accepted next
  // cycle follows those then held in the skid buffer, so the hold compares their count
  // with the column beats left in the strip.
  assign arrival = w_tvalid && w_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held + {1'b0, arrival} - {1'b0, take};
    end
  end

  assign ahead = {{(BEAT_W-2){1'b0}}, held} + {{(BEAT_W-1){1'b0}}, arrival};
  assign hold = open && !header_phase && last_block && !r_ready && ~beat == ahead;

  assign block_total = matrix_length[LENGTH_W-1:5];
  assign strip_total = matrix_rows_total[ROWS_TOTAL_W-1:$clog2(ROWS)];

  assign last_header = header_count == HEADER_W'(HEADER_BEATS - 1);
  assign last_block = blocks_left == '0;
  assign last_strip = strips_left == '0;
  assign beat_end = beat == BEAT_W'(BEATS_PER_BLOCK - 1);
  assign strip_end = beat_end && last_block;
  assign matrix_end = strip_end && last_strip;

  // Admit a beat only when the gate passes the next edge. The last column beat of a
  // strip also needs r and room in the result FIFO for the whole strip, so that the
  // row tail never stalls.
  assign header_ok = header_phase && (open || matrix_allow);
  assign column_ok = !header_phase && open && block_valid
                  && (!strip_end || (r_ready && credit_ok));
  assign take = skid_valid && clock_on && (header_ok || column_ok);

  assign beat_load = take;
  assign beat_data = skid_data;
  assign column_load = take && !header_phase;
  assign block_advance = column_load && beat_end;
  assign strip_reserve = column_load && strip_end;
  assign matrix_start = take && header_phase && !open;
  assign columns_done = column_load && matrix_end;

  // check the framing
  assign w_tlast_early = take && skid_last && !(column_load && matrix_end)
                      && !(open && early_seen);
  assign w_tlast_missing = columns_done && !skid_last;

  // count headers, beats, blocks and strips
  always_ff @(posedge gclk) begin
    if (rst) begin
      open <= 1'b0;
      header_phase <= 1'b1;
      header_count <= '0;
      beat <= '0;
      blocks_left <= '0;
      strips_left <= '0;
      first_block <= 1'b1;
      buffer <= 1'b0;
      early_seen <= 1'b0;
    end else if (take) begin
      if (matrix_start) begin
        open <= 1'b1;
        buffer <= matrix_buffer;
        strips_left <= strip_total - 1'b1;
      end
      if (w_tlast_early) begin
        early_seen <= 1'b1;
      end else if (matrix_start) begin
        early_seen <= 1'b0;
      end
      if (header_phase) begin
        header_count <= header_count + 1'b1;
        if (last_header) begin
          header_phase <= 1'b0;
          header_count <= '0;
          beat <= '0;
          blocks_left <= block_total - 1'b1;
          first_block <= 1'b1;
        end
      end else begin
        beat <= beat + 1'b1;
        if (beat_end) begin
          first_block <= 1'b0;
          blocks_left <= blocks_left - 1'b1;
        end
        if (strip_end) begin
          header_phase <= 1'b1;
          strips_left <= strips_left - 1'b1;
        end
        if (matrix_end) begin
          open <= 1'b0;
        end
      end
    end
  end

  // register the lane input stage control
  always_ff @(posedge gclk) begin
    if (rst) begin
      column_valid <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      column_valid <= column_load;
      header_valid <= take && header_phase;
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      block_first <= beat == '0;
      block_last <= beat_end;
      header_index <= header_count;
      strip_first_block <= first_block;
      strip_last_block <= last_block;
      matrix_last_strip <= last_strip;
      strip_buffer <= buffer;
    end
  end

  // Wake on a beat at the pins as well as in the skid buffer, so the gate is open by the
  // cycle after the first beat of a matrix arrives and no cycle is lost to it.
  assign wake = w_tvalid || skid_valid;
  assign busy = open || column_valid || header_valid;

endmodule
