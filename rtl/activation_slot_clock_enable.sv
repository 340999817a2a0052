// activation slot clock enables

module activation_slot_clock_enable (
  input  logic       rst,
  input  logic       low_pending,
  input  logic       high_pending,
  input  logic       write_slot,
  output logic [1:0] low_enable,
  output logic [1:0] high_enable
);

  // open the half of the slot that the next edge writes
  for (genvar slot = 0; slot < 2; slot++) begin : slot_enable
    assign low_enable[slot] = rst || (low_pending && write_slot == 1'(slot));
    assign high_enable[slot] = rst || (high_pending && write_slot == 1'(slot));
  end

endmodule
