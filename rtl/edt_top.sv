// Pornic-EDT engine: four sector partitions under the arbiter, combine, split and output of the top.
module edt_top (
  // CORE
  input  logic         clk_core,
  input  logic         rst_core_n,

  // TAGGER
  input  logic         tag_valid,
  output logic         tag_ready,
  input  logic [23:0]  tag_desc,

  // TRIGGER
  output logic         trig_valid,
  input  logic         trig_ready,
  output logic [31:0]  trig_record,

  // SAMPLES
  input  logic         clk_fe0,
  input  logic         rst_fe0_n,
  input  logic         fe0_valid,
  input  logic [127:0] fe0_data,
  input  logic         clk_fe1,
  input  logic         rst_fe1_n,
  input  logic         fe1_valid,
  input  logic [127:0] fe1_data,
  input  logic         clk_fe2,
  input  logic         rst_fe2_n,
  input  logic         fe2_valid,
  input  logic [127:0] fe2_data,
  input  logic         clk_fe3,
  input  logic         rst_fe3_n,
  input  logic         fe3_valid,
  input  logic [127:0] fe3_data,

  // RING
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,          // bits 1:0 read only once the top chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  // RESET SYNCHRONIZERS
  // The joint resets clear state that must survive a reset of one of its domains alone.
  logic core_rst_n;
  // The ring reset also masks the update strobe, so it is used both ways.
  /* verilator lint_off SYNCASYNCNET */
  logic cfg_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic cfg_held_rst_n;
  logic core_held_rst_n;
  logic mark_rst_n;
  logic held_rst_in_n;
  logic mark_rst_in_n;

  assign held_rst_in_n = rst_cfg_n | rst_core_n;
  assign mark_rst_in_n = rst_core_n | rst_fe0_n | rst_fe1_n | rst_fe2_n | rst_fe3_n;

  edt_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  edt_reset_sync u_rst_cfg (
    .clk      (clk_cfg),
    .rst_n_in (rst_cfg_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_rst_n)
  );

  edt_reset_sync u_rst_held_cfg (
    .clk      (clk_cfg),
    .rst_n_in (held_rst_in_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_held_rst_n)
  );

  edt_reset_sync u_rst_held_core (
    .clk      (clk_core),
    .rst_n_in (held_rst_in_n),
    .test_mode(test_mode),
    .rst_n_out(core_held_rst_n)
  );

  edt_reset_sync u_rst_mark (
    .clk      (clk_core),
    .rst_n_in (mark_rst_in_n),
    .test_mode(test_mode),
    .rst_n_out(mark_rst_n)
  );

  // SECTOR PARTITIONS
  // The four partitions run in lockstep from one read command, so sector 0 alone tells when a lane ends.
  logic        rd_valid;
  logic [8:0]  rd_addr;
  logic        rd_a_valid;
  logic [2:0]  rd_a_tap;
  logic        rd_b_valid;
  logic [2:0]  rd_b_tap;
  logic        rd_load;
  logic        sum_a_valid;
  logic [67:0] sum_a_excl;
  logic [67:0] sum_a_shared;
  logic        sum_b_valid;
  logic [67:0] sum_b_excl;
  logic [67:0] sum_b_shared;
  logic [47:0] sector_time;
  logic [3:0]  sector_live;
  logic [3:0]  sector_restart;
  logic        ring_top;
  logic        ring_sector0;
  logic        ring_sector1;
  logic        ring_sector2;
  logic [3:0]  scan_sector0;
  logic [3:0]  scan_sector1;
  logic [3:0]  scan_sector2;

  assign scan_out[1:0] = 2'b00;

  /* verilator lint_off PINCONNECTEMPTY */
  edt_sector u_sector0 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fe      (clk_fe0),
    .rst_fe_n    (rst_fe0_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .fe_valid    (fe0_valid),
    .fe_data     (fe0_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_a_valid  (rd_a_valid),
    .rd_a_tap    (rd_a_tap),
    .rd_b_valid  (rd_b_valid),
    .rd_b_tap    (rd_b_tap),
    .rd_load     (rd_load),
    .sum_a_valid (sum_a_valid),
    .sum_a_excl  (sum_a_excl[16:0]),
    .sum_a_shared(sum_a_shared[16:0]),
    .sum_b_valid (sum_b_valid),
    .sum_b_excl  (sum_b_excl[16:0]),
    .sum_b_shared(sum_b_shared[16:0]),
    .wr_time     (sector_time[11:0]),
    .wr_live     (sector_live[0]),
    .wr_restart  (sector_restart[0]),
    .ring_in     (ring_top),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_sector0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:2]),
    .scan_out    (scan_sector0)
  );

  edt_sector u_sector1 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fe      (clk_fe1),
    .rst_fe_n    (rst_fe1_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .fe_valid    (fe1_valid),
    .fe_data     (fe1_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_a_valid  (rd_a_valid),
    .rd_a_tap    (rd_a_tap),
    .rd_b_valid  (rd_b_valid),
    .rd_b_tap    (rd_b_tap),
    .rd_load     (rd_load),
    .sum_a_valid (),
    .sum_a_excl  (sum_a_excl[33:17]),
    .sum_a_shared(sum_a_shared[33:17]),
    .sum_b_valid (),
    .sum_b_excl  (sum_b_excl[33:17]),
    .sum_b_shared(sum_b_shared[33:17]),
    .wr_time     (sector_time[23:12]),
    .wr_live     (sector_live[1]),
    .wr_restart  (sector_restart[1]),
    .ring_in     (ring_sector0),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_sector1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_sector0),
    .scan_out    (scan_sector1)
  );

  edt_sector u_sector2 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fe      (clk_fe2),
    .rst_fe_n    (rst_fe2_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .fe_valid    (fe2_valid),
    .fe_data     (fe2_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_a_valid  (rd_a_valid),
    .rd_a_tap    (rd_a_tap),
    .rd_b_valid  (rd_b_valid),
    .rd_b_tap    (rd_b_tap),
    .rd_load     (rd_load),
    .sum_a_valid (),
    .sum_a_excl  (sum_a_excl[50:34]),
    .sum_a_shared(sum_a_shared[50:34]),
    .sum_b_valid (),
    .sum_b_excl  (sum_b_excl[50:34]),
    .sum_b_shared(sum_b_shared[50:34]),
    .wr_time     (sector_time[35:24]),
    .wr_live     (sector_live[2]),
    .wr_restart  (sector_restart[2]),
    .ring_in     (ring_sector1),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_sector2),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_sector1),
    .scan_out    (scan_sector2)
  );

  edt_sector u_sector3 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fe      (clk_fe3),
    .rst_fe_n    (rst_fe3_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .fe_valid    (fe3_valid),
    .fe_data     (fe3_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_a_valid  (rd_a_valid),
    .rd_a_tap    (rd_a_tap),
    .rd_b_valid  (rd_b_valid),
    .rd_b_tap    (rd_b_tap),
    .rd_load     (rd_load),
    .sum_a_valid (),
    .sum_a_excl  (sum_a_excl[67:51]),
    .sum_a_shared(sum_a_shared[67:51]),
    .sum_b_valid (),
    .sum_b_excl  (sum_b_excl[67:51]),
    .sum_b_shared(sum_b_shared[67:51]),
    .wr_time     (sector_time[47:36]),
    .wr_live     (sector_live[3]),
    .wr_restart  (sector_restart[3]),
    .ring_in     (ring_sector2),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_sector2),
    .scan_out    (scan_out[5:2])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // WRITE TIMES
  // The registered copy carries the full written and age tests, so the partition outputs
  // themselves only meet an equality test before the acceptance and read registers.
  logic [47:0] sector_time_q;
  logic [3:0]  sector_live_q;

  always_ff @(posedge clk_core) begin
    sector_time_q <= sector_time;
    sector_live_q <= sector_live;
  end

  // STREAM STATUS
  logic [11:0] oldest_time;
  logic [3:0]  sector_marked;
  logic        sector_bad;
  logic        live_valid;

  edt_sector_status u_status (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .mark_rst_n    (mark_rst_n),
    .sector_time   (sector_time_q),
    .sector_live   (sector_live),
    .sector_live_q (sector_live_q),
    .sector_restart(sector_restart),
    .oldest_time   (oldest_time),
    .sector_marked (sector_marked),
    .sector_bad    (sector_bad),
    .live_valid    (live_valid)
  );

  // PACED SECTORS
  // A sector marked misaligned runs on its own time base, so acceptance and reads stop waiting for it.
  logic [3:0]  paced_live;
  logic [3:0]  paced_live_q;

  assign paced_live = sector_live & ~sector_marked;
  assign paced_live_q = sector_live_q & ~sector_marked;

  // WINDOW ARBITER
  logic        alloc_valid;
  logic        alloc_expired;
  logic [11:0] alloc_time;
  logic [3:0]  slot_next;
  logic [4:0]  slot_free;
  logic        load_pending;
  logic        load_taken;
  logic        weight_read;
  logic [7:0]  weight_addr;
  logic [15:0] weight_data;
  logic        job_a_valid;
  logic [3:0]  job_a_slot;
  logic [11:0] job_a_time;
  logic [11:0] job_a_energy;
  logic [16:0] job_a_factor;
  logic        job_a_merged;
  logic        job_a_expired;
  logic        job_a_misaligned;
  logic        job_a_load;
  logic        job_b_valid;
  logic [3:0]  job_b_slot;
  logic [11:0] job_b_time;
  logic [11:0] job_b_energy;
  logic [16:0] job_b_factor;
  logic        job_b_expired;
  logic        job_b_misaligned;

  edt_arbiter u_arbiter (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tag_valid       (tag_valid),
    .tag_ready       (tag_ready),
    .tag_desc        (tag_desc),
    .sector_time     (sector_time),
    .sector_time_q   (sector_time_q),
    .sector_live_q   (paced_live_q),
    .sector_live     (paced_live),
    .oldest_time     (oldest_time),
    .sector_bad      (sector_bad),
    .live_valid      (live_valid),
    .slot_next       (slot_next),
    .slot_free       (slot_free),
    .alloc_valid     (alloc_valid),
    .alloc_expired   (alloc_expired),
    .alloc_time      (alloc_time),
    .load_pending    (load_pending),
    .load_taken      (load_taken),
    .weight_read     (weight_read),
    .weight_addr     (weight_addr),
    .weight_data     (weight_data),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_a_valid      (rd_a_valid),
    .rd_a_tap        (rd_a_tap),
    .rd_b_valid      (rd_b_valid),
    .rd_b_tap        (rd_b_tap),
    .rd_load         (rd_load),
    .job_a_valid     (job_a_valid),
    .job_a_slot      (job_a_slot),
    .job_a_time      (job_a_time),
    .job_a_energy    (job_a_energy),
    .job_a_factor    (job_a_factor),
    .job_a_merged    (job_a_merged),
    .job_a_expired   (job_a_expired),
    .job_a_misaligned(job_a_misaligned),
    .job_a_load      (job_a_load),
    .job_b_valid     (job_b_valid),
    .job_b_slot      (job_b_slot),
    .job_b_time      (job_b_time),
    .job_b_energy    (job_b_energy),
    .job_b_factor    (job_b_factor),
    .job_b_expired   (job_b_expired),
    .job_b_misaligned(job_b_misaligned)
  );

  // CONFIGURATION
  logic        load_scale;
  logic        load_threshold;
  logic [7:0]  scale;
  logic [15:0] threshold;
  logic        ram_enable;
  logic        ram_write;
  logic        ram_read;
  logic [7:0]  ram_addr;
  logic [15:0] ram_data;

  edt_top_config u_config (
    .clk_cfg        (clk_cfg),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_held_rst_n (cfg_held_rst_n),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_held_rst_n(core_held_rst_n),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_out       (ring_top),
    .load_pending   (load_pending),
    .load_taken     (load_taken),
    .load_scale     (load_scale),
    .load_threshold (load_threshold),
    .scale          (scale),
    .threshold      (threshold),
    .weight_read    (weight_read),
    .weight_addr    (weight_addr),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_read       (ram_read),
    .ram_addr       (ram_addr),
    .ram_data       (ram_data)
  );

  edt_weight_ram u_weight_ram (
    .clk     (clk_core),
    .enable  (ram_enable),
    .write   (ram_write),
    .read    (ram_read),
    .addr    (ram_addr),
    .data_in (ram_data),
    .data_out(weight_data)
  );

  // LANES
  // Lane B never carries the load flag, because lane A of the same window reaches the compare first or with it.
  logic        result_a_valid;
  logic [3:0]  result_a_slot;
  logic [31:0] result_a_record;
  logic        result_b_valid;
  logic [3:0]  result_b_slot;
  logic [31:0] result_b_record;

  /* verilator lint_off PINCONNECTEMPTY */
  edt_energy_lane u_lane_a (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .job_valid     (job_a_valid),
    .job_slot      (job_a_slot),
    .job_time      (job_a_time),
    .job_energy    (job_a_energy),
    .job_factor    (job_a_factor),
    .job_merged    (job_a_merged),
    .job_expired   (job_a_expired),
    .job_misaligned(job_a_misaligned),
    .job_load      (job_a_load),
    .sum_valid     (sum_a_valid),
    .sum_excl      (sum_a_excl),
    .sum_shared    (sum_a_shared),
    .scale         (scale),
    .threshold     (threshold),
    .load_scale    (load_scale),
    .load_threshold(load_threshold),
    .result_valid  (result_a_valid),
    .result_slot   (result_a_slot),
    .result_record (result_a_record)
  );

  edt_energy_lane u_lane_b (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .job_valid     (job_b_valid),
    .job_slot      (job_b_slot),
    .job_time      (job_b_time),
    .job_energy    (job_b_energy),
    .job_factor    (job_b_factor),
    .job_merged    (1'b1),
    .job_expired   (job_b_expired),
    .job_misaligned(job_b_misaligned),
    .job_load      (1'b0),
    .sum_valid     (sum_b_valid),
    .sum_excl      (sum_b_excl),
    .sum_shared    (sum_b_shared),
    .scale         (scale),
    .threshold     (threshold),
    .load_scale    (),
    .load_threshold(),
    .result_valid  (result_b_valid),
    .result_slot   (result_b_slot),
    .result_record (result_b_record)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RECORD FIFO AND OUTPUT
  edt_record_fifo u_records (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_expired  (alloc_expired),
    .alloc_time     (alloc_time),
    .slot_next      (slot_next),
    .slot_free      (slot_free),
    .result_a_valid (result_a_valid),
    .result_a_slot  (result_a_slot),
    .result_a_record(result_a_record),
    .result_b_valid (result_b_valid),
    .result_b_slot  (result_b_slot),
    .result_b_record(result_b_record),
    .trig_valid     (trig_valid),
    .trig_ready     (trig_ready),
    .trig_record    (trig_record)
  );

endmodule
