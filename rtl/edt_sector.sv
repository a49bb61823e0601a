// Sector partition: sample memory, calibration and tap-weighted window sums of one ECAL quadrant.
module edt_sector #(
  parameter int GAIN_LANES = 16   // one multiplier per cell, the only size built
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fe,
  input  logic         rst_fe_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  // SAMPLES
  input  logic         fe_valid,
  input  logic [127:0] fe_data,

  // READ COMMAND
  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  input  logic         rd_a_valid,
  input  logic [2:0]   rd_a_tap,
  input  logic         rd_b_valid,
  input  logic [2:0]   rd_b_tap,
  input  logic         rd_load,

  // WINDOW SUMS
  output logic         sum_a_valid,
  output logic [16:0]  sum_a_excl,
  output logic [16:0]  sum_a_shared,
  output logic         sum_b_valid,
  output logic [16:0]  sum_b_excl,
  output logic [16:0]  sum_b_shared,

  // WRITE TIME
  output logic [11:0]  wr_time,
  output logic         wr_live,
  output logic         wr_restart,

  // RING
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,       // read only once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // RESET SYNCHRONIZERS
  // The joint resets clear state that must survive a reset of one of its two domains alone.
  logic core_rst_n;
  logic fe_rst_n;
  logic cfg_rst_n;
  logic start_fe_rst_n;
  logic start_core_rst_n;
  logic held_rst_n;

  edt_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  edt_reset_sync u_rst_fe (
    .clk      (clk_fe),
    .rst_n_in (rst_fe_n),
    .test_mode(test_mode),
    .rst_n_out(fe_rst_n)
  );

  edt_reset_sync u_rst_cfg (
    .clk      (clk_cfg),
    .rst_n_in (rst_cfg_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_rst_n)
  );

  edt_reset_sync u_rst_start_fe (
    .clk      (clk_fe),
    .rst_n_in (rst_fe_n | rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(start_fe_rst_n)
  );

  edt_reset_sync u_rst_start_core (
    .clk      (clk_core),
    .rst_n_in (rst_fe_n | rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(start_core_rst_n)
  );

  edt_reset_sync u_rst_held (
    .clk      (clk_cfg),
    .rst_n_in (rst_cfg_n | rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(held_rst_n)
  );

  // SAMPLE WRITE
  logic         wr_enable;
  logic [8:0]   wr_addr;
  logic [127:0] wr_data;
  logic [11:0]  wr_time_gray;
  logic         started;
  logic         start_toggle;

  edt_sample_write u_write (
    .clk_fe      (clk_fe),
    .rst_fe_n    (fe_rst_n),
    .rst_start_n (start_fe_rst_n),
    .fe_valid    (fe_valid),
    .fe_data     (fe_data),
    .wr_enable   (wr_enable),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_time_gray(wr_time_gray),
    .started     (started),
    .start_toggle(start_toggle)
  );

  edt_write_time u_write_time (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .rst_start_n (start_core_rst_n),
    .wr_time_gray(wr_time_gray),
    .started     (started),
    .start_toggle(start_toggle),
    .wr_time     (wr_time),
    .wr_live     (wr_live),
    .wr_restart  (wr_restart)
  );

  // READ PIPELINE FLAGS
  // Index is the edge at which the register loads: 3 at the pins, 4 when
  // the macros sample the address, 5 at the read data register.
  logic [7:3]      valid_q;
  logic [6:3]      load_q;
  logic [7:3]      a_on_q;
  logic [7:3]      b_on_q;
  logic [7:3][2:0] a_tap_q;
  logic [7:3][2:0] b_tap_q;
  logic [8:0]      rd_addr_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= '0;
      load_q  <= '0;
      a_on_q  <= '0;
      b_on_q  <= '0;
    end else begin
      valid_q <= {valid_q[6:3], rd_valid};
      load_q  <= {load_q[5:3], rd_valid & rd_load};
      a_on_q  <= {a_on_q[6:3], rd_valid & rd_a_valid};
      b_on_q  <= {b_on_q[6:3], rd_valid & rd_b_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    rd_addr_q <= rd_addr;
    a_tap_q   <= {a_tap_q[6:3], rd_a_tap};
    b_tap_q   <= {b_tap_q[6:3], rd_b_tap};
  end

  // SAMPLE MACROS
  logic [127:0] ram_data;
  logic [127:0] rd_data_q;

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    edt_sample_ram u_ram (
      .wr_clk   (clk_fe),
      .wr_enable(wr_enable),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data[32*ram +: 32]),
      .rd_clk   (clk_core),
      .rd_enable(valid_q[3]),
      .rd_addr  (rd_addr_q),
      .rd_data  (ram_data[32*ram +: 32])
    );
  end

  // Nothing may sit between B_DOUT and this register, because the read access
  // takes 6.6 ns of the 8.333 ns period at the slow corner.
  always_ff @(posedge clk_core) begin
    rd_data_q <= ram_data;
  end

  // CONFIGURATION RING AND CORE COPIES
  logic [359:0] held;
  logic [143:0] gains;
  logic [143:0] thresholds;
  logic [71:0]  taps;

  edt_ring_segment #(
    .WIDTH(360)
  ) u_ring (
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (cfg_rst_n),
    .rst_held_n (held_rst_n),
    .scan_en    (scan_en),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out),
    .held       (held)
  );

  // Each copy switches one edge before the load read enters the stage that uses it.
  edt_config_copy #(
    .WIDTH(144)
  ) u_gain_copy (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .scan_en   (scan_en),
    .load      (load_q[4]),
    .held      (held[143:0]),
    .value     (gains)
  );

  edt_config_copy #(
    .WIDTH(144)
  ) u_threshold_copy (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .scan_en   (scan_en),
    .load      (load_q[5]),
    .held      (held[287:144]),
    .value     (thresholds)
  );

  edt_config_copy #(
    .WIDTH(72)
  ) u_tap_copy (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .scan_en   (scan_en),
    .load      (load_q[6]),
    .held      (held[359:288]),
    .value     (taps)
  );

  // GAIN LANES (EDGES 6 AND 7)
  logic         clk_gain_product;
  logic         clk_gain_energy;
  logic [143:0] calibrated;

  edt_clock_gate u_gate_gain_product (
    .clk        (clk_core),
    .enable     (valid_q[5]),
    .test_enable(scan_en),
    .gated_clk  (clk_gain_product)
  );

  edt_clock_gate u_gate_gain_energy (
    .clk        (clk_core),
    .enable     (valid_q[6]),
    .test_enable(scan_en),
    .gated_clk  (clk_gain_energy)
  );

  for (genvar lane = 0; lane < GAIN_LANES; lane++) begin : g_gain
    edt_gain_lane u_gain (
      .clk_product(clk_gain_product),
      .clk_energy (clk_gain_energy),
      .energy     (rd_data_q[8*lane +: 8]),
      .gain       (gains[9*lane +: 9]),
      .threshold  (thresholds[9*lane +: 9]),
      .calibrated (calibrated[9*lane +: 9])
    );
  end

  // ADDER TREE (EDGE 8)
  logic        clk_sum;
  logic [12:0] sample_sum;

  edt_clock_gate u_gate_sum (
    .clk        (clk_core),
    .enable     (valid_q[7]),
    .test_enable(scan_en),
    .gated_clk  (clk_sum)
  );

  edt_adder_tree u_adder_tree (
    .clk_sum   (clk_sum),
    .calibrated(calibrated),
    .sample_sum(sample_sum)
  );

  // TAP LANES (EDGES 8 TO 10)
  logic shared;

  assign shared = a_on_q[7] & b_on_q[7];

  edt_tap_lane u_lane_a (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .scan_en   (scan_en),
    .taps      (taps),
    .lane_on   (a_on_q[7]),
    .tap_index (a_tap_q[7]),
    .shared    (shared),
    .sample_sum(sample_sum),
    .sum_valid (sum_a_valid),
    .sum_excl  (sum_a_excl),
    .sum_shared(sum_a_shared)
  );

  edt_tap_lane u_lane_b (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .scan_en   (scan_en),
    .taps      (taps),
    .lane_on   (b_on_q[7]),
    .tap_index (b_tap_q[7]),
    .shared    (shared),
    .sample_sum(sample_sum),
    .sum_valid (sum_b_valid),
    .sum_excl  (sum_b_excl),
    .sum_shared(sum_b_shared)
  );

  // SCAN
  assign scan_out = 4'd0;

endmodule
