// Sector stream status: least advanced write time and the misaligned marks.
module edt_sector_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mark_rst_n,        // asserted only with rst_core_n and all rst_feN_n together

  input  logic [47:0] sector_time,       // registered copy of the partition outputs
  input  logic [3:0]  sector_live,
  input  logic [3:0]  sector_live_q,     // registered copy, as the read issue and this status see it
  input  logic [3:0]  sector_restart,

  output logic [11:0] oldest_time,
  output logic [3:0]  sector_marked,
  output logic        sector_bad,
  output logic        live_valid         // the live flags are valid again after a clk_core reset
);

  // LEAST ADVANCED WRITE TIME
  // Write times are compared modulo 4096, a difference of 2048 or more counting as behind.
  function automatic logic is_behind(input logic [11:0] first, input logic [11:0] second);
    return 12'(first - second) >= 12'd2048;
  endfunction

  logic [11:0] low_time;
  logic [11:0] high_time;
  logic        low_live;
  logic        high_live;
  logic [11:0] oldest_next;
  logic [3:0]  paced_q;
  logic [3:0]  mark;

  // A sector marked misaligned counts on its own time base, so it takes no part in the least advanced time.
  assign paced_q = sector_live_q & ~mark;

  always_comb begin
    if (paced_q[0] && (!paced_q[1] || is_behind(sector_time[11:0], sector_time[23:12]))) begin
      low_time = sector_time[11:0];
    end else begin
      low_time = sector_time[23:12];
    end
    if (paced_q[2] && (!paced_q[3] || is_behind(sector_time[35:24], sector_time[47:36]))) begin
      high_time = sector_time[35:24];
    end else begin
      high_time = sector_time[47:36];
    end
    low_live = paced_q[0] | paced_q[1];
    high_live = paced_q[2] | paced_q[3];
    if (low_live && (!high_live || is_behind(low_time, high_time))) begin
      oldest_next = low_time;
    end else begin
      oldest_next = high_time;
    end
  end

  // While no sector is live the last value is kept. The registered write times and live flags
  // keep the late partition outputs out of this compare tree.
  // A clk_core reset alone keeps the value as well, because the write times survive it and the live flags
  // return only a few cycles later. A cleared value would expire every descriptor offered in between.
  always_ff @(posedge clk or negedge mark_rst_n) begin
    if (!mark_rst_n) begin
      oldest_time <= '0;
    end else if (low_live | high_live) begin
      oldest_time <= oldest_next;
    end
  end

  // RESTART WINDOW
  logic [4:0] restart_count [4];
  logic [3:0] restart_recent;
  logic       restart_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        restart_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (sector_restart[k]) begin
          restart_count[k] <= 5'd16;
        end else if (restart_recent[k]) begin
          restart_count[k] <= restart_count[k] - 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      restart_recent[k] = (restart_count[k] != 5'd0);
    end
  end

  assign restart_all = (|sector_restart) & (&(sector_restart | restart_recent));

  // MISALIGNED MARKS
  // Kept through a clk_core reset alone, so a sector that restarted alone stays marked.

  always_ff @(posedge clk or negedge mark_rst_n) begin
    if (!mark_rst_n) begin
      mark <= '0;
    end else if (restart_all) begin
      mark <= '0;
    end else begin
      mark <= mark | sector_restart;
    end
  end

  // LIVE FLAGS AFTER A CORE RESET
  // A clk_core reset clears every partition's live flag, and a running sector's flag returns at its next write
  // time step, up to 6 cycles after the partition's reset synchronizer releases, which can be one edge after
  // ours. Until then every sample would pass the written tests, so acceptance waits for the registered copy
  // of the flags as well: 8 cycles after our release.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  logic [3:0] settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!live_valid) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign live_valid = (settle_count == SETTLE_CYCLES);

  // A sector counts as bad until both copies of its live flag agree, because the read issue waits
  // only for sectors that were live a cycle earlier.
  assign sector_bad = |(~sector_live | ~sector_live_q | mark);
  assign sector_marked = mark;

endmodule
