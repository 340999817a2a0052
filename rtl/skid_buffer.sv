// two-entry stream skid buffer

module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             scan_en,

  // stream is open to new beats
  input  logic             open,

  // port side
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  // core side
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [1:0] count;
  logic       write_slot;
  logic       read_slot;
  logic       push;
  logic       pop;
  logic [1:0] count_next;
  logic       load0;
  logic       load1;
  logic       gclk0;
  logic       gclk1;
  logic [WIDTH-1:0] slot0;
  logic [WIDTH-1:0] slot1;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // fill and drain
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Close the port from the reset a stage ahead of the logic's, so that no beat transfers in
  // a cycle in which the buffer is in reset.
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open && (count_next != 2'd2);
    end
  end

  // Each slot is clocked only when it loads, so the port data meets a flop directly. The gate
  // is therefore the slot's load enable and cannot be transparent; a slot holds data alone. The
  // gates are open in reset as every leaf gate is, which loads nothing that counts.
  assign load0 = push && !write_slot;
  assign load1 = push && write_slot;

  clock_gate u_gate0 (
    .clk        (clk),
    .enable     (rst || load0),
    .test_enable(scan_en),
    .gclk       (gclk0)
  );

  clock_gate u_gate1 (
    .clk        (clk),
    .enable     (rst || load1),
    .test_enable(scan_en),
    .gclk       (gclk1)
  );

  always_ff @(posedge gclk0) begin
    slot0 <= in_data;
  end

  always_ff @(posedge gclk1) begin
    slot1 <= in_data;
  end

  assign out_valid = count != 2'd0;
  assign out_data = read_slot ? slot1 : slot0;

  // Check that a gate passes an edge only for a load of its slot. The checks wait for rst to be
  // known low, as rst is unknown for the first cycles.
  slot0_gate_exact: assert property (@(posedge gclk0) disable iff (rst !== 1'b0 || scan_en)
    load0 || $past(rst));
  slot1_gate_exact: assert property (@(posedge gclk1) disable iff (rst !== 1'b0 || scan_en)
    load1 || $past(rst));

endmodule
