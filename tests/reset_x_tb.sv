// Four-state reset bench: no control output of edt_top or its partitions is unknown once reset has acted.
`timescale 1ns/1ps

module reset_x_tb;

  // DESIGN PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         tag_valid = 1'b0;
  logic         tag_ready;
  logic [23:0]  tag_desc = '0;
  logic         trig_valid;
  logic         trig_ready = 1'b1;
  logic [31:0]  trig_record;
  logic [3:0]   clk_fe = '0;
  logic [3:0]   rst_fe_n = '1;
  logic [3:0]   fe_valid = '0;
  logic [127:0] fe_data [4];
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b1;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  edt_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tag_valid  (tag_valid),
    .tag_ready  (tag_ready),
    .tag_desc   (tag_desc),
    .trig_valid (trig_valid),
    .trig_ready (trig_ready),
    .trig_record(trig_record),
    .clk_fe0    (clk_fe[0]),
    .rst_fe0_n  (rst_fe_n[0]),
    .fe0_valid  (fe_valid[0]),
    .fe0_data   (fe_data[0]),
    .clk_fe1    (clk_fe[1]),
    .rst_fe1_n  (rst_fe_n[1]),
    .fe1_valid  (fe_valid[1]),
    .fe1_data   (fe_data[1]),
    .clk_fe2    (clk_fe[2]),
    .rst_fe2_n  (rst_fe_n[2]),
    .fe2_valid  (fe_valid[2]),
    .fe2_data   (fe_data[2]),
    .clk_fe3    (clk_fe[3]),
    .rst_fe3_n  (rst_fe_n[3]),
    .fe3_valid  (fe_valid[3]),
    .fe3_data   (fe_data[3]),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The sample clocks run at unrelated phases, as the boards forward them.
  always #4.1665 clk_core = ~clk_core;
  always #50.0 clk_cfg = ~clk_cfg;

  initial begin
    #3.1 forever #12.5 clk_fe[0] = ~clk_fe[0];
  end

  initial begin
    #7.7 forever #12.5 clk_fe[1] = ~clk_fe[1];
  end

  initial begin
    #11.9 forever #12.5 clk_fe[2] = ~clk_fe[2];
  end

  initial begin
    #17.3 forever #12.5 clk_fe[3] = ~clk_fe[3];
  end

  // FRAMES
  // Known data on every port, so any unknown value at an output comes from state that reset missed.
  for (genvar sector = 0; sector < 4; sector++) begin : g_frame
    initial fe_data[sector] = '0;

    always @(posedge clk_fe[sector]) begin
      fe_data[sector] <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // CONTROL OUTPUTS
  logic watching = 1'b0;
  int   failures = 0;
  int   samples = 0;

  task automatic watch(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Outputs are sampled every nanosecond rather than on each event, so a zero-delay glitch inside one time step
  // of the netlist is not taken for a value.
  always #1.0 begin
    if (watching) begin
      samples++;
      watch("tag_ready", tag_ready);
      watch("trig_valid", trig_valid);
      watch("ring_out", ring_out);
      watch("scan_out", scan_out);
      watch("u_sector0 sum_a_valid", dut.u_sector0.sum_a_valid);
      watch("u_sector0 sum_b_valid", dut.u_sector0.sum_b_valid);
      watch("u_sector0 wr_live", dut.u_sector0.wr_live);
      watch("u_sector0 wr_restart", dut.u_sector0.wr_restart);
      watch("u_sector0 ring_out", dut.u_sector0.ring_out);
      watch("u_sector0 scan_out", dut.u_sector0.scan_out);
      watch("u_sector1 sum_a_valid", dut.u_sector1.sum_a_valid);
      watch("u_sector1 sum_b_valid", dut.u_sector1.sum_b_valid);
      watch("u_sector1 wr_live", dut.u_sector1.wr_live);
      watch("u_sector1 wr_restart", dut.u_sector1.wr_restart);
      watch("u_sector1 ring_out", dut.u_sector1.ring_out);
      watch("u_sector1 scan_out", dut.u_sector1.scan_out);
      watch("u_sector2 sum_a_valid", dut.u_sector2.sum_a_valid);
      watch("u_sector2 sum_b_valid", dut.u_sector2.sum_b_valid);
      watch("u_sector2 wr_live", dut.u_sector2.wr_live);
      watch("u_sector2 wr_restart", dut.u_sector2.wr_restart);
      watch("u_sector2 ring_out", dut.u_sector2.ring_out);
      watch("u_sector2 scan_out", dut.u_sector2.scan_out);
      watch("u_sector3 sum_a_valid", dut.u_sector3.sum_a_valid);
      watch("u_sector3 sum_b_valid", dut.u_sector3.sum_b_valid);
      watch("u_sector3 wr_live", dut.u_sector3.wr_live);
      watch("u_sector3 wr_restart", dut.u_sector3.wr_restart);
      watch("u_sector3 ring_out", dut.u_sector3.ring_out);
      watch("u_sector3 scan_out", dut.u_sector3.scan_out);
    end
  end

  // ACTIVITY
  // Each partition must report a live stream once its reset is released, which shows that its clocks ran.
  logic [3:0] live_seen = '0;
  int         records = 0;

  always @(posedge clk_core) begin
    if (watching) begin
      live_seen <= live_seen | {dut.u_sector3.wr_live === 1'b1, dut.u_sector2.wr_live === 1'b1,
                                dut.u_sector1.wr_live === 1'b1, dut.u_sector0.wr_live === 1'b1};
      if (trig_valid === 1'b1 && trig_ready === 1'b1) begin
        records++;
      end
    end
  end

  // DESCRIPTORS
  // A descriptor not taken within 400 cycles is withdrawn, so that a design stuck in reset still ends the run.
  task automatic offer(input logic [11:0] sample_time);
    int wait_cycles;
    @(negedge clk_core);
    tag_desc = {12'd100, sample_time};
    tag_valid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_core);
      wait_cycles++;
    end while (tag_ready !== 1'b1 && wait_cycles < 400);
    #0.5;
    tag_valid = 1'b0;
  endtask

  // SEQUENCE
  // Every reset is held for more than 4 cycles of its own clock, the specification's minimum, and every
  // output is watched from the moment that all of them have been held that long.
  initial begin
    #5.0;
    rst_core_n = 1'b0;
    rst_fe_n = '0;
    rst_cfg_n = 1'b0;
    #410.0;
    watching = 1'b1;
    #90.0;

    // Power-up release
    rst_core_n = 1'b1;
    rst_fe_n = '1;
    rst_cfg_n = 1'b1;
    #300.0;
    fe_valid = '1;
    #3000.0;
    for (int index = 0; index < 6; index++) begin
      offer(12'(20 + 16 * index));
    end
    #1000.0;

    // Each reset alone, in mid-traffic
    rst_core_n = 1'b0;
    #50.0;
    rst_core_n = 1'b1;
    #1000.0;
    for (int sector = 0; sector < 4; sector++) begin
      rst_fe_n[sector] = 1'b0;
      #120.0;
      rst_fe_n[sector] = 1'b1;
      #600.0;
    end
    rst_cfg_n = 1'b0;
    #450.0;
    rst_cfg_n = 1'b1;
    #1000.0;

    if (samples == 0) begin
      $display("FAIL: no output was sampled");
      failures++;
    end
    for (int sector = 0; sector < 4; sector++) begin
      if (!live_seen[sector]) begin
        $display("FAIL: u_sector%0d never reported a live stream", sector);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET-SIM PASS: %0d samples of 28 control outputs, none unknown, %0d records", samples, records);
    end else begin
      $display("RESET-SIM FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
