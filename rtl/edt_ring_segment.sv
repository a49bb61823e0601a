// Sector segment of the configuration ring on clk_cfg.
module edt_ring_segment #(
  parameter int WIDTH = 360
) (
  input  logic             clk_cfg,
  input  logic             rst_cfg_n,     // ring reset, synchronized
  input  logic             rst_held_n,    // ring and core reset together, synchronized
  input  logic             scan_en,
  input  logic             ring_in,
  input  logic             ring_shift,
  input  logic             ring_update,
  output logic             ring_out,
  output logic [WIDTH-1:0] held
);

  // SHIFT REGISTER
  logic             clk_shift;
  logic [WIDTH-1:0] shift_q;

  edt_clock_gate u_gate_shift (
    .clk        (clk_cfg),
    .enable     (ring_shift),
    .test_enable(scan_en),
    .gated_clk  (clk_shift)
  );

  always_ff @(posedge clk_shift or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      shift_q <= '0;
    end else begin
      shift_q <= {shift_q[WIDTH-2:0], ring_in};
    end
  end

  // HELD REGISTERS
  logic clk_held;
  logic update;

  assign update = ring_update && !ring_shift && rst_cfg_n;

  edt_clock_gate u_gate_held (
    .clk        (clk_cfg),
    .enable     (update),
    .test_enable(scan_en),
    .gated_clk  (clk_held)
  );

  always_ff @(posedge clk_held or negedge rst_held_n) begin
    if (!rst_held_n) begin
      held <= '0;
    end else begin
      held <= shift_q;
    end
  end

  // RING OUTPUT
  // Launched on the falling edge to give the next segment half a period of hold margin.
  always_ff @(negedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      ring_out <= 1'b0;
    end else begin
      ring_out <= shift_q[WIDTH-1];
    end
  end

endmodule
