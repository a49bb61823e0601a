// Scan shift bench: a pattern shifted in at every scan_in leaves its scan_out after the chain's traced latency.
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int TOP_LEVEL = 0          // 1 for edt_top, 0 for the partition alone
);

  localparam int CHAINS = TOP_LEVEL ? 6 : 4;
  localparam int EXTRA = 64;           // cycles of pattern beyond the longest chain
  localparam int LONGEST = 16384;      // cycles that the pattern store holds

  // SHIFT MODE
  // Every clock pin is driven from one 40 ns source, and the resets are held released through test_mode.
  logic             clock = 1'b0;
  logic             reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #20.0 clock = ~clock;

  if (TOP_LEVEL) begin : g_top
    edt_top dut (
      .clk_core   (clock),
      .rst_core_n (reset_n),
      .tag_valid  (1'b0),
      .tag_ready  (),
      .tag_desc   (24'd0),
      .trig_valid (),
      .trig_ready (1'b0),
      .trig_record(),
      .clk_fe0    (clock),
      .rst_fe0_n  (reset_n),
      .fe0_valid  (1'b0),
      .fe0_data   (128'd0),
      .clk_fe1    (clock),
      .rst_fe1_n  (reset_n),
      .fe1_valid  (1'b0),
      .fe1_data   (128'd0),
      .clk_fe2    (clock),
      .rst_fe2_n  (reset_n),
      .fe2_valid  (1'b0),
      .fe2_data   (128'd0),
      .clk_fe3    (clock),
      .rst_fe3_n  (reset_n),
      .fe3_valid  (1'b0),
      .fe3_data   (128'd0),
      .clk_cfg    (clock),
      .rst_cfg_n  (reset_n),
      .ring_in    (1'b0),
      .ring_shift (1'b0),
      .ring_update(1'b0),
      .ring_out   (),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : g_sector
    edt_sector dut (
      .clk_core    (clock),
      .rst_core_n  (reset_n),
      .clk_fe      (clock),
      .rst_fe_n    (reset_n),
      .clk_cfg     (clock),
      .rst_cfg_n   (reset_n),
      .fe_valid    (1'b0),
      .fe_data     (128'd0),
      .rd_valid    (1'b0),
      .rd_addr     (9'd0),
      .rd_a_valid  (1'b0),
      .rd_a_tap    (3'd0),
      .rd_b_valid  (1'b0),
      .rd_b_tap    (3'd0),
      .rd_load     (1'b0),
      .sum_a_valid (),
      .sum_a_excl  (),
      .sum_a_shared(),
      .sum_b_valid (),
      .sum_b_excl  (),
      .sum_b_shared(),
      .wr_time     (),
      .wr_live     (),
      .wr_restart  (),
      .ring_in     (1'b0),
      .ring_shift  (1'b0),
      .ring_update (1'b0),
      .ring_out    (),
      .scan_en     (1'b1),
      .test_mode   (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  // CHAIN LATENCIES
  int delay [CHAINS];
  bit invert [CHAINS];
  bit skip [CHAINS];
  int cycles = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("delay%0d=%%d", chain), value)) begin
        $display("SCAN-SIM FAIL: no latency given for chain %0d", chain);
        $finish;
      end
      delay[chain] = value;
      invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) ? value[0] : 1'b0;
      skip[chain] = $value$plusargs($sformatf("skip%0d=%%d", chain), value) ? value[0] : 1'b0;
      if (delay[chain] + EXTRA > cycles) begin
        cycles = delay[chain] + EXTRA;
      end
    end
    if (cycles > LONGEST) begin
      $display("SCAN-SIM FAIL: %0d cycles exceed the pattern store", cycles);
      $finish;
    end
  end

  // SHIFT AND COMPARE
  // Bit n enters after rising edge n and must be seen just before rising edge n + latency. The pattern starts
  // with 0011 so that both transitions and both held values pass every chain.
  bit pattern [CHAINS][LONGEST];
  int checked [CHAINS];
  int failures = 0;
  int skipped = 0;

  initial begin
    #1.0;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge clock);
      #2.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = edge_index < 4 ? edge_index[1] : bit'($urandom);
        pattern[chain][edge_index] = value;
        scan_in[chain] = value;
      end
      #36.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = edge_index + 1 - delay[chain];
        if (sent >= 0 && !skip[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][sent] ^ invert[chain])) begin
            failures++;
            if (failures <= 10) begin
              $display("FAIL: chain %0d shows %b before edge %0d, expected bit %0d of the pattern, %b", chain,
                       scan_out[chain], edge_index + 1, sent, pattern[chain][sent] ^ invert[chain]);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (skip[chain]) begin
        skipped++;
      end else if (checked[chain] < EXTRA) begin
        $display("FAIL: chain %0d compared only %0d bits", chain, checked[chain]);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN-SIM FAIL: %0d mismatches", failures);
    end else if (skipped > 0) begin
      $display("SCAN-SIM PARTIAL: %0d chains shift correctly over %0d cycles, %0d chains not traced",
               CHAINS - skipped, cycles, skipped);
    end else begin
      $display("SCAN-SIM PASS: %0d chains shift correctly over %0d cycles, every bit out after its latency",
               CHAINS, cycles);
    end
    $finish;
  end

endmodule
