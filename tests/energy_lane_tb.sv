// Unit testbench of the energy lane, in the configurations of the top's lanes A and B.
`timescale 1ns/1ps

module energy_lane_tb;

  localparam real PERIOD = 8.333;
  localparam int LANES = 2;              // index 0 is lane A, 1 is lane B
  localparam int RANDOM_BATCHES = 8;
  localparam int RANDOM_RECORDS = 60;    // per lane and batch
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int SHOWN_MISMATCHES = 10;

  typedef struct packed {
    logic [3:0]  slot;
    logic [11:0] sample_time;
    logic [11:0] energy;
    logic [16:0] factor;
    logic        merged;
    logic        expired;
    logic        misaligned;
    logic        load;
    logic [67:0] excl;                   // sector k in bits [17k+16:17k]
    logic [67:0] shared;
  } job_t;

  typedef enum int {
    OK,
    DEFICIT,
    FULL_EXACT,
    FULL_CLIPPED,
    MISALIGNED,
    MISALIGNED_FULL,
    EXPIRED_FULL,
    EXPIRED_LOW,
    EXPIRED_MISALIGNED,
    CASES
  } case_t;

  typedef struct {
    logic [31:0] record;
    logic [3:0]  slot;
    int          due;
    case_t       kind;
  } result_t;

  // CLOCK AND RESET
  logic clock = 1'b0;
  logic reset_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2.0) clock = ~clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // LANE INPUTS
  logic        job_valid [LANES];
  job_t        job [LANES];
  logic        sum_valid [LANES];
  logic [67:0] sum_excl [LANES];
  logic [67:0] sum_shared [LANES];
  logic [7:0]  scale = 8'h10;
  logic [15:0] threshold = 16'd200;

  // LANE OUTPUTS
  logic        result_valid [LANES];
  logic [3:0]  result_slot [LANES];
  logic [31:0] result_record [LANES];
  logic        load_scale;
  logic        load_threshold;

  // LANE A
  edt_energy_lane u_lane_a (
    .clk           (clock),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .job_valid     (job_valid[0]),
    .job_slot      (job[0].slot),
    .job_time      (job[0].sample_time),
    .job_energy    (job[0].energy),
    .job_factor    (job[0].factor),
    .job_merged    (job[0].merged),
    .job_expired   (job[0].expired),
    .job_misaligned(job[0].misaligned),
    .job_load      (job[0].load),
    .sum_valid     (sum_valid[0]),
    .sum_excl      (sum_excl[0]),
    .sum_shared    (sum_shared[0]),
    .scale         (scale),
    .threshold     (threshold),
    .load_scale    (load_scale),
    .load_threshold(load_threshold),
    .result_valid  (result_valid[0]),
    .result_slot   (result_slot[0]),
    .result_record (result_record[0])
  );

  // LANE B
  // Tied as in the top: every lane B record is merged, and lane B never carries the load flag.
  edt_energy_lane u_lane_b (
    .clk           (clock),
    .rst_n         (reset_n),
    .scan_en       (1'b0),
    .job_valid     (job_valid[1]),
    .job_slot      (job[1].slot),
    .job_time      (job[1].sample_time),
    .job_energy    (job[1].energy),
    .job_factor    (job[1].factor),
    .job_merged    (1'b1),
    .job_expired   (job[1].expired),
    .job_misaligned(job[1].misaligned),
    .job_load      (1'b0),
    .sum_valid     (sum_valid[1]),
    .sum_excl      (sum_excl[1]),
    .sum_shared    (sum_shared[1]),
    .scale         (scale),
    .threshold     (threshold),
    .load_scale    (),
    .load_threshold(),
    .result_valid  (result_valid[1]),
    .result_slot   (result_slot[1]),
    .result_record (result_record[1])
  );

  // REFERENCE ARITHMETIC
  function automatic longint unsigned sector_total(input logic [67:0] sums);
    longint unsigned total = 0;
    for (int sector = 0; sector < 4; sector++)
      total += longint'(sums[17 * sector +: 17]);
    return total;
  endfunction

  function automatic longint unsigned split_energy(input job_t entry);
    return sector_total(entry.excl) + ((sector_total(entry.shared) * longint'(entry.factor)) >> 16);
  endfunction

  function automatic logic [31:0] reference_record(input int lane, input job_t entry, input logic [7:0] scale_value,
                                                   input logic [15:0] threshold_value, output case_t kind);
    longint unsigned energy_sum;
    longint unsigned scaled;
    logic [15:0] energy;
    logic [1:0]  status;
    logic        flag;
    logic        merged;

    energy_sum = split_energy(entry);
    energy = (energy_sum > 65535) ? 16'hFFFF : energy_sum[15:0];
    scaled = (longint'(entry.energy) * longint'(scale_value)) >> 4;
    merged = (lane == 1) ? 1'b1 : entry.merged;

    if (entry.expired) begin
      kind = entry.misaligned ? EXPIRED_MISALIGNED : ((energy == 16'hFFFF) ? EXPIRED_FULL : EXPIRED_LOW);
      return {1'b0, 2'd1, 1'b0, entry.sample_time, 16'd0};
    end

    if (entry.misaligned) begin
      status = 2'd2;
      kind = (energy == 16'hFFFF) ? MISALIGNED_FULL : MISALIGNED;
    end else if (energy == 16'hFFFF) begin
      status = 2'd3;
      kind = (energy_sum == 65535) ? FULL_EXACT : FULL_CLIPPED;
    end else begin
      status = 2'd0;
      kind = OK;
    end
    flag = (status == 2'd0) && (scaled > longint'(energy) + longint'(threshold_value));
    if (flag)
      kind = DEFICIT;

    // A misaligned record's energy is undefined at the port, but the lane passes the split sum through unchanged
    // and the bench holds it to that.
    return {flag, status, merged, entry.sample_time, energy};
  endfunction

  function automatic string case_name(input case_t kind);
    case (kind)
      OK:                 return "ok";
      DEFICIT:            return "ok with deficit";
      FULL_EXACT:         return "full scale at exactly 65535";
      FULL_CLIPPED:       return "full scale by saturation";
      MISALIGNED:         return "misaligned";
      MISALIGNED_FULL:    return "misaligned at full scale";
      EXPIRED_FULL:       return "expired at full scale";
      EXPIRED_LOW:        return "expired below full scale";
      EXPIRED_MISALIGNED: return "expired and misaligned";
      default:            return "unknown";
    endcase
  endfunction

  function automatic string lane_name(input int lane);
    return (lane == 0) ? "lane A" : "lane B";
  endfunction

  // MISMATCHES
  int    mismatches = 0;
  string first_reason = "";

  function automatic void mismatch(input string reason);
    if (mismatches == 0)
      first_reason = reason;
    if (mismatches < SHOWN_MISMATCHES)
      $display("mismatch at cycle %0d: %s", cycle, reason);
    mismatches++;
  endfunction

  // RECORD CHECK
  // A record is due two edges after the edge that takes its sums, with the slot of its own job.
  result_t expected_a [$];
  result_t expected_b [$];
  bit      load_due [int];                // cycles at which load_scale is due
  int      reached [LANES][CASES];
  int      loads_seen = 0;

  function automatic void check_lane(input int lane, ref result_t expected [$]);
    result_t front;
    if (result_valid[lane]) begin
      if (expected.size() == 0) begin
        mismatch($sformatf("%s: record 0x%08h with none expected", lane_name(lane), result_record[lane]));
        return;
      end
      front = expected.pop_front();
      reached[lane][front.kind]++;
      if (front.due != cycle)
        mismatch($sformatf("%s %s: record at cycle %0d, expected at %0d", lane_name(lane), case_name(front.kind),
                           cycle, front.due));
      else if (result_record[lane] !== front.record)
        mismatch($sformatf("%s %s: record 0x%08h, expected 0x%08h", lane_name(lane), case_name(front.kind),
                           result_record[lane], front.record));
      else if (result_slot[lane] !== front.slot)
        mismatch($sformatf("%s %s: slot %0d, expected %0d", lane_name(lane), case_name(front.kind),
                           result_slot[lane], front.slot));
    end else if (expected.size() > 0 && expected[0].due <= cycle) begin
      front = expected.pop_front();
      mismatch($sformatf("%s %s: no record at cycle %0d", lane_name(lane), case_name(front.kind), front.due));
    end
  endfunction

  // LOAD FLAGS
  // load_scale is due in the cycle after the edge that takes a load job's sums, and load_threshold one cycle later.
  function automatic void check_loads();
    logic scale_expected;
    logic threshold_expected;
    scale_expected = load_due.exists(cycle);
    threshold_expected = load_due.exists(cycle - 1);
    if (load_scale !== scale_expected)
      mismatch($sformatf("lane A: load_scale %b, expected %b", load_scale, scale_expected));
    if (load_threshold !== threshold_expected)
      mismatch($sformatf("lane A: load_threshold %b, expected %b", load_threshold, threshold_expected));
    if (threshold_expected) begin
      load_due.delete(cycle - 1);
      loads_seen++;
    end
  endfunction

  always @(negedge clock) begin
    if (reset_n) begin
      check_lane(0, expected_a);
      check_lane(1, expected_b);
      check_loads();
    end
  end

  // STIMULUS HELPERS
  function automatic logic [67:0] spread(input longint unsigned total);
    logic [67:0] sums;
    longint unsigned rest = total;
    for (int sector = 0; sector < 4; sector++) begin
      sums[17 * sector +: 17] = 17'(rest / longint'(unsigned'(4 - sector)));
      rest -= rest / longint'(unsigned'(4 - sector));
    end
    return sums;
  endfunction

  function automatic job_t noise_job();
    logic [191:0] noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return job_t'(noise[$bits(job_t) - 1:0]);
  endfunction

  function automatic logic [16:0] lane_factor(input int lane, input logic [15:0] weight);
    return (lane == 0) ? {1'b0, weight} : (17'h10000 - {1'b0, weight});
  endfunction

  function automatic logic [67:0] random_sums(input int mode);
    logic [67:0] sums;
    for (int sector = 0; sector < 4; sector++) begin
      case (mode)
        0:       sums[17 * sector +: 17] = 17'($urandom_range(0, 4000));
        1:       sums[17 * sector +: 17] = 17'($urandom_range(0, 20000));
        2:       sums[17 * sector +: 17] = 17'($urandom_range(14000, 18000));
        default: sums[17 * sector +: 17] = 17'($urandom);
      endcase
    end
    return sums;
  endfunction

  function automatic job_t random_job(input int lane, input int index);
    job_t entry;
    logic [15:0] weight;
    longint unsigned shared_part;
    entry = noise_job();
    case ($urandom_range(0, 3))
      0:       weight = 16'd0;
      1:       weight = 16'hFFFF;
      default: weight = 16'($urandom);
    endcase
    entry.slot = 4'(index);
    entry.factor = lane_factor(lane, weight);
    entry.expired = ($urandom_range(0, 5) == 0);
    entry.misaligned = ($urandom_range(0, 5) == 0);
    entry.excl = random_sums($urandom_range(0, 3));
    entry.shared = random_sums($urandom_range(0, 3));

    // E within 2 of 65535 on some records, so that saturation is met from both sides
    shared_part = (sector_total(entry.shared) * longint'(entry.factor)) >> 16;
    if ($urandom_range(0, 4) == 0 && shared_part <= 65533)
      entry.excl = spread(65533 + longint'($urandom_range(0, 4)) - shared_part);
    return entry;
  endfunction

  // Directed records of one lane, in the lane's own configuration. The expired ones carry merged = 1 and an energy
  // that would set the deficit flag, so a record that is not replaced whole shows it.
  function automatic job_t directed_job(input int lane, input case_t kind, input int index);
    job_t entry;
    longint unsigned shared_part;
    entry = '0;
    entry.slot = 4'(index);
    entry.sample_time = 12'(389 * index + 2048 * lane + 7);
    entry.factor = lane_factor(lane, 16'h6000);
    entry.merged = 1'b1;
    entry.load = (index == 0);
    entry.energy = 12'd1000;
    entry.excl = spread(1000);
    entry.shared = spread(800);

    case (kind)
      OK: begin
        entry.merged = 1'b0;
      end
      DEFICIT: begin
        entry.energy = 12'd4000;
      end
      FULL_EXACT, FULL_CLIPPED, MISALIGNED_FULL, EXPIRED_FULL: begin
        entry.energy = 12'd4095;
        entry.shared = spread(4000);
        shared_part = (sector_total(entry.shared) * longint'(entry.factor)) >> 16;
        entry.excl = spread(((kind == FULL_EXACT) ? 65535 : 65536) - shared_part);
        entry.misaligned = (kind == MISALIGNED_FULL);
        entry.expired = (kind == EXPIRED_FULL);
      end
      MISALIGNED: begin
        entry.energy = 12'd4000;
        entry.misaligned = 1'b1;
      end
      EXPIRED_LOW, EXPIRED_MISALIGNED: begin
        entry.energy = 12'd4000;
        entry.expired = 1'b1;
        entry.misaligned = (kind == EXPIRED_MISALIGNED);
      end
      default: ;
    endcase
    return entry;
  endfunction

  // LANE DRIVER
  // A job is queued at least one cycle before its sums, and at most two jobs wait for sums, as in the top.
  task automatic drive_lane(input int lane, input job_t jobs [$], input bit random_timing);
    job_t    waiting [$];
    int      queued_at [$];
    int      next = 0;
    job_t    entry;
    result_t expected;
    logic [31:0] record;
    case_t   kind;
    bit      push;
    bit      pop;

    while (next < jobs.size() || waiting.size() > 0) begin
      @(negedge clock);
      pop = (waiting.size() > 0) && (queued_at[0] < cycle)
            && (random_timing ? ($urandom_range(0, 2) != 0) : (cycle - queued_at[0] >= 2));
      push = (next < jobs.size()) && (waiting.size() < 2) && (!random_timing || $urandom_range(0, 1) == 1);

      job_valid[lane] = push;
      job[lane] = push ? jobs[next] : noise_job();
      if (push) begin
        waiting.push_back(jobs[next]);
        queued_at.push_back(cycle);
        next++;
      end

      sum_valid[lane] = pop;
      if (pop) begin
        entry = waiting.pop_front();
        void'(queued_at.pop_front());
        sum_excl[lane] = entry.excl;
        sum_shared[lane] = entry.shared;
        record = reference_record(lane, entry, scale, threshold, kind);
        expected = '{record: record, slot: entry.slot, due: cycle + 3, kind: kind};
        if (lane == 0) begin
          expected_a.push_back(expected);
          if (entry.load)
            load_due[cycle + 1] = 1'b1;
        end else begin
          expected_b.push_back(expected);
        end
      end else begin
        sum_excl[lane] = 68'({$urandom, $urandom, $urandom});
        sum_shared[lane] = 68'({$urandom, $urandom, $urandom});
      end
    end

    @(negedge clock);
    job_valid[lane] = 1'b0;
    sum_valid[lane] = 1'b0;
  endtask

  task automatic drain();
    while (expected_a.size() > 0 || expected_b.size() > 0 || load_due.num() > 0)
      @(negedge clock);
    repeat (4) @(negedge clock);
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clock);
    $display("LANE BENCH FAIL: no end after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // SEQUENCE
  initial begin
    job_t   directed_a [$];
    job_t   directed_b [$];
    job_t   random_a [$];
    job_t   random_b [$];
    int     seed;
    string  missed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    for (int lane = 0; lane < LANES; lane++) begin
      job_valid[lane] = 1'b0;
      sum_valid[lane] = 1'b0;
      job[lane] = '0;
      sum_excl[lane] = '0;
      sum_shared[lane] = '0;
      for (int kind = 0; kind < CASES; kind++)
        reached[lane][kind] = 0;
    end
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    // directed records at unit scale, each case twice and the expired ones next to ordinary ones in the queue
    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < CASES; kind++) begin
        directed_a.push_back(directed_job(0, case_t'(kind), directed_a.size()));
        directed_b.push_back(directed_job(1, case_t'(kind), directed_b.size()));
      end
    end
    fork
      drive_lane(0, directed_a, 1'b0);
      drive_lane(1, directed_b, 1'b0);
    join
    drain();

    // random records, with scale and threshold changed between batches while both lanes are idle
    for (int batch = 0; batch < RANDOM_BATCHES; batch++) begin
      scale = (batch == 0) ? 8'hFF : 8'($urandom);
      threshold = (batch % 2 == 0) ? 16'($urandom_range(0, 300)) : 16'($urandom);
      random_a.delete();
      random_b.delete();
      for (int index = 0; index < RANDOM_RECORDS; index++) begin
        random_a.push_back(random_job(0, index));
        random_b.push_back(random_job(1, index));
      end
      fork
        drive_lane(0, random_a, 1'b1);
        drive_lane(1, random_b, 1'b1);
      join
      drain();
    end

    // VERDICT
    missed = "";
    for (int lane = 0; lane < LANES; lane++) begin
      $write("%s:", lane_name(lane));
      for (int kind = 0; kind < CASES; kind++) begin
        $write(" %0d %s%s", reached[lane][kind], case_name(case_t'(kind)), (kind == CASES - 1) ? "\n" : ",");
        if (reached[lane][kind] == 0)
          missed = {missed, (missed == "") ? "" : ", ", lane_name(lane), " ", case_name(case_t'(kind))};
      end
    end
    $display("lane A: %0d load flags", loads_seen);
    if (loads_seen == 0)
      missed = {missed, (missed == "") ? "" : ", ", "lane A load flag"};

    if (mismatches > 0)
      $display("LANE BENCH FAIL: %s (%0d mismatches)", first_reason, mismatches);
    else if (missed != "")
      $display("LANE BENCH FAIL: not reached: %s", missed);
    else
      $display("LANE BENCH PASS");
    $finish(0);
  end

endmodule
