// multiply-accumulate lane

module mac_lane
  import nqg_pkg::*;
(
  input  logic                            gclk,
  input  logic                            rst,

  // beat from the north edge
  input  logic                            load,
  input  logic [8*COLUMNS_PER_BEAT-1:0]   weight_in,
  output logic [8*COLUMNS_PER_BEAT-1:0]   weight,

  // column in the lane input stage
  input  logic                            column_valid,
  input  logic                            block_first,
  input  logic                            block_last,
  input  logic [8*COLUMNS_PER_BEAT-1:0]   activation,

  // block sum, valid with sum_load
  output logic                            sum_load,
  output logic signed [ACC_W-1:0]         sum_next,
  output logic                            nan_next
);

  localparam int PRODUCT_W = 36;

  logic                                   product_valid;
  logic                                   product_first;
  logic                                   product_nan;
  logic [COLUMNS_PER_BEAT-1:0]            product_sign;
  logic [PRODUCT_W-1:0]                   product_magnitude [COLUMNS_PER_BEAT];
  logic signed [ACC_W-1:0]                accumulator;
  logic                                   accumulator_nan;
  logic signed [ACC_W-1:0]                base;
  logic signed [ACC_W-1:0]                term [COLUMNS_PER_BEAT];
  logic [COLUMNS_PER_BEAT-1:0]            column_nan;

  // register the beat at the lane input
  always_ff @(posedge gclk) begin
    if (load) begin
      weight <= weight_in;
    end
  end

  // decode E4M3 and form each aligned product
  for (genvar c = 0; c < COLUMNS_PER_BEAT; c++) begin : column
    logic [7:0] weight_code;
    logic [7:0] activation_code;
    logic [3:0] weight_significand;
    logic [3:0] activation_significand;
    logic [3:0] weight_exponent;
    logic [3:0] activation_exponent;
    logic [4:0] shift;
    logic [7:0] significand_product;

    assign weight_code = weight[8*c +: 8];
    assign activation_code = activation[8*c +: 8];
    assign weight_significand = {weight_code[6:3] != 4'd0, weight_code[2:0]};
    assign activation_significand = {activation_code[6:3] != 4'd0, activation_code[2:0]};
    assign weight_exponent = (weight_code[6:3] == 4'd0) ? 4'd1 : weight_code[6:3];
    assign activation_exponent = (activation_code[6:3] == 4'd0) ? 4'd1 : activation_code[6:3];
    assign shift = {1'b0, weight_exponent} + {1'b0, activation_exponent} - 5'd2;
    assign significand_product = weight_significand * activation_significand;
    assign column_nan[c] = weight_code[6:0] == 7'h7F;

    always_ff @(posedge gclk) begin
      if (column_valid) begin
        product_magnitude[c] <= {{(PRODUCT_W-8){1'b0}}, significand_product} << shift;
        product_sign[c] <= weight_code[7] ^ activation_code[7];
      end
    end

    // Negate by inversion here and add the sign as a carry, so the product stage holds
    // no increment.
    assign term[c] = {{(ACC_W-PRODUCT_W){1'b0}}, product_magnitude[c]}
                   ^ {ACC_W{product_sign[c]}};
  end

  // copy the control into this lane's product stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_load <= 1'b0;
    end else begin
      product_valid <= column_valid;
      sum_load <= column_valid && block_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (column_valid) begin
      product_first <= block_first;
      product_nan <= |column_nan;
    end
  end

  // accumulate the block exactly, clearing at its first column
  assign base = product_first ? '0 : accumulator;

  always_comb begin
    sum_next = base;
    for (int c = 0; c < COLUMNS_PER_BEAT; c++) begin
      sum_next = sum_next + term[c] + {{(ACC_W-1){1'b0}}, product_sign[c]};
    end
  end

  assign nan_next = (!product_first && accumulator_nan) || product_nan;

  always_ff @(posedge gclk) begin
    if (product_valid) begin
      accumulator <= sum_next;
      accumulator_nan <= nan_next;
    end
  end

endmodule
