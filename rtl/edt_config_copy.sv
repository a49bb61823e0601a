// Core copy of held configuration, loaded when the load read reaches its stage.
module edt_config_copy #(
  parameter int WIDTH = 144
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] value
);

  logic clk_load;

  edt_clock_gate u_gate (
    .clk        (clk_core),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (clk_load)
  );

  // Qualified crossing from clk_cfg. The top synchronizes the update toggle
  // before it issues the load read, so held has been stable for several cycles.
  always_ff @(posedge clk_load or negedge rst_core_n) begin
    if (!rst_core_n) begin
      value <= '0;
    end else begin
      value <= held;
    end
  end

endmodule
