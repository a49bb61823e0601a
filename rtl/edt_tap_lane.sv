// Tap weighting and the exclusive and shared accumulators of one lane.
module edt_tap_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [71:0] taps,
  input  logic        lane_on,        // edge-7 stage
  input  logic [2:0]  tap_index,
  input  logic        shared,
  input  logic [12:0] sample_sum,     // edge-8 stage
  output logic        sum_valid,
  output logic [16:0] sum_excl,
  output logic [16:0] sum_shared
);

  // TAP PICK (EDGE 8)
  logic       on_pick;
  logic       shared_pick;
  logic       first_pick;
  logic       last_pick;
  logic [8:0] tap_value;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      on_pick     <= 1'b0;
      shared_pick <= 1'b0;
      first_pick  <= 1'b0;
      last_pick   <= 1'b0;
    end else begin
      on_pick     <= lane_on;
      shared_pick <= shared;
      first_pick  <= tap_index == 3'd0;
      last_pick   <= tap_index == 3'd7;
    end
  end

  always_ff @(posedge clk_core) begin
    tap_value <= taps[9*tap_index +: 9];
  end

  // TAP MULTIPLY (EDGE 9)
  logic        clk_product;
  logic [21:0] full_product;
  logic [13:0] weighted;
  logic        on_product;
  logic        shared_product;
  logic        first_product;
  logic        last_product;

  edt_clock_gate u_gate_product (
    .clk        (clk_core),
    .enable     (on_pick),
    .test_enable(scan_en),
    .gated_clk  (clk_product)
  );

  assign full_product = {9'd0, sample_sum} * {13'd0, tap_value};

  always_ff @(posedge clk_product) begin
    weighted <= 14'(full_product >> 8);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      on_product     <= 1'b0;
      shared_product <= 1'b0;
      first_product  <= 1'b0;
      last_product   <= 1'b0;
    end else begin
      on_product     <= on_pick;
      shared_product <= shared_pick;
      first_product  <= first_pick;
      last_product   <= last_pick;
    end
  end

  // ACCUMULATE (EDGE 10)
  // A window restarts both accumulators on its tap 0, so a new window can
  // follow the previous one's tap 7 with no gap.
  logic        clk_accumulate;
  logic [16:0] excl_base;
  logic [16:0] shared_base;
  logic [16:0] excl_add;
  logic [16:0] shared_add;

  edt_clock_gate u_gate_accumulate (
    .clk        (clk_core),
    .enable     (on_product),
    .test_enable(scan_en),
    .gated_clk  (clk_accumulate)
  );

  assign excl_base   = first_product ? 17'd0 : sum_excl;
  assign shared_base = first_product ? 17'd0 : sum_shared;
  assign excl_add    = shared_product ? 17'd0 : {3'd0, weighted};
  assign shared_add  = shared_product ? {3'd0, weighted} : 17'd0;

  always_ff @(posedge clk_accumulate or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum_excl   <= '0;
      sum_shared <= '0;
    end else begin
      sum_excl   <= excl_base + excl_add;
      sum_shared <= shared_base + shared_add;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= on_product && last_product;
    end
  end

endmodule
