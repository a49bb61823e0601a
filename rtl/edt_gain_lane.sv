// Gain multiply and noise threshold of one cell, over two pipeline stages.
module edt_gain_lane (
  input  logic       clk_product,   // gated, edge 6
  input  logic       clk_energy,    // gated, edge 7
  input  logic [7:0] energy,
  input  logic [8:0] gain,
  input  logic [8:0] threshold,
  output logic [8:0] calibrated
);

  // PARTIAL PRODUCTS
  // Bits 3:0 of the low partial product can never carry into bit 8, so they are not stored.
  logic [11:0] low_product;
  logic [7:0]  low_part;
  logic [12:0] high_part;

  assign low_product = {4'd0, energy} * {8'd0, gain[3:0]};

  always_ff @(posedge clk_product) begin
    low_part  <= 8'(low_product >> 4);
    high_part <= {5'd0, energy} * {8'd0, gain[8:4]};
  end

  // TRUNCATE AND THRESHOLD
  logic [12:0] product;   // bits 16:4 of energy * gain
  logic [8:0]  scaled;

  assign product = {5'd0, low_part} + high_part;
  assign scaled  = 9'(product >> 4);

  always_ff @(posedge clk_energy) begin
    calibrated <= (scaled < threshold) ? 9'd0 : scaled;
  end

endmodule
