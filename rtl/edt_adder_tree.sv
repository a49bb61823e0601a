// Sector sum of the 16 calibrated cells of one sample.
module edt_adder_tree (
  input  logic          clk_sum,      // gated, edge 8
  input  logic [143:0]  calibrated,
  output logic [12:0]   sample_sum
);

  logic [12:0] total;

  always_comb begin
    total = '0;
    for (int index = 0; index < 16; index++) begin
      total = total + {4'd0, calibrated[9*index +: 9]};
    end
  end

  always_ff @(posedge clk_sum) begin
    sample_sum <= total;
  end

endmodule
