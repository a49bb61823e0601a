`timescale 1ns/1ps

module edt_tb;
  import edt_model_pkg::*;

  // DESIGN PORTS
  logic clk_core;
  logic rst_core_n;
  logic tag_valid;
  logic tag_ready;
  logic [23:0] tag_desc;
  logic trig_valid;
  logic trig_ready;
  logic [31:0] trig_record;
  logic [3:0] clk_fe;
  logic [3:0] rst_fe_n;
  logic [3:0] fe_valid;
  logic [127:0] fe_data [4];
  logic clk_cfg;
  logic rst_cfg_n;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  logic ring_out;
  logic scan_en;
  logic test_mode;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  edt_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .tag_desc(tag_desc),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .trig_record(trig_record),
    .clk_fe0(clk_fe[0]),
    .rst_fe0_n(rst_fe_n[0]),
    .fe0_valid(fe_valid[0]),
    .fe0_data(fe_data[0]),
    .clk_fe1(clk_fe[1]),
    .rst_fe1_n(rst_fe_n[1]),
    .fe1_valid(fe_valid[1]),
    .fe1_data(fe_data[1]),
    .clk_fe2(clk_fe[2]),
    .rst_fe2_n(rst_fe_n[2]),
    .fe2_valid(fe_valid[2]),
    .fe2_data(fe_data[2]),
    .clk_fe3(clk_fe[3]),
    .rst_fe3_n(rst_fe_n[3]),
    .fe3_valid(fe_valid[3]),
    .fe3_data(fe_data[3]),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH CONSTANTS
  localparam int EXP_NO = 0;
  localparam int EXP_YES = 1;
  localparam int EXP_MAYBE = 2;
  localparam int CLASS_OK = 0;
  localparam int CLASS_MIS = 1;
  localparam int CLASS_EITHER = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int HISTORY = 65536;
  localparam int STORE = 16384;
  localparam int SETTLE = 24;          // core cycles for a sector state change to reach the records
  localparam int AGE_MARGIN = 3;       // samples of write-time crossing uncertainty in an age
  localparam int WATCHDOG = 6000;      // core cycles without progress while records are owed
  localparam int PORT_WAIT = 64;       // core cycles a head may wait at the port with its window written
  localparam int GUARD_EDGES = 21;     // fewest core edges from the write of sample t+9 to the record of its head
  localparam int MAX_ERRORS = 12;
  localparam int LAG_SAMPLES = 40;     // lead of three sectors over a fourth
  localparam int OFFER_EDGES = 2;      // from the last write of a stopped sector to the offer of a pair
  localparam int DROP_EDGES = 11;      // from that write to the first edge that no longer counts its write time

  // DESCRIPTORS AND THEIR RECORDS
  class entry_c;
    descriptor_t desc;
    longint t_abs;
    int epoch;
    int serial;
    bit by_w;
    longint hold_at;
    longint accept_edge;
    bit chain_break;
    int cfg_floor;
    bit all_aligned;
    int forced_expired;
    int join_pred;
    entry_c partner;
    bit exact_done;
    int cfg_version;
    int weight_choice;
    int burst_id;
    bit offered;
    int accept_class;             // expiry class at acceptance
    bit joined;
    bit deferred;                 // head taken in the look-ahead cycle of the stream before it
    bit full_scale;               // its record was checked at status 3
    bit lane_expired;             // expires after its acceptance and before its first read
    record_t got;

    function new();
      accept_edge = -1;
      forced_expired = -1;
      join_pred = -1;
      partner = null;
      burst_id = -1;
    endfunction
  endclass

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real core_period;
  real cfg_period;
  real cfg_phase;
  real fe_period [4];
  real fe_phase [4];
  int hot_per_256;
  int invalid_per_1024;
  longint unsigned rng_state;
  real time_limit_us;

  // CLOCK AND RESET STATE
  bit fe_running [4];
  longint core_edge;
  realtime core_edge_time;
  bit core_in_reset;
  longint core_reset_edge;
  bit bench_live;

  // SAMPLE BOARDS AND WHAT THE SECTORS HOLD
  bit board_active [4];
  bit board_start_req [4];
  real board_start_at [4];
  int board_epoch [4];
  bit board_aligned [4];
  longint board_next [4];
  bit presented [4];
  longint presented_time [4];
  real presented_at [4];
  bit cap_pending [4];
  longint cap_time [4];
  logic [127:0] cap_word [4];
  bit write_pending [4];
  longint write_time [4];
  logic [127:0] write_word [4];
  bit sector_running [4];
  longint w_abs [4];
  logic [127:0] store [4][STORE];     // four turns of the sample time, for windows read before a long stall
  longint store_tag [4][STORE];
  longint wr_edge [4][STORE];
  int wr_bin [4][STORE];
  int tag_epoch;
  int private_epoch;
  bit good;
  bit paced;                           // every sector is good or marked, and one is good
  longint event_edges [$];
  longint last_w_min;
  longint hist_w [HISTORY];
  bit hist_good [HISTORY];
  bit hist_paced [HISTORY];
  int hist_epoch [HISTORY];
  longint hist_w_max [HISTORY];
  bit hist_joint [HISTORY];
  int joint_epoch;                     // time base begun by a reset of every domain together

  // TAGGER AND TRIGGER
  entry_c plan_q [$];
  entry_c offer_q [$];
  entry_c accepted_q [$];
  int serial_count;
  bit chain_broken;
  int ready_mode;
  int ready_high_pct;
  bit record_offered;                  // trig_valid was high and trig_ready low at the last edge
  logic [31:0] offered_record;
  longint last_ready_low;
  longint progress_edge;
  int port_wait;
  edt_predictor predictor;

  // CONFIGURATION RING
  logic [RING_BITS-1:0] shadow;
  bit ring_known;
  logic [1:0] cfg_active;
  ring_image_t cfg_image [$];
  longint cfg_edge [$];
  int cfg_floor;
  int cfg_min;
  int wh_index [$];
  logic [15:0] wh_value [$];
  longint wh_edge [$];
  int weight_min [256];
  logic [15:0] weight_now [256];
  bit weight_loaded [256];
  int loaded_index [$];

  // RESULTS
  int errors;
  int records_checked;
  int records_ok;
  int records_misaligned;
  int records_expired;
  int records_merged;
  int records_flagged;
  int records_full_scale;
  int records_lost;
  int records_dropped;
  int latency_worst;
  int latency_count;
  int latency_marked;
  longint guard_least;
  int merged_by_dt [8];
  longint burst_first [$];
  longint burst_last [$];
  int burst_count [$];
  int live_bins [8];
  int full_scale_saturated [2];        // lane A, lane B
  int full_scale_exact [2];
  int below_full_scale;
  int pairs_one_full_scale;
  int pairs_dt0_full_scale_b;
  int expired_after_full_scale;
  int misaligned_full_scale;
  bit last_full_scale_a;
  int lane_a_full_scale;               // expired inside lane A, window at or above 65535
  int lane_a_below;
  int lane_b_expired;

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t edge=%0d %s", $time, core_edge, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string record_text(input record_t rec);
    return $sformatf("{flag %0d status %0d merged %0d t %0d E %0d}", rec.flag, rec.status, rec.merged, rec.time_, rec.energy);
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int urange(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random() % span);
  endfunction

  function automatic real ureal();
    return real'(next_random()) / 4294967296.0;
  endfunction

  function automatic logic [127:0] junk_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // FRAME CONTENTS
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // PLANTED FRAMES
  // A frame planted at a sample time of a time base replaces the random one, so that a window can be given an exact
  // energy. It is planted before its board presents it.
  logic [127:0] planted [longint];

  function automatic longint plant_key(input int epoch, input int sector, input longint n);
    return (tag_of(epoch, n) << 2) | longint'(sector);
  endfunction

  function automatic bit frame_valid(input int epoch, input int sector, input longint n);
    logic [63:0] h;
    if (n == 0 || planted.exists(plant_key(epoch, sector, n)))
      return 1;
    h = mix64({16'(seed), 16'(epoch), 4'(sector), 28'(n)} ^ 64'h5a5a_0000_0000_5a5a);
    return int'(h[9:0]) >= invalid_per_1024;
  endfunction

  function automatic logic [127:0] frame_raw(input int epoch, input int sector, input longint n);
    logic [63:0] hot;
    logic [127:0] word;
    logic [7:0] value;
    if (planted.exists(plant_key(epoch, sector, n)))
      return planted[plant_key(epoch, sector, n)];
    hot = mix64({16'(seed), 16'(epoch), 32'(n >> 4)} ^ 64'h1234_0000_0000_0000);
    word = {mix64({16'(seed), 16'(epoch), 4'(sector), 28'(n)} ^ 64'hffff_0000_ffff_0000),
            mix64({16'(seed), 16'(epoch), 4'(sector), 28'(n)})};
    for (int c = 0; c < CELLS; c++) begin
      value = word[8*c +: 8];
      if (int'(hot[7:0]) < hot_per_256)
        word[8*c +: 8] = 8'hc0 | value;
      else if (value[7:5] != 3'b111)
        word[8*c +: 8] = {2'b00, value[5:0]};
    end
    return word;
  endfunction

  function automatic logic [127:0] frame_written(input int epoch, input int sector, input longint n);
    return frame_valid(epoch, sector, n) ? frame_raw(epoch, sector, n) : '0;
  endfunction

  function automatic longint tag_of(input int epoch, input longint n);
    return (longint'(epoch) << 40) | n;
  endfunction

  // SECTOR STATE
  function automatic bit all_aligned();
    for (int k = 0; k < SECTORS; k++)
      if (!board_aligned[k])
        return 0;
    return 1;
  endfunction

  // A marked sector runs on its own time base and paces nothing, so the others still give W and the written test.
  function automatic void sector_event();
    bit counted;
    good = 1;
    paced = 1;
    counted = 0;
    for (int k = 0; k < SECTORS; k++) begin
      if (!sector_running[k] || !board_aligned[k] || !fe_running[k])
        good = 0;
      if (board_aligned[k] && (!sector_running[k] || !fe_running[k]))
        paced = 0;
      if (board_aligned[k] && sector_running[k] && fe_running[k])
        counted = 1;
    end
    paced = paced && counted;
    event_edges.push_back(core_edge);
  endfunction

  function automatic bit sector_paces(input int k);
    return board_aligned[k] && sector_running[k] && fe_running[k];
  endfunction

  function automatic bit event_between(input longint from, input longint upto);
    for (int i = event_edges.size() - 1; i >= 0; i--) begin
      if (event_edges[i] < from)
        return 0;
      if (event_edges[i] <= upto)
        return 1;
    end
    return 0;
  endfunction

  function automatic longint written_min();
    longint value;
    bit found;
    found = 0;
    value = 0;
    for (int k = 0; k < SECTORS; k++)
      if (board_aligned[k] && sector_running[k] && fe_running[k] && (!found || w_abs[k] < value)) begin
        value = w_abs[k];
        found = 1;
      end
    if (found)
      last_w_min = value;
    return last_w_min;
  endfunction

  function automatic longint written_max();
    longint value;
    value = 0;
    for (int k = 0; k < SECTORS; k++)
      if (board_aligned[k] && sector_running[k] && w_abs[k] > value)
        value = w_abs[k];
    return value;
  endfunction

  function automatic int history_slot(input longint at_edge);
    return int'(at_edge & longint'(HISTORY - 1));
  endfunction

  // CLOCKS
  task automatic core_clock();
    longint n;
    n = 0;
    forever begin
      #(1.0 + n * core_period / 2.0 - $realtime);
      clk_core = (n % 2 == 0);
      n++;
    end
  endtask

  task automatic cfg_clock();
    longint n;
    n = 0;
    forever begin
      #(cfg_phase + n * cfg_period / 2.0 - $realtime);
      clk_cfg = (n % 2 == 0);
      n++;
    end
  endtask

  task automatic fe_clock(input int k);
    longint n;
    n = 0;
    forever begin
      #(fe_phase[k] + n * fe_period[k] / 2.0 - $realtime);
      clk_fe[k] = (n % 2 == 0) && fe_running[k];
      n++;
    end
  endtask

  // Time at which frame n of the running boards reaches the first or the last of the four sample ports.
  function automatic real frame_at_ports(input longint n, input bit last);
    real at, result;
    result = last ? 0.0 : 1.0e30;
    for (int k = 0; k < SECTORS; k++) begin
      at = presented_at[k] + real'(n - presented_time[k]) * fe_period[k];
      if (last ? at > result : at < result)
        result = at;
    end
    return result;
  endfunction

  function automatic real next_fe_posedge(input int k, input real after);
    real cycles;
    // An edge within a picosecond of the given time counts as that time, whatever the rounding of the clock.
    cycles = $floor((after - fe_phase[k]) / fe_period[k] + 0.0001) + 1.0;
    return fe_phase[k] + cycles * fe_period[k];
  endfunction

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    core_edge_time = $realtime;
    hist_w[history_slot(core_edge)] = written_min();
    hist_good[history_slot(core_edge)] = good;
    hist_paced[history_slot(core_edge)] = paced;
    hist_epoch[history_slot(core_edge)] = tag_epoch;
    hist_w_max[history_slot(core_edge)] = written_max();
    hist_joint[history_slot(core_edge)] = tag_epoch == joint_epoch;
  end

  // SAMPLE BOARDS
  for (genvar k = 0; k < SECTORS; k++) begin : board
    always @(negedge clk_fe[k]) begin
      if (!board_active[k] && board_start_req[k] && rst_fe_n[k] && $realtime + fe_period[k] / 2.0 > board_start_at[k]) begin
        board_active[k] = 1;
        board_start_req[k] = 0;
        board_next[k] = 0;
      end
      if (board_active[k]) begin
        presented[k] = 1;
        presented_time[k] = board_next[k];
        presented_at[k] = $realtime;
        fe_valid[k] = frame_valid(board_epoch[k], k, board_next[k]);
        fe_data[k] = fe_valid[k] ? frame_raw(board_epoch[k], k, board_next[k]) : junk_word();
        board_next[k]++;
      end else begin
        presented[k] = 0;
        fe_valid[k] = 0;
        fe_data[k] = junk_word();
      end
    end

    // The frame captured at the pins moves to the write register on the next edge and into the macro on the one
    // after, so the latency of a window counts from that second edge.
    always @(posedge clk_fe[k]) begin
      int slot;
      real phase;
      if (write_pending[k]) begin
        slot = int'(write_time[k] % STORE);
        store[k][slot] = write_word[k];
        store_tag[k][slot] = tag_of(board_epoch[k], write_time[k]);
        wr_edge[k][slot] = core_edge + 1;
        phase = ($realtime - core_edge_time) / core_period;
        wr_bin[k][slot] = (phase >= 1.0) ? 7 : int'($floor(phase * 8.0));
        w_abs[k] = write_time[k] + 1;
      end
      write_pending[k] = cap_pending[k] && rst_fe_n[k];
      write_time[k] = cap_time[k];
      write_word[k] = cap_word[k];
      cap_pending[k] = presented[k] && rst_fe_n[k];
      if (cap_pending[k]) begin
        cap_time[k] = presented_time[k];
        cap_word[k] = fe_valid[k] ? fe_data[k] : '0;
        if (presented_time[k] == 0) begin
          sector_running[k] = 1;
          w_abs[k] = 0;
          sector_event();
        end
      end
    end
  end

  // CONFIGURATION RING BOOKKEEPING
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (ring_known && cfg_active == 2'b00 && ring_out !== 1'b0)
        fail("ring_out is not 0 during rst_cfg_n");
      shadow = '0;
    end else if (ring_known && cfg_active[1]) begin
      if (ring_out !== shadow[RING_BITS-1])
        fail($sformatf("ring_out %b, ring holds %b at its end", ring_out, shadow[RING_BITS-1]));
      if (ring_shift)
        shadow = {shadow[RING_BITS-2:0], ring_in};
      else if (ring_update)
        take_update();
    end
    cfg_active = rst_cfg_n ? {cfg_active[0], 1'b1} : 2'b00;
  end

  function automatic void take_update();
    ring_image_t image;
    image = ring_image_t'(shadow);
    cfg_image.push_back(image);
    cfg_edge.push_back(core_edge);
    if (image.top.weight_write) begin
      wh_index.push_back(int'(image.top.weight_addr));
      wh_value.push_back(image.top.weight_data);
      wh_edge.push_back(core_edge);
      weight_now[image.top.weight_addr] = image.top.weight_data;
      weight_loaded[image.top.weight_addr] = 1;
    end
  endfunction

  // TAGGER AND TRIGGER, ONE CYCLE
  // Inputs change on the falling edge, and the transfers of the coming rising edge are settled here.
  always @(negedge clk_core)
    if (bench_live)
      core_cycle();

  function automatic bit hold_due(input entry_c e);
    if (e.by_w)
      return e.epoch == tag_epoch && written_max() >= e.hold_at;
    return core_edge >= e.hold_at;
  endfunction

  function automatic bit ready_now();
    case (ready_mode)
      READY_LOW: return 0;
      READY_RANDOM: return urange(0, 99) < ready_high_pct;
      default: return 1;
    endcase
  endfunction

  function automatic void core_cycle();
    longint at_edge;
    at_edge = core_edge + 1;

    // held outputs in reset
    if (core_in_reset && core_edge > core_reset_edge + 1 && (tag_ready !== 1'b0 || trig_valid !== 1'b0))
      fail($sformatf("tag_ready %b trig_valid %b during rst_core_n", tag_ready, trig_valid));

    // tagger
    while (plan_q.size() > 0 && hold_due(plan_q[0]))
      offer_q.push_back(plan_q.pop_front());

    // The tagger offers nothing older than its contract allows. One kept back by a long busy trigger is dropped
    // before an age of 2048, past which the age modulo 4096 cannot tell it from a future one.
    while (offer_q.size() > 0 && !offer_q[0].offered && written_min() - offer_q[0].t_abs > 1500) begin
      void'(offer_q.pop_front());
      records_dropped++;
    end
    if (offer_q.size() > 0) begin
      offer_q[0].offered = 1;
      tag_valid = 1;
      tag_desc = offer_q[0].desc;
    end else begin
      tag_valid = 0;
      tag_desc = 24'(next_random());
    end
    if (tag_valid && tag_ready === 1'b1 && !core_in_reset)
      accept(at_edge);

    // A marked sector must not hold up acceptance, so with only marked sectors out of step a head whose window is
    // written in the other sectors is taken within PORT_WAIT cycles while the trigger is ready.
    else if (tag_valid && !core_in_reset && paced && !good && ready_mode == READY_HIGH &&
             !event_between(at_edge - SETTLE, at_edge) && offer_q[0].epoch == tag_epoch &&
             written_min() >= offer_q[0].t_abs + 10 + AGE_MARGIN) begin
      port_wait++;
      if (port_wait == PORT_WAIT)
        fail($sformatf("t=%0d waits %0d cycles at the port with its window written in every unmarked sector",
                       offer_q[0].desc.time_, PORT_WAIT));
    end else
      port_wait = 0;

    // trigger outputs, every cycle once reset has acted
    if (!core_in_reset && core_edge > core_reset_edge + 4) begin
      if (trig_valid !== 1'b0 && trig_valid !== 1'b1)
        fail($sformatf("trig_valid is %b", trig_valid));
      if (tag_ready !== 1'b0 && tag_ready !== 1'b1)
        fail($sformatf("tag_ready is %b", tag_ready));
      if (record_offered && (trig_valid !== 1'b1 || trig_record !== offered_record))
        fail($sformatf("record %s withdrawn or changed before it was taken (trig_valid %b, trig_record %h)",
                       record_text(offered_record), trig_valid, trig_record));
    end

    // trigger
    trig_ready = ready_now();
    if (!trig_ready)
      last_ready_low = at_edge;
    if (trig_ready && trig_valid === 1'b1 && !core_in_reset)
      check_record(trig_record, at_edge);
    record_offered = !trig_ready && trig_valid === 1'b1 && !core_in_reset;
    offered_record = trig_record;

    // watchdog
    if (!trig_ready || (offer_q.size() == 0 && accepted_q.size() == 0))
      progress_edge = at_edge;
    else if (at_edge - progress_edge > WATCHDOG) begin
      fail($sformatf("watchdog: no descriptor or record moved for %0d cycles (%0d offered, %0d owed)", WATCHDOG,
                     offer_q.size(), accepted_q.size()));
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void accept(input longint at_edge);
    entry_c e, next;
    entry_c last, head;
    bit may_join, in_lookahead;
    e = offer_q.pop_front();
    e.accept_edge = at_edge;
    e.chain_break = chain_broken;
    chain_broken = 0;
    e.cfg_floor = cfg_floor;
    e.all_aligned = all_aligned();
    last = accepted_q.size() > 0 ? accepted_q[accepted_q.size() - 1] : null;
    may_join = 0;
    if (last != null)
      may_join = last.accept_edge == at_edge - 1 && can_join(last.desc.time_, e.desc.time_);

    // A head waits for samples t to t+9 in every live sector that is not marked. The ready flop is high in the
    // look-ahead cycle whatever is offered, so a descriptor taken there without joining is not judged, and neither
    // is the first one taken after such a head, whose own look-ahead cycle the bench cannot place.
    e.accept_class = expiry_class(e, core_edge);
    e.joined = may_join;
    in_lookahead = 0;
    for (int i = accepted_q.size() - 1; i >= 0; i--) begin
      head = accepted_q[i];
      if (head.accept_class == EXP_YES)
        continue;
      in_lookahead = head.accept_class == EXP_MAYBE ||
                     (!head.joined && (head.deferred || head.accept_edge == at_edge - 1));
      break;
    end
    e.deferred = !may_join && in_lookahead;
    if (!may_join && !in_lookahead && paced && !event_between(at_edge - SETTLE, at_edge) &&
        e.epoch == tag_epoch && e.accept_class == EXP_NO)
      for (int k = 0; k < SECTORS; k++)
        if (sector_paces(k) && w_abs[k] < e.t_abs + 10)
          fail($sformatf("descriptor t=%0d accepted with sector %0d written only to %0d", e.desc.time_, k, w_abs[k]));

    // A head accepted with its window written must find its partner held. One accepted in the look-ahead cycle of
    // the stream before it gets its own look-ahead later.
    if (offer_q.size() == 0 && plan_q.size() > 0 && written_min() >= e.t_abs + 10) begin
      next = plan_q[0];
      if (!hold_due(next) && next.epoch == e.epoch && can_join(e.desc.time_, next.desc.time_))
        fail($sformatf("bench held partner t=%0d too late for head t=%0d", next.desc.time_, e.desc.time_));
    end

    accepted_q.push_back(e);
    progress_edge = at_edge;
    port_wait = 0;
  endfunction

  // EXPECTED STATUS
  function automatic int expiry_class(input entry_c e, input longint at_edge);
    int slot;
    longint age;
    // The coming edge has no history yet, so it is judged by the last one.
    slot = history_slot(at_edge > core_edge ? core_edge : (at_edge > 0 ? at_edge : 0));

    // A reset of every domain together leaves W at 0, and from then on W never passes the most advanced sector.
    // A sample that no sector has written yet therefore has no age, whatever the sector state.
    if (hist_joint[slot] && e.epoch == hist_epoch[slot] && e.t_abs >= hist_w_max[slot] &&
        e.t_abs < hist_w_max[slot] + 256)
      return EXP_NO;
    if (e.epoch != hist_epoch[slot] || !hist_paced[slot] || event_between(at_edge - SETTLE, at_edge + SETTLE))
      return EXP_MAYBE;
    age = hist_w[slot] - e.t_abs;
    if (age - AGE_MARGIN > EXPIRY_AGE)
      return EXP_YES;
    if (age + AGE_MARGIN <= EXPIRY_AGE)
      return EXP_NO;
    return EXP_MAYBE;
  endfunction

  // An accepted head can wait for the output FIFO before its read and expire there, so its age counts until its
  // record leaves.
  function automatic int expiry_span(input entry_c e, input longint from, input longint upto);
    int first, last;
    first = expiry_class(e, from);
    last = expiry_class(e, upto);
    if (first == EXP_YES || (first == EXP_NO && last == EXP_NO))
      return first;
    return EXP_MAYBE;
  endfunction

  function automatic int status_class(input entry_c e, input longint at_edge);
    longint from;
    from = e.accept_edge - SETTLE;
    if (from < 1 || event_between(from, at_edge))
      return CLASS_EITHER;
    return hist_good[history_slot(from)] ? CLASS_OK : CLASS_MIS;
  endfunction

  function automatic entry_c following(input entry_c e);
    if (accepted_q.size() > 0)
      return accepted_q[0];
    if (offer_q.size() > 0)
      return offer_q[0];
    if (plan_q.size() > 0)
      return plan_q[0];
    return null;
  endfunction

  // RECORD CHECK
  function automatic void check_record(input logic [31:0] raw, input longint at_edge);
    record_t got;
    entry_c e, next, head;
    descriptor_t other;
    bit expired, joined, merged, may_join;
    int cls;
    got = raw;
    if (accepted_q.size() == 0) begin
      fail($sformatf("record %s with no descriptor owed", record_text(got)));
      return;
    end
    e = accepted_q.pop_front();
    e.got = got;
    records_checked++;
    progress_edge = at_edge;

    // full-scale rules, whatever status the record should have
    if (got.status == STATUS_FULL_SCALE && (got.energy != 16'hffff || got.flag))
      fail($sformatf("t=%0d full-scale record %s needs E 65535 and flag 0", e.desc.time_, record_text(got)));
    if (got.status == STATUS_OK && got.energy == 16'hffff)
      fail($sformatf("t=%0d record %s has E 65535 at status 0, where status 3 is expected", e.desc.time_,
                     record_text(got)));

    // expiry, from the age unless the electron joined a partner
    joined = e.join_pred == 1;
    if (e.forced_expired >= 0)
      expired = e.forced_expired == 1;
    else begin
      cls = expiry_span(e, e.accept_edge, at_edge);
      expired = cls == EXP_YES || (cls == EXP_MAYBE && got.status == STATUS_EXPIRED);
    end
    if (joined)
      expired = 0;
    if (e.lane_expired)
      expired = 1;

    // stream membership from sample times alone
    next = following(e);
    merged = joined;
    may_join = 0;
    if (next != null)
      may_join = !expired && !joined && !next.chain_break && next.epoch == e.epoch &&
                 can_join(e.desc.time_, next.desc.time_);
    if (may_join) begin
      cls = expiry_class(next, e.accept_edge + 1);
      merged = (cls == EXP_NO) || (cls == EXP_MAYBE && got.merged);
      next.join_pred = merged;
      next.forced_expired = merged ? 0 : -1;
      if (merged)
        next.partner = e;
    end else if (next != null)
      next.join_pred = 0;

    // compare
    if (expired) begin
      if (got != predictor.expired_record(e.desc))
        fail($sformatf("t=%0d expected an expired record, got %s", e.desc.time_, record_text(got)));
      records_expired++;
      if (last_full_scale_a)
        expired_after_full_scale++;
      last_full_scale_a = 0;
      return;
    end
    cls = status_class(e, at_edge);
    e.full_scale = got.status == STATUS_FULL_SCALE;
    last_full_scale_a = e.full_scale && !joined;
    if ((got.status == STATUS_OK || got.status == STATUS_FULL_SCALE) && cls != CLASS_MIS) begin
      head = joined ? e.partner : e;
      other = joined ? e.desc : (merged ? next.desc : '0);
      if (head == null) begin
        fail($sformatf("t=%0d joined with no head", e.desc.time_));
        return;
      end
      exact_check(e, head, other, merged, joined, got, at_edge);
      if (!joined)
        check_guard(e, at_edge);
      if (joined && head.full_scale != e.full_scale) begin
        pairs_one_full_scale++;
        if (e.desc.time_ == head.desc.time_ && e.full_scale)
          pairs_dt0_full_scale_b++;
      end
      records_ok++;
    end else if (got.status == STATUS_MISALIGNED && cls != CLASS_OK) begin
      if (got.flag || got.merged != merged || got.time_ != e.desc.time_)
        fail($sformatf("t=%0d misaligned record %s, expected flag 0 merged %0d", e.desc.time_, record_text(got), merged));
      if (!merged && aligned_at_full_scale(e))
        misaligned_full_scale++;
      records_misaligned++;
    end else
      fail($sformatf("t=%0d status %0d where the sector state allows %s", e.desc.time_, got.status,
                     cls == CLASS_OK ? "ok" : (cls == CLASS_MIS ? "misaligned" : "ok or misaligned")));
    if (merged)
      records_merged++;
    if (got.flag)
      records_flagged++;
    if (got.status == STATUS_FULL_SCALE)
      records_full_scale++;
    measure_latency(e, got, at_edge);
  endfunction

  function automatic bit fetch_window(input entry_c head, input int first, input int last, output stream_frames_t frames,
                                      output string missing);
    longint sample;
    int slot;
    for (int k = 0; k < SECTORS; k++)
      for (int j = 0; j < MAX_SPAN; j++)
        frames[k][j] = '0;
    missing = "";
    for (int k = 0; k < SECTORS; k++)
      for (int j = first; j <= last; j++) begin
        sample = head.t_abs + j;
        slot = int'(sample % STORE);
        if (store_tag[k][slot] != tag_of(head.epoch, sample)) begin
          missing = $sformatf("sample %0d of sector %0d was not written", sample & 4095, k);
          return 0;
        end
        frames[k][j] = store[k][slot];
      end
    return 1;
  endfunction

  function automatic void exact_check(input entry_c e, input entry_c head, input descriptor_t other, input bit merged,
                                      input bit joined, input record_t got, input longint at_edge);
    stream_frames_t frames;
    string missing;
    record_t want, record_a, record_b;
    int dt, lo, hi, index;
    int choices [$];
    logic [15:0] weight;
    longint look_ahead;
    bit matched;
    logic [19:0] sum_a, sum_b, sum;

    dt = merged ? int'(12'(other.time_ - head.desc.time_)) : 0;
    if (!fetch_window(head, joined ? dt : 0, (joined ? dt : 0) + 7, frames, missing)) begin
      fail($sformatf("t=%0d record out while %s", e.desc.time_, missing));
      return;
    end

    // configuration versions that the stream may use
    lo = cfg_min > head.cfg_floor ? cfg_min : head.cfg_floor;
    // A queued head can read long after its acceptance, so the newest version allowed is the last one updated
    // before its first read could have been issued. Lane A ends 7 reads after the first in a pair as well.
    hi = cfg_image.size() - 1;
    while (hi > lo && cfg_edge[hi] + 1 > at_edge - 13 - (joined ? dt + 7 : 7))
      hi--;
    while (lo < hi && cfg_edge[lo + 1] + 6 < head.accept_edge)
      lo++;
    if (joined && head.exact_done) begin
      lo = head.cfg_version;
      hi = head.cfg_version;
    end

    // weight writes that the pair may read
    index = 0;
    if (merged) begin
      index = int'(weight_index(head.desc, other));
      look_ahead = head.accept_edge + 1;
      if (joined && head.exact_done)
        choices.push_back(head.weight_choice);
      else
        for (int j = weight_min[index]; j < wh_index.size(); j++)
          if (wh_index[j] == index && wh_edge[j] + 1 <= look_ahead + 20) begin
            int later;
            later = -1;
            for (int m = j + 1; m < wh_index.size() && later < 0; m++)
              if (wh_index[m] == index)
                later = m;
            if (later < 0 || wh_edge[later] + 10 >= look_ahead)
              choices.push_back(j);
          end
      if (choices.size() == 0) begin
        fail($sformatf("t=%0d merged pair reads weight entry %0d, which the bench never wrote", e.desc.time_, index));
        return;
      end
    end else
      choices.push_back(-1);

    matched = 0;
    want = '0;
    for (int v = lo; v <= hi && !matched; v++)
      foreach (choices[c]) begin
        weight = choices[c] >= 0 ? wh_value[choices[c]] : 16'h0;
        predictor.stream_records(frames, cfg_image[v], weight, head.desc, other, merged, record_a, record_b);
        want = joined ? record_b : record_a;
        if (want == got && !matched) begin
          matched = 1;
          predictor.stream_sums(frames, cfg_image[v], weight, head.desc, other, merged, sum_a, sum_b);
          head.exact_done = 1;
          head.cfg_version = v;
          head.weight_choice = choices[c];
          cfg_min = v;
          if (choices[c] >= 0)
            weight_min[index] = choices[c];
        end
      end
    if (!matched) begin
      string other_match;
      other_match = "";
      for (int v = 0; v < cfg_image.size(); v++)
        foreach (choices[c]) begin
          weight = choices[c] >= 0 ? wh_value[choices[c]] : 16'h0;
          predictor.stream_records(frames, cfg_image[v], weight, head.desc, other, merged, record_a, record_b);
          if ((joined ? record_b : record_a) == got)
            other_match = $sformatf(", which configuration %0d gives", v);
        end
      fail($sformatf("t=%0d accepted at edge %0d, expected %s (configuration %0d..%0d%s), got %s%s", e.desc.time_,
                     e.accept_edge, record_text(want), lo, hi, merged ? $sformatf(", weight entry %0d", index) : "",
                     record_text(got), other_match));
    end
    else begin
      if (merged)
        merged_by_dt[dt]++;
      sum = joined ? sum_b : sum_a;
      if (sum == 20'd65535)
        full_scale_exact[joined]++;
      else if (sum > 20'd65535)
        full_scale_saturated[joined]++;
      else if (sum == 20'd65534)
        below_full_scale++;
    end
  endfunction

  // The window of an electron read alone, from the sectors of its own time base only. Any sector on another time
  // base adds to the energy, so a sum at full scale here puts the record at full scale.
  function automatic bit aligned_at_full_scale(input entry_c e);
    stream_frames_t frames;
    logic [19:0] sum_a, sum_b;
    int slot;
    for (int k = 0; k < SECTORS; k++)
      for (int j = 0; j < MAX_SPAN; j++) begin
        slot = int'((e.t_abs + j) % STORE);
        frames[k][j] = (j < TAPS && store_tag[k][slot] == tag_of(e.epoch, e.t_abs + j)) ? store[k][slot] : '0;
      end
    predictor.stream_sums(frames, cfg_image[cfg_image.size() - 1], 16'h0, e.desc, '0, 0, sum_a, sum_b);
    return sum_a >= 20'd65535;
  endfunction

  // STREAM START
  // A stream starts only once samples t to t+9 of its head are written in every pacing sector. The write time
  // shows the sample at the first core edge after its write at the earliest, the look-ahead cycle comes before the
  // first read, and the record leaves 13 edges after the eighth read, so the head's record is GUARD_EDGES or more
  // edges after that write.
  function automatic void check_guard(input entry_c e, input longint at_edge);
    longint sample, written;
    int slot;
    if (!e.all_aligned || !all_aligned() || !paced || e.epoch != tag_epoch ||
        event_between(e.accept_edge - SETTLE, at_edge))
      return;
    sample = e.t_abs + 9;
    slot = int'(sample % STORE);
    written = 0;
    for (int k = 0; k < SECTORS; k++) begin
      if (!sector_paces(k))
        continue;
      if (store_tag[k][slot] != tag_of(e.epoch, sample)) begin
        fail($sformatf("t=%0d record out before sector %0d wrote sample %0d", e.desc.time_, k, sample & 4095));
        return;
      end
      if (wr_edge[k][slot] > written)
        written = wr_edge[k][slot];
    end
    if (at_edge - written < GUARD_EDGES)
      fail($sformatf("t=%0d record at edge %0d, %0d edges after sample %0d was written (edge %0d)", e.desc.time_,
                     at_edge, at_edge - written, sample & 4095, written));
    if (at_edge - written < guard_least)
      guard_least = at_edge - written;
  endfunction

  // LATENCY
  function automatic void measure_latency(input entry_c e, input record_t got, input longint at_edge);
    longint start, last;
    int slot, latency, bin;
    bit marked;
    marked = !(e.all_aligned && all_aligned());
    if (marked && (!paced || !hist_paced[history_slot(e.accept_edge - SETTLE)] ||
                   event_between(e.accept_edge - SETTLE, at_edge)))
      return;
    start = e.accept_edge;
    bin = -1;
    last = e.t_abs + 7;
    slot = int'(last % STORE);
    // a marked sector writes under a time base of its own, so its samples never match here
    for (int k = 0; k < SECTORS; k++)
      if (store_tag[k][slot] == tag_of(e.epoch, last) && wr_edge[k][slot] >= start) begin
        start = wr_edge[k][slot];
        bin = wr_bin[k][slot];
      end
    if (last_ready_low >= start)
      return;
    latency = int'(at_edge - start);
    latency_count++;
    if (marked)
      latency_marked++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (bin >= 0)
      live_bins[bin]++;
    if (latency > LATENCY_BOUND)
      fail($sformatf("t=%0d latency %0d cycles (accepted at edge %0d, last sample written before edge %0d, record at edge %0d, merged %0d)",
                     e.desc.time_, latency, e.accept_edge, start, at_edge, got.merged));
    if (e.burst_id >= 0) begin
      if (burst_count[e.burst_id] == 0)
        burst_first[e.burst_id] = at_edge;
      burst_last[e.burst_id] = at_edge;
      burst_count[e.burst_id]++;
    end
  endfunction

  // RESETS
  function automatic void core_reset_assert();
    rst_core_n = 0;
    record_offered = 0;
    core_in_reset = 1;
    core_reset_edge = core_edge;
    records_lost += accepted_q.size();
    accepted_q.delete();
    chain_broken = 1;
    cfg_floor = cfg_image.size() - 1;
    sector_event();
  endfunction

  function automatic void core_reset_release();
    rst_core_n = 1;
    core_in_reset = 0;
    sector_event();
  endfunction

  task automatic core_reset_alone(input int cycles);
    @(posedge clk_core);
    #(core_period / 4.0);
    core_reset_assert();
    repeat (cycles) @(posedge clk_core);
    #(core_period / 4.0);
    core_reset_release();
  endtask

  task automatic cfg_reset_alone(input int cycles);
    @(posedge clk_cfg);
    #(cfg_period / 4.0);
    rst_cfg_n = 0;
    shadow = '0;
    repeat (cycles) @(posedge clk_cfg);
    #(cfg_period / 4.0);
    rst_cfg_n = 1;
  endtask

  function automatic void fe_reset_assert(input int k);
    rst_fe_n[k] = 0;
    board_active[k] = 0;
    board_start_req[k] = 0;
    presented[k] = 0;
    cap_pending[k] = 0;
    write_pending[k] = 0;
    sector_running[k] = 0;
    w_abs[k] = 0;
    sector_event();
  endfunction

  // Starts the board on its third rising edge after the release, the first that the synchronized reset lets through.
  function automatic void fe_release(input int k, input int epoch, input bit aligned);
    rst_fe_n[k] = 1;
    board_epoch[k] = epoch;
    board_aligned[k] = aligned;
    board_start_at[k] = next_fe_posedge(k, next_fe_posedge(k, $realtime)) + 0.5;
    board_start_req[k] = 1;
    sector_event();
  endfunction

  task automatic fe_reset_alone(input int k, input int cycles);
    #(ureal() * fe_period[k]);
    fe_reset_assert(k);
    repeat (cycles) @(posedge clk_fe[k]);
    #(0.5 + ureal() * (fe_period[k] - 1.0));
    private_epoch++;
    fe_release(k, private_epoch, 0);
    wait (sector_running[k]);
  endtask

  // All four sample domains restart on one crossing, which is sample time 0 of a new time base.
  task automatic restart_all(input real spread_ns, input int cycles);
    real release_at [4];
    real start_at;
    wait_idle();
    for (int k = 0; k < SECTORS; k++)
      fe_reset_assert(k);
    tag_epoch++;
    chain_broken = 1;
    for (int k = 0; k < SECTORS; k++)
      release_at[k] = $realtime + cycles * fe_period[k] + 1.0 + ureal() * spread_ns;
    start_at = 0.0;
    for (int k = 0; k < SECTORS; k++)
      if (next_fe_posedge(k, next_fe_posedge(k, release_at[k])) + 0.5 > start_at)
        start_at = next_fe_posedge(k, next_fe_posedge(k, release_at[k])) + 0.5;
    fork
      begin
        for (int step = 0; step < SECTORS; step++) begin
          int k;
          real soonest;
          k = -1;
          soonest = 1.0e30;
          for (int m = 0; m < SECTORS; m++)
            if (!rst_fe_n[m] && release_at[m] < soonest) begin
              soonest = release_at[m];
              k = m;
            end
          #(soonest - $realtime);
          fe_release(k, tag_epoch, 1);
          board_start_at[k] = start_at;
        end
      end
    join
    wait (sector_running[0] && sector_running[1] && sector_running[2] && sector_running[3]);
    last_w_min = 0;
  endtask

  // Every reset asserted together, as at power-up.
  task automatic all_resets(input bit minimum);
    real length;
    plan_q.delete();
    offer_q.delete();
    rst_cfg_n = 0;
    shadow = '0;
    core_reset_assert();
    for (int k = 0; k < SECTORS; k++)
      fe_reset_assert(k);
    length = minimum ? 4.0 * cfg_period + 1.0 : 4.0 * cfg_period + 100.0 + ureal() * 200.0;
    #(length);
    cfg_image.push_back('0);
    cfg_edge.push_back(core_edge);
    cfg_floor = cfg_image.size() - 1;
    cfg_min = cfg_floor;
    ring_known = 1;
    tag_epoch++;
    joint_epoch = tag_epoch;
    last_w_min = 0;
    #(ureal() * 3.0);
    rst_cfg_n = 1;
    #(ureal() * 3.0);
    core_reset_release();
    bench_live = 1;
    for (int k = 0; k < SECTORS; k++)
      rst_fe_n[k] = 1;
    begin
      real start_at;
      start_at = 0.0;
      for (int k = 0; k < SECTORS; k++)
        if (next_fe_posedge(k, next_fe_posedge(k, $realtime)) + 0.5 > start_at)
          start_at = next_fe_posedge(k, next_fe_posedge(k, $realtime)) + 0.5;
      for (int k = 0; k < SECTORS; k++) begin
        board_epoch[k] = tag_epoch;
        board_aligned[k] = 1;
        board_start_at[k] = start_at;
        board_start_req[k] = 1;
      end
    end
    sector_event();
    wait (sector_running[0] && sector_running[1] && sector_running[2] && sector_running[3]);
  endtask

  // RING DRIVER
  // Shifts wait for the ring's reset synchronizer to release. At a clk_cfg period of 100 ns the first bits of a
  // configuration after power-up would otherwise be dropped, and with them the write flag of a weight entry.
  task automatic ring_bits(input logic [RING_BITS-1:0] bits, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      @(negedge clk_cfg);
      while (!cfg_active[1])
        @(negedge clk_cfg);
      ring_shift = 1;
      ring_in = bits[i];
    end
    @(negedge clk_cfg);
    ring_shift = 0;
    ring_in = 0;
  endtask

  task automatic ring_strobe();
    @(negedge clk_cfg);
    ring_update = 1;
    @(negedge clk_cfg);
    ring_update = 0;
  endtask

  task automatic ring_image(input ring_image_t image);
    ring_bits(image, RING_BITS);
    ring_strobe();
  endtask

  // Shifts the top segment only. The sector segments then hold their old contents moved by 49 bits, which the next
  // update copies as well.
  task automatic ring_top(input top_cfg_t top);
    ring_bits(RING_BITS'(top), TOP_BITS);
    ring_strobe();
  endtask

  task automatic ring_weight(input int index, input logic [15:0] value);
    top_cfg_t top;
    top = cfg_image[cfg_image.size() - 1].top;
    top.weight_write = 1;
    top.weight_addr = 8'(index);
    top.weight_data = value;
    ring_top(top);
    note_weight(index);
  endtask

  // Pairs are planned only on entries that the last update wrote.
  function automatic void note_weight(input int index);
    if (wh_index.size() == 0 || wh_index[wh_index.size() - 1] != index ||
        wh_edge[wh_edge.size() - 1] != cfg_edge[cfg_edge.size() - 1]) begin
      fail($sformatf("bench: the last ring update did not write weight entry %0d", index));
      return;
    end
    loaded_index.push_back(index);
  endfunction

  function automatic ring_image_t random_image();
    ring_image_t image;
    for (int k = 0; k < SECTORS; k++) begin
      for (int c = 0; c < CELLS; c++) begin
        image.sector[k].gain[c] = 9'(urange(0, 9) == 0 ? urange(0, 511) : urange(96, 511));
        image.sector[k].threshold[c] = 9'(urange(0, 48));
      end
      for (int j = 0; j < TAPS; j++)
        image.sector[k].tap[j] = 9'(urange(32, 511));
    end
    image.top.deficit = 16'(urange(0, 3000));
    image.top.scale = 8'(urange(48, 255));
    image.top.weight_write = 0;
    image.top.weight_addr = 8'(next_random());
    image.top.weight_data = 16'(next_random());
    return image;
  endfunction

  // Loads weight entries for the given time differences, then a full random configuration.
  task automatic ring_configure(input int per_dt, input int extra);
    int dt, code, index;
    for (dt = 0; dt < 8; dt++)
      for (int n = 0; n < per_dt; n++) begin
        code = (n == 0) ? 16 : urange(8, 24);
        index = dt * 32 + code;
        if (!weight_loaded[index])
          ring_weight(index, 16'(next_random()));
      end
    for (int n = 0; n < extra; n++) begin
      index = urange(0, 7) * 32 + urange(6, 26);
      if (!weight_loaded[index])
        ring_weight(index, 16'(next_random()));
    end
    ring_image(random_image());
  endtask

  // FULL-SCALE WINDOWS
  // Bytes of samples first to first + count - 1 in every sector, from low to high.
  function automatic void plant_range(input longint first, input int count, input int low, input int high);
    logic [127:0] word;
    for (int k = 0; k < SECTORS; k++)
      for (int j = 0; j < count; j++) begin
        for (int c = 0; c < CELLS; c++)
          word[8*c +: 8] = 8'(urange(low, high));
        planted[plant_key(tag_epoch, k, first + j)] = word;
      end
  endfunction

  // The same bytes spread around their mean, adding up to total.
  function automatic void plant_total(input longint first, input int count, input int total);
    int value [];
    int cells, from, to, step;
    logic [127:0] word;
    cells = count * SECTORS * CELLS;
    value = new[cells];
    for (int n = 0; n < cells; n++)
      value[n] = total / cells + (n < total % cells ? 1 : 0);
    for (int n = 0; n < 4 * cells; n++) begin
      from = urange(0, cells - 1);
      to = urange(0, cells - 1);
      step = urange(0, 40);
      if (step > value[from])
        step = value[from];
      if (step > 255 - value[to])
        step = 255 - value[to];
      value[from] -= step;
      value[to] += step;
    end
    for (int k = 0; k < SECTORS; k++)
      for (int j = 0; j < count; j++) begin
        for (int c = 0; c < CELLS; c++)
          word[8*c +: 8] = 8'(value[(k * count + j) * CELLS + c]);
        planted[plant_key(tag_epoch, k, first + j)] = word;
      end
  endfunction

  // Energies of a planted stream before saturation, under the present configuration. Index is the pair's weight
  // entry, or -1 for an electron alone, and sector skip reads as zero.
  function automatic void planted_sums(input longint t_a, input int dt, input int index, input int skip,
                                       output logic [19:0] sum_a, output logic [19:0] sum_b);
    stream_frames_t frames;
    descriptor_t a, b;
    for (int k = 0; k < SECTORS; k++)
      for (int j = 0; j < MAX_SPAN; j++)
        frames[k][j] = (k == skip) ? '0 : frame_written(tag_epoch, k, t_a + j);
    a = '0;
    a.time_ = t_a[11:0];
    b = '0;
    b.time_ = 12'(t_a + dt);
    predictor.stream_sums(frames, cfg_image[cfg_image.size() - 1], index >= 0 ? weight_now[index] : 16'h0, a, b,
                          index >= 0, sum_a, sum_b);
  endfunction

  function automatic void expect_sum(input string what, input logic [19:0] sum, input int low, input int high);
    if (int'(sum) < low || int'(sum) > high)
      fail($sformatf("bench: %s sums to %0d before saturation, outside %0d to %0d", what, sum, low, high));
  endfunction

  // TRAFFIC
  function automatic entry_c make_entry(input longint t_abs, input logic [11:0] expected);
    entry_c e;
    e = new();
    e.t_abs = t_abs;
    e.epoch = tag_epoch;
    e.serial = serial_count++;
    e.desc.time_ = t_abs[11:0];
    e.desc.expected = expected;
    return e;
  endfunction

  function automatic void plan(input entry_c e, input bit by_w, input longint at);
    e.by_w = by_w;
    e.hold_at = at;
    plan_q.push_back(e);
  endfunction

  function automatic void predict_under(input longint t_a, input descriptor_t a, input descriptor_t b, input bit merged,
                                        input ring_image_t image, input logic [15:0] weight, output record_t record_a,
                                        output record_t record_b);
    stream_frames_t frames;
    for (int k = 0; k < SECTORS; k++)
      for (int j = 0; j < MAX_SPAN; j++)
        frames[k][j] = frame_written(tag_epoch, k, t_a + j);
    predictor.stream_records(frames, image, merged ? weight : 16'h0, a, b, merged, record_a, record_b);
  endfunction

  function automatic void predict(input longint t_a, input descriptor_t a, input descriptor_t b, input bit merged,
                                  output record_t record_a, output record_t record_b);
    predict_under(t_a, a, b, merged, cfg_image[cfg_image.size() - 1], weight_now[weight_index(a, b)], record_a,
                  record_b);
  endfunction

  // Picks an expected energy in [low, high] next to the flag boundary of the present configuration.
  function automatic logic [11:0] pick_expected(input logic [15:0] energy, input int low, input int high);
    top_cfg_t top;
    int first, last, middle;
    top = cfg_image[cfg_image.size() - 1].top;
    if (urange(0, 4) == 0 || top.scale == 0)
      return 12'(urange(low, high));
    first = low;
    last = high + 1;
    while (first < last) begin
      middle = (first + last) / 2;
      if (17'(scaled_expectation(12'(middle), top.scale)) > 17'(energy) + 17'(top.deficit))
        last = middle;
      else
        first = middle + 1;
    end
    if (urange(0, 1) == 1 && first > low)
      first--;
    return 12'(first > high ? high : first);
  endfunction

  function automatic int random_lead_value(input int lead_bits);
    if (lead_bits == 0)
      return 0;
    return (1 << (lead_bits - 1)) + urange(0, (1 << (lead_bits - 1)) - 1);
  endfunction

  function automatic void plan_alone(input longint t_abs, input bit by_w, input longint at, input int burst);
    record_t record_a, record_b;
    descriptor_t a;
    entry_c e;
    a = '0;
    a.time_ = t_abs[11:0];
    predict(t_abs, a, '0, 0, record_a, record_b);
    e = make_entry(t_abs, pick_expected(record_a.energy, 0, 4095));
    e.burst_id = burst;
    plan(e, by_w, at);
  endfunction

  // A pair needs a loaded weight entry, so its time difference and ratio code come from one.
  function automatic void plan_pair(input longint t_a, input int index, input bit by_w, input longint at_a,
                                   input longint at_b);
    record_t record_a, record_b;
    descriptor_t a, b;
    int dt, code, lead_a, lead_b;
    dt = index / 32;
    code = index % 32;
    do begin
      lead_a = urange(1, 12);
      lead_b = lead_a - (code - 16);
    end while (lead_b < 1 || lead_b > 12);
    a.time_ = t_a[11:0];
    a.expected = 12'(random_lead_value(lead_a));
    b.time_ = 12'(t_a + dt);
    b.expected = 12'(random_lead_value(lead_b));
    predict(t_a, a, b, 1, record_a, record_b);
    a.expected = pick_expected(record_a.energy, 1 << (lead_a - 1), (1 << lead_a) - 1);
    b.expected = pick_expected(record_b.energy, 1 << (lead_b - 1), (1 << lead_b) - 1);
    plan(make_entry(t_a, a.expected), by_w, at_a);
    plan(make_entry(t_a + dt, b.expected), by_w, at_b);
  endfunction

  function automatic int loaded_for_dt(input int dt);
    int found [$];
    foreach (loaded_index[i])
      if (loaded_index[i] / 32 == dt && weight_loaded[loaded_index[i]])
        found.push_back(loaded_index[i]);
    if (found.size() == 0)
      return -1;
    return found[urange(0, found.size() - 1)];
  endfunction

  function automatic int any_loaded();
    return loaded_index[urange(0, loaded_index.size() - 1)];
  endfunction

  function automatic longint last_planned();
    if (plan_q.size() > 0)
      return plan_q[plan_q.size() - 1].t_abs;
    if (offer_q.size() > 0)
      return offer_q[offer_q.size() - 1].t_abs;
    return -1000;
  endfunction

  // Electrons that arrive as their samples do, held up to 40 samples ahead of them. A pair is placed across every
  // wrap of the sample time. Streams are 8 samples apart at least, because a closer electron would join one that
  // the arbiter left open on an unwritten weight entry.
  function automatic void plan_live(input longint from, input longint upto, input int spacing, input int pair_pct);
    longint t;
    int index;
    t = from;
    while (t < upto) begin
      if (((t + 8) & 4095) < 6 && loaded_for_dt(5) >= 0) begin
        t = ((t + 8) & ~longint'(4095)) - 3;
        index = loaded_for_dt(5);
        plan_pair(t, index, 1, t - urange(0, 40), t + 5 - urange(0, 40));
        t += 5 + urange(spacing / 2 > 8 ? spacing / 2 : 8, spacing + spacing / 2);
      end else if (urange(0, 99) < pair_pct && loaded_index.size() > 0) begin
        index = any_loaded();
        plan_pair(t, index, 1, t - urange(0, 40), t + index / 32 - urange(0, 40));
        t += index / 32 + urange(spacing / 2 > 8 ? spacing / 2 : 8, spacing + spacing / 2);
      end else begin
        plan_alone(t, 1, t - urange(0, 40), -1);
        t += urange(spacing / 2 > 8 ? spacing / 2 : 8, spacing + spacing / 2);
      end
    end
  endfunction

  // Electrons whose samples are long written, all held at once.
  function automatic void plan_backlog(input int count, input int pair_pct, input int burst);
    longint t;
    int index;
    t = written_max() - urange(150, 240);
    if (t < last_planned() + 8)
      t = last_planned() + 8;
    for (int n = 0; n < count && t < written_max() - 24; n++) begin
      if (urange(0, 99) < pair_pct && loaded_index.size() > 0) begin
        index = any_loaded();
        plan_pair(t, index, 0, core_edge, core_edge);
        t += index / 32 + urange(8, 16);
      end else begin
        plan_alone(t, 0, core_edge, burst);
        t += urange(8, 16);
      end
    end
  endfunction

  // REQUEST PROCESSES
  // The simulator inlines a task into every caller, which made the build hundreds of megabytes. The planners, the
  // ring driver and the joint restart therefore run in processes of their own, and the tests post requests to them.
  localparam int PLAN_LIVE = 0;
  localparam int PLAN_BACKLOG = 1;
  localparam int PLAN_ALONE = 2;
  localparam int PLAN_PAIR = 3;
  localparam int RING_CONFIGURE = 0;
  localparam int RING_IMAGE = 1;
  localparam int RING_TOP = 2;
  localparam int RING_WEIGHT = 3;
  localparam int RING_BITS_ONLY = 4;

  int plan_kind;
  longint plan_arg [5];
  event plan_request;
  event plan_done;
  int ring_kind;
  int ring_arg [2];
  logic [RING_BITS-1:0] ring_data;
  event ring_request;
  event ring_done;
  real restart_spread;
  int restart_cycles;
  event restart_request;
  event restart_done;

  task automatic post_plan(input int kind, input longint a0, input longint a1, input longint a2, input longint a3,
                           input longint a4);
    plan_kind = kind;
    plan_arg[0] = a0;
    plan_arg[1] = a1;
    plan_arg[2] = a2;
    plan_arg[3] = a3;
    plan_arg[4] = a4;
    -> plan_request;
    @(plan_done);
  endtask

  always @(plan_request) begin
    case (plan_kind)
      PLAN_LIVE: plan_live(plan_arg[0], plan_arg[1], int'(plan_arg[2]), int'(plan_arg[3]));
      PLAN_BACKLOG: plan_backlog(int'(plan_arg[0]), int'(plan_arg[1]), int'(plan_arg[2]));
      PLAN_ALONE: plan_alone(plan_arg[0], plan_arg[1] != 0, plan_arg[2], int'(plan_arg[3]));
      default: plan_pair(plan_arg[0], int'(plan_arg[1]), plan_arg[2] != 0, plan_arg[3], plan_arg[4]);
    endcase
    -> plan_done;
  end

  task automatic live_traffic(input longint from, input longint upto, input int spacing, input int pair_pct);
    post_plan(PLAN_LIVE, from, upto, spacing, pair_pct, 0);
  endtask

  task automatic backlog_traffic(input int count, input int pair_pct, input int burst);
    post_plan(PLAN_BACKLOG, count, pair_pct, burst, 0, 0);
  endtask

  task automatic add_alone(input longint t_abs, input bit by_w, input longint at, input int burst);
    post_plan(PLAN_ALONE, t_abs, by_w, at, burst, 0);
  endtask

  task automatic add_pair(input longint t_a, input int index, input bit by_w, input longint at_a, input longint at_b);
    post_plan(PLAN_PAIR, t_a, index, by_w, at_a, at_b);
  endtask

  task automatic post_ring(input int kind, input logic [RING_BITS-1:0] data, input int a0, input int a1);
    ring_kind = kind;
    ring_data = data;
    ring_arg[0] = a0;
    ring_arg[1] = a1;
    -> ring_request;
    @(ring_done);
  endtask

  always @(ring_request) begin
    case (ring_kind)
      RING_CONFIGURE: ring_configure(ring_arg[0], ring_arg[1]);
      RING_IMAGE: ring_image(ring_data);
      RING_TOP: ring_top(top_cfg_t'(ring_data[TOP_BITS-1:0]));
      RING_WEIGHT: ring_weight(ring_arg[0], 16'(ring_arg[1]));
      default: ring_bits(ring_data, ring_arg[0]);
    endcase
    -> ring_done;
  end

  task automatic configure(input int per_dt, input int extra);
    post_ring(RING_CONFIGURE, '0, per_dt, extra);
  endtask

  task automatic load_image(input ring_image_t image);
    post_ring(RING_IMAGE, image, 0, 0);
  endtask

  task automatic load_top(input top_cfg_t top);
    post_ring(RING_TOP, RING_BITS'(top), 0, 0);
  endtask

  task automatic load_weight(input int index, input logic [15:0] value);
    post_ring(RING_WEIGHT, '0, index, int'(value));
  endtask

  task automatic ring_send(input logic [RING_BITS-1:0] bits, input int count);
    post_ring(RING_BITS_ONLY, bits, count, 0);
  endtask

  always @(restart_request) begin
    restart_all(restart_spread, restart_cycles);
    -> restart_done;
  end

  task automatic fe_joint_restart(input real spread_ns, input int cycles);
    restart_spread = spread_ns;
    restart_cycles = cycles;
    -> restart_request;
    @(restart_done);
  endtask

  // WAITING
  task automatic wait_idle();
    while (plan_q.size() > 0 || offer_q.size() > 0 || accepted_q.size() > 0)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
  endtask

  task automatic wait_samples(input longint count);
    longint target;
    target = written_max() + count;
    while (written_max() < target)
      @(posedge clk_core);
  endtask

  task automatic wait_time_base(input longint target);
    while (written_max() < target)
      @(posedge clk_core);
  endtask

  // Waits until the time base is this far into a 4096-sample turn.
  task automatic wait_turn(input int position);
    while ((written_max() & 4095) < position - 20 || (written_max() & 4095) > position)
      @(posedge clk_core);
  endtask

  // MODEL SELF-CHECK
  // Figures worked by hand.
  task automatic model_self_check();
    sector_cfg_t sector;
    lane_sums_t lanes;
    logic [12:0] sums [MAX_SPAN];
    if (calibrate(8'd200, 9'd384) != 9'd300 || calibrate(8'd255, 9'd511) != 9'd509 || calibrate(8'd3, 9'd85) != 9'd0)
      fail("model: calibrate");
    if (cell_energy(8'd100, 9'd256, 9'd101) != 9'd0 || cell_energy(8'd100, 9'd256, 9'd100) != 9'd100)
      fail("model: noise threshold");
    if (tap_product(13'd1000, 9'd300) != 14'd1171 || tap_product(13'd8191, 9'd511) != 14'd16350)
      fail("model: tap product");
    if (lead(12'd0) != 0 || lead(12'd1) != 1 || lead(12'd2048) != 12 || ratio_code(12'd40, 12'd10) != 5'd18)
      fail("model: ratio code");
    if (split_energy(19'd1000, 19'd3000, 17'd16384) != 16'd1750 ||
        split_energy(19'd1000, 19'd3000, 17'h10000 - 17'd16384) != 16'd3250 ||
        split_energy(19'd70000, 19'd0, 17'd0) != 16'hffff)
      fail("model: weight split");
    if (scaled_expectation(12'd1000, 8'd40) != 16'd2500 || !deficit_flag(STATUS_OK, 16'd2501, 16'd2000, 16'd500) ||
        deficit_flag(STATUS_OK, 16'd2500, 16'd2000, 16'd500) || deficit_flag(STATUS_MISALIGNED, 16'd9000, 16'd0, 16'd0))
      fail("model: deficit flag");
    if (measured_status(16'hffff) != STATUS_FULL_SCALE || measured_status(16'hfffe) != STATUS_OK ||
        split_sum(19'd65535, 19'd0, 17'd0) != 20'd65535 || split_sum(19'd60000, 19'd20000, 17'h10000) != 20'd80000 ||
        split_energy(19'd60000, 19'd20000, 17'h10000) != 16'hffff || deficit_flag(STATUS_FULL_SCALE, 16'd9000, 16'd0, 16'd0))
      fail("model: full scale");
    if (!age_expired(12'd1497, 12'd1000) || age_expired(12'd1496, 12'd1000) || age_expired(12'd10, 12'd50) ||
        !sample_written(12'd5, 12'd4095) || sample_written(12'd1000, 12'd1000))
      fail("model: expiry");
    sector = '0;
    for (int j = 0; j < TAPS; j++)
      sector.tap[j] = 9'd256;
    for (int j = 0; j < MAX_SPAN; j++)
      sums[j] = 13'(100 * (j + 1));
    lanes = sector_lanes(sums, sector, 3, 1);
    if (lanes.excl_a != 17'd600 || lanes.shared_a != 17'd3000 || lanes.shared_b != 17'd3000 || lanes.excl_b != 17'd3000)
      fail("model: lane split");
  endtask

  // TESTS
  task automatic test_workload();
    longint t, first;
    hot_per_256 = 8;
    invalid_per_1024 = 12;
    configure(1, 6);

    // live traffic across a wrap of the sample time, trigger sometimes busy
    ready_mode = READY_RANDOM;
    ready_high_pct = 92;
    live_traffic(written_max() + 10, written_max() + 1300, 12, 35);
    wait_idle();
    ready_mode = READY_HIGH;

    // isolated electrons from backlog, for throughput
    for (int burst = 0; burst < 6; burst++) begin
      burst_first.push_back(0);
      burst_last.push_back(0);
      burst_count.push_back(0);
      wait_samples(250);
      first = written_max() - 245;
      t = first;
      for (int n = 0; n < 24; n++) begin
        add_alone(t, 0, core_edge, burst);
        t += urange(8, 9);
      end
      wait_idle();
    end

    // mixed backlog
    for (int burst = 0; burst < 4; burst++) begin
      wait_samples(200);
      backlog_traffic(20, 40, -1);
      wait_idle();
    end
  endtask

  task automatic test_merge();
    int index, dt;
    int cases [$];
    longint t;
    hot_per_256 = 6;
    invalid_per_1024 = 8;

    // one equal and one unequal ratio code for every dt, both directions at dt 0 and 1
    for (dt = 0; dt < 8; dt++) begin
      load_weight(dt * 32 + 16, 16'(next_random()));
      cases.push_back(dt * 32 + 16);
      index = dt * 32 + urange(17, 22);
      load_weight(index, 16'(next_random()));
      cases.push_back(index);
      if (dt < 2) begin
        index = dt * 32 + urange(10, 15);
        load_weight(index, 16'(next_random()));
        cases.push_back(index);
      end
    end
    load_image(random_image());
    wait_samples(300);

    // each pair offered back to back to an idle engine
    for (int round = 0; round < 2; round++) begin
      cases.shuffle();
      foreach (cases[i]) begin
        wait_idle();
        repeat (urange(0, 6)) @(posedge clk_core);
        add_pair(written_max() - urange(20, 200), cases[i], 0, core_edge, core_edge);
      end
    end

    // the same with the pair ahead of its samples
    foreach (cases[i]) begin
      wait_idle();
      t = written_max() + urange(2, 8);
      add_pair(t, cases[i], 1, t - 1, t - 1);
    end

    // dt 8, an earlier second descriptor, and a third overlapping one
    for (int round = 0; round < 3; round++) begin
      wait_idle();
      t = written_max() - urange(40, 200);
      add_alone(t, 0, core_edge, -1);
      add_alone(t + 8, 0, core_edge, -1);
      wait_idle();
      t = written_max() - urange(40, 200);
      add_alone(t, 0, core_edge, -1);
      add_alone(t - urange(1, 7), 0, core_edge, -1);
      wait_idle();
      t = written_max() - urange(40, 200);
      index = loaded_for_dt(3);
      add_pair(t, index, 0, core_edge, core_edge);
      add_pair(t + 5, loaded_for_dt(2), 0, core_edge, core_edge);
    end
    wait_idle();
    for (dt = 0; dt < 8; dt++)
      if (merged_by_dt[dt] < 4)
        fail($sformatf("only %0d merged records checked exactly at dt %0d", merged_by_dt[dt], dt));

    merge_full_scale();
    merge_lane_expiry();
  endtask

  // Windows planted at the top of the energy range, judged against the model like every other record. The status
  // priority is tested with an expired record right behind one at full scale, and with a sector on a time base of
  // its own under windows that the other three already put at full scale.
  task automatic merge_full_scale();
    ring_image_t image;
    logic [19:0] sum_a, sum_b;
    longint t, first;
    int zero_dt7, zero_dt0, split_dt7, marked;
    string missed;

    // weight entries before the image, since a top-only update moves the sector segments
    wait_idle();
    zero_dt7 = 7 * 32 + 23;
    zero_dt0 = 0 * 32 + 23;
    split_dt7 = 7 * 32 + 24;
    load_weight(zero_dt7, 16'h0);
    load_weight(zero_dt0, 16'h0);
    load_weight(split_dt7, 16'(urange(4096, 61440)));

    // Unit gains and taps with no noise threshold make E the plain sum of the bytes of the window (512 for an
    // electron alone), so E can be set to 65535 without saturating.
    image = random_image();
    for (int k = 0; k < SECTORS; k++) begin
      for (int c = 0; c < CELLS; c++) begin
        image.sector[k].gain[c] = 9'd256;
        image.sector[k].threshold[c] = 9'd0;
      end
      for (int j = 0; j < TAPS; j++)
        image.sector[k].tap[j] = 9'd256;
    end

    // The largest scale brings the expectation nearest to full scale (65264 at most), so flags still occur.
    image.top.scale = 8'd255;
    load_image(image);

    // windows 16 samples apart, planted ahead of the boards
    first = written_max() + 24;
    t = first;
    plant_range(t, 8, 192, 255);
    plant_total(t + 16, 8, 65535);
    plant_total(t + 32, 8, 65534);
    plant_total(t + 48, 7, 65535);
    plant_total(t + 55, 8, 65535);
    plant_range(t + 64, 7, 192, 255);
    plant_range(t + 71, 8, 0, 40);
    plant_range(t + 80, 8, 0, 40);
    plant_range(t + 88, 7, 192, 255);
    plant_range(t + 96, 8, 192, 255);
    plant_range(t + 112, 8, 192, 255);

    // what the model makes of them
    planted_sums(t, 0, -1, -1, sum_a, sum_b);
    expect_sum("hot window", sum_a, 65536, 1 << 20);
    planted_sums(t + 16, 0, -1, -1, sum_a, sum_b);
    expect_sum("exact window", sum_a, 65535, 65535);
    planted_sums(t + 32, 0, -1, -1, sum_a, sum_b);
    expect_sum("window below full scale", sum_a, 65534, 65534);
    planted_sums(t + 48, 7, zero_dt7, -1, sum_a, sum_b);
    expect_sum("exact pair A", sum_a, 65535, 65535);
    expect_sum("exact pair B", sum_b, 65535, 65535);
    planted_sums(t + 64, 7, split_dt7, -1, sum_a, sum_b);
    expect_sum("hot A", sum_a, 65536, 1 << 20);
    expect_sum("cold B", sum_b, 0, 65534);
    planted_sums(t + 80, 7, split_dt7, -1, sum_a, sum_b);
    expect_sum("cold A", sum_a, 0, 65534);
    expect_sum("hot B", sum_b, 65536, 1 << 20);
    planted_sums(t + 96, 0, zero_dt0, -1, sum_a, sum_b);
    expect_sum("dt 0 A", sum_a, 0, 0);
    expect_sum("dt 0 B", sum_b, 65536, 1 << 20);

    // offered from backlog, the last alone at full scale followed by an expired one
    wait_time_base(first + 140);
    add_alone(t, 0, core_edge, -1);
    add_alone(t + 16, 0, core_edge, -1);
    add_alone(t + 32, 0, core_edge, -1);
    add_pair(t + 48, zero_dt7, 0, core_edge, core_edge);
    add_pair(t + 64, split_dt7, 0, core_edge, core_edge);
    add_pair(t + 80, split_dt7, 0, core_edge, core_edge);
    add_pair(t + 96, zero_dt0, 0, core_edge, core_edge);
    add_alone(t + 112, 0, core_edge, -1);
    add_alone(written_max() - urange(520, 900), 0, core_edge, -1);
    wait_idle();

    // one sector restarted alone, the other three at full scale
    t = written_max() + 24;
    plant_range(t, 64, 192, 255);
    for (int k = 0; k < SECTORS; k++) begin
      planted_sums(t, 0, -1, k, sum_a, sum_b);
      expect_sum("hot window without one sector", sum_a, 65536, 1 << 20);
    end
    marked = urange(0, 3);
    fe_reset_alone(marked, 4);
    wait_time_base(t + 80);
    for (int n = 0; n < 3; n++)
      add_alone(t + 16 * n, 0, core_edge, -1);
    add_pair(t + 48, zero_dt7, 0, core_edge, core_edge);
    wait_idle();
    fe_joint_restart(40.0, 4);
    live_traffic(8, 200, 10, 30);
    wait_idle();

    // every case reached
    $display("full scale: %0d pairs with one record at full scale (%0d at dt 0), %0d at 65534, %0d expired right after lane A at full scale, %0d misaligned at full scale (sector %0d restarted)",
             pairs_one_full_scale, pairs_dt0_full_scale_b, below_full_scale, expired_after_full_scale,
             misaligned_full_scale, marked);
    missed = "";
    if (full_scale_saturated[0] == 0)
      missed = {missed, " lane A saturated,"};
    if (full_scale_exact[0] == 0)
      missed = {missed, " lane A at 65535,"};
    if (full_scale_saturated[1] == 0)
      missed = {missed, " lane B saturated,"};
    if (full_scale_exact[1] == 0)
      missed = {missed, " lane B at 65535,"};
    if (below_full_scale == 0)
      missed = {missed, " 65534 at status 0,"};
    if (pairs_one_full_scale < 3 || pairs_dt0_full_scale_b == 0)
      missed = {missed, " pair with one record at full scale,"};
    if (expired_after_full_scale == 0)
      missed = {missed, " expired after full scale,"};
    if (misaligned_full_scale < 3)
      missed = {missed, " misaligned at full scale,"};
    if (missed != "")
      fail($sformatf("full-scale cases not reached:%s", missed));
  endtask

  // EXPIRY INSIDE A LANE
  // A descriptor that expires after its acceptance and before its first read leaves through its energy lane, whose
  // record select must then form the expired record. In lane B the write time can pass B's expiry between its join
  // and its first read only when the least advanced sector leaves the live set, so that record is misaligned too.
  task automatic merge_lane_expiry();
    string missed;
    for (int round = 0; round < 4; round++)
      lane_a_expiry(round % 2 == 0);
    for (int round = 0; round < 2; round++)
      lane_b_expiry();

    $display("expired inside a lane: %0d in lane A (%0d at full scale, %0d below), %0d in lane B",
             lane_a_full_scale + lane_a_below, lane_a_full_scale, lane_a_below, lane_b_expired);
    missed = "";
    if (lane_a_full_scale == 0)
      missed = {missed, " lane A at full scale,"};
    if (lane_a_below == 0)
      missed = {missed, " lane A below full scale,"};
    if (lane_b_expired == 0)
      missed = {missed, " lane B,"};
    if (missed != "")
      fail($sformatf("expiry cases inside a lane not reached:%s", missed));
  endtask

  // The trigger is busy while a backlog of electrons alone fills the FIFO. The last head taken is one accepted in the
  // look-ahead cycle of the stream before it, and it cannot open its own look-ahead cycle until the trigger frees a
  // slot. The next descriptor waits at the port and is taken in that look-ahead cycle, so its acceptance shows that
  // the held head was read only after the trigger became ready, by which time its age is past 496.
  task automatic lane_a_expiry(input bit hot);
    entry_c held, behind;
    logic [19:0] sum_a, sum_b;
    longint first, ready_edge;
    int count;

    // windows hot or cold, written before the backlog is offered
    wait_idle();
    first = written_max() + 24;
    plant_range(first, 208, hot ? 192 : 0, hot ? 255 : 60);
    wait_time_base(first + 220);

    // backlog with the trigger busy
    ready_mode = READY_LOW;
    for (int n = 0; n < 20; n++)
      add_alone(first + 10 * n, 0, core_edge, -1);
    count = -1;
    while (count != accepted_q.size()) begin
      count = accepted_q.size();
      repeat (100) @(posedge clk_core);
    end
    held = accepted_q[accepted_q.size() - 1];
    behind = offer_q.size() > 0 ? offer_q[0] : null;
    if (behind == null || !held.deferred || expiry_class(held, held.accept_edge) != EXP_NO) begin
      fail($sformatf("bench: no head held behind the full FIFO (%0d accepted, %0d waiting)", accepted_q.size(),
                     offer_q.size()));
      ready_mode = READY_HIGH;
      wait_idle();
      return;
    end
    held.lane_expired = 1;

    // trigger ready once the held head has expired
    while (written_min() - held.t_abs <= EXPIRY_AGE + AGE_MARGIN + 2)
      @(posedge clk_core);
    ready_edge = core_edge + 1;
    ready_mode = READY_HIGH;
    wait_idle();

    if (behind.accept_edge <= ready_edge) begin
      fail($sformatf("bench: t=%0d was taken at edge %0d, before the trigger was ready at edge %0d",
                     behind.desc.time_, behind.accept_edge, ready_edge));
      return;
    end
    planted_sums(held.t_abs, 0, -1, -1, sum_a, sum_b);
    if (held.got == predictor.expired_record(held.desc)) begin
      if (sum_a >= 20'd65535)
        lane_a_full_scale++;
      else
        lane_a_below++;
    end
  endtask

  // One sector falls LAG_SAMPLES behind the others and is the least advanced. Its clock then stops right before a
  // pair at time difference 7 is offered, with B's first sample 470 to 480 samples old by that sector and over 500 by
  // the others. The sector leaves the live set DROP_EDGES after its last write, between B's join and B's first read,
  // so the least advanced write time jumps ahead and B expires inside lane B while A is already being read.
  task automatic lane_b_expiry();
    entry_c head, partner;
    longint last_write, t, drop;
    int lagging;

    wait_idle();
    wait_time_base(600);
    lagging = urange(0, SECTORS - 1);
    fe_running[lagging] = 0;
    sector_event();
    wait_samples(LAG_SAMPLES);
    fe_running[lagging] = 1;
    sector_event();
    wait_samples(20);

    // clock stopped after a write, pair offered behind it
    @(posedge clk_fe[lagging]);
    #1;
    fe_running[lagging] = 0;
    sector_event();
    last_write = core_edge + 1;
    t = w_abs[lagging] - 478;
    add_pair(t, loaded_for_dt(7), 0, last_write + OFFER_EDGES, last_write + OFFER_EDGES);
    head = plan_q[plan_q.size() - 2];
    partner = plan_q[plan_q.size() - 1];
    head.forced_expired = 0;
    partner.lane_expired = 1;
    wait_idle();

    // B joined, and the drop lies between its join and its first read
    drop = last_write + DROP_EDGES;
    if (head.got.merged !== 1'b1 || partner.accept_edge != head.accept_edge + 1)
      fail($sformatf("bench: t=%0d did not join t=%0d (record %s)", partner.desc.time_, head.desc.time_,
                     record_text(head.got)));
    else if (drop < head.accept_edge + 3 || drop > head.accept_edge + 9)
      fail($sformatf("bench: sector %0d left the live set at edge %0d, outside edges %0d to %0d", lagging, drop,
                     head.accept_edge + 3, head.accept_edge + 9));
    else if (partner.got == predictor.expired_record(partner.desc))
      lane_b_expired++;

    // back in step
    fe_running[lagging] = 1;
    sector_event();
    fe_joint_restart(40.0, 4);
  endtask

  task automatic test_live();
    longint t;
    hot_per_256 = 6;
    invalid_per_1024 = 10;
    configure(1, 4);

    // backlog first, then traffic that waits for its samples
    wait_samples(260);
    backlog_traffic(24, 40, -1);
    wait_idle();
    live_traffic(written_max() + 8, written_max() + 2600, 10, 35);
    wait_idle();

    // A written pair, a written head taken while the pair is still read, and one whose samples are still to come.
    // The last is taken in the head's look-ahead cycle, so its stream waits in the queue for its own samples.
    for (int round = 0; round < 24; round++) begin
      wait_idle();
      t = written_min();
      add_pair(t - 60, loaded_for_dt(7), 0, core_edge, core_edge);
      add_alone(t - 20, 0, core_edge, -1);
      add_alone(t + urange(0, 6), 0, core_edge, -1);
    end
    wait_idle();
    for (int bin = 0; bin < 8; bin++)
      if (live_bins[bin] == 0)
        fail($sformatf("no record had its last sample written in eighth %0d of the clk_core cycle", bin));
    $display("write phase of the latency start, by eighth of clk_core: %p", live_bins);
  endtask

  task automatic test_fe_reset_phase();
    hot_per_256 = 4;
    invalid_per_1024 = 10;
    configure(1, 2);
    live_traffic(written_max() + 8, written_max() + 300, 10, 30);
    wait_idle();

    // released together, then at random phases over up to four cycles
    for (int round = 0; round < 5; round++) begin
      fe_joint_restart(round == 0 ? 0.0 : 100.0 * ureal(), 4 + urange(0, 3));
      live_traffic(8, 260, 10, 30);
      wait_idle();
      wait_samples(260);
      backlog_traffic(16, 30, -1);
      wait_idle();
    end
  endtask

  task automatic test_fe_stop();
    hot_per_256 = 4;
    invalid_per_1024 = 10;
    configure(1, 2);
    live_traffic(written_max() + 8, written_max() + 2500, 10, 30);

    // each clock stopped for a while, then one domain reset alone
    wait_samples(300);
    fe_running[1] = 0;
    sector_event();
    wait_samples(200);
    fe_running[1] = 1;
    sector_event();
    wait_samples(300);
    fe_running[3] = 0;
    sector_event();
    wait_samples(40);
    fe_running[3] = 1;
    sector_event();
    wait_samples(300);
    for (int k = 0; k < SECTORS; k += 2) begin
      fe_running[k] = 0;
      sector_event();
      wait_samples(120);
      fe_running[k] = 1;
      sector_event();
      wait_samples(250);
    end
    fe_reset_alone(2, 4);
    wait_idle();

    // realigned
    fe_joint_restart(50.0, 4);
    live_traffic(8, 300, 10, 30);
    wait_idle();
  endtask

  task automatic test_backpressure();
    longint t;
    hot_per_256 = 4;
    invalid_per_1024 = 10;
    configure(1, 2);
    live_traffic(written_max() + 8, written_max() + 300, 10, 30);
    wait_idle();

    // trigger busy for more than 4096 samples while descriptors keep coming, with stalls of three lengths
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_LOW;
      live_traffic(written_max() + 8, written_max() + 4200, 40 - 6 * round, 30);
      wait_samples(4250 - 700 * round);
      ready_mode = READY_HIGH;
      wait_idle();
    end

    // windows offered already expired, between fresh ones
    for (int round = 0; round < 6; round++) begin
      t = written_max() - urange(520, 900);
      add_alone(t, 0, core_edge, -1);
      t = written_max() - urange(40, 200);
      add_alone(t, 0, core_edge, -1);
      add_pair(t + 8, any_loaded(), 0, core_edge, core_edge);
      wait_idle();
    end
    live_traffic(written_max() + 8, written_max() + 300, 10, 30);
    wait_idle();
    if (records_expired < 20)
      fail($sformatf("only %0d expired records", records_expired));
  endtask

  task automatic test_cfg_reset();
    top_cfg_t top;
    ring_image_t image;
    hot_per_256 = 4;
    invalid_per_1024 = 10;

    // first update writes one weight entry
    image = random_image();
    image.top.weight_write = 1;
    image.top.weight_addr = 8'(3 * 32 + 16);
    image.top.weight_data = 16'(next_random());
    load_image(image);
    note_weight(3 * 32 + 16);
    live_traffic(written_max() + 8, written_max() + 200, 10, 30);
    wait_idle();

    // clk_cfg reset alone after one update, with a strobe and shifts while it is held
    live_traffic(written_max() + 8, written_max() + 300, 10, 30);
    wait_samples(80);
    fork
      cfg_reset_alone(6);
      begin
        @(negedge clk_cfg);
        @(negedge clk_cfg);
        ring_shift = 1;
        ring_in = 1;
        @(negedge clk_cfg);
        ring_shift = 0;
        ring_update = 1;
        @(negedge clk_cfg);
        ring_update = 0;
      end
    join
    wait_idle();
    if (cfg_image.size() != 2)
      fail("bench: unexpected update count");

    // second update through the top segment, then the reset again
    top = image.top;
    top.weight_addr = 8'(6 * 32 + 14);
    top.weight_data = 16'(next_random());
    top.deficit = 16'(urange(0, 3000));
    top.scale = 8'(urange(48, 255));
    load_top(top);
    note_weight(6 * 32 + 14);
    live_traffic(written_max() + 8, written_max() + 400, 10, 40);
    wait_samples(150);
    cfg_reset_alone(4);
    wait_idle();
    live_traffic(written_max() + 8, written_max() + 200, 10, 40);
    wait_idle();
    if (cfg_min != cfg_image.size() - 1)
      fail($sformatf("records ended on configuration %0d of %0d", cfg_min, cfg_image.size() - 1));
  endtask

  task automatic test_domain_reset();
    top_cfg_t top;
    int ok_before, misaligned_before, marked_before, expired_before;
    hot_per_256 = 4;
    invalid_per_1024 = 10;
    configure(1, 2);

    // clk_core alone, a descriptor waiting at the port as it ends
    live_traffic(written_max() + 8, written_max() + 400, 8, 30);
    wait_samples(150);
    core_reset_alone(6);
    wait_idle();
    wait_samples(20);
    fork
      core_reset_alone(5);
      begin
        repeat (3) @(posedge clk_core);
        add_alone(written_max() - 30, 0, core_edge, -1);
      end
    join
    wait_idle();

    // clk_cfg alone, shifting from the first cycle after it ends
    live_traffic(written_max() + 8, written_max() + 400, 8, 30);
    wait_samples(100);
    cfg_reset_alone(5);
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    top = cfg_image[cfg_image.size() - 1].top;
    top.deficit = 16'(urange(0, 3000));
    top.scale = 8'(urange(48, 255));
    load_top(top);
    wait_idle();
    live_traffic(written_max() + 8, written_max() + 150, 8, 30);
    wait_idle();

    // One sector alone in mid-turn, where its write time of 0 is far behind the others. Traffic runs on while it
    // is marked, with windows offered already expired. Sector 3 then restarts alone as well, so only sectors 0
    // and 1 give W, and the joint restart brings back ok records.
    if ((written_max() & 4095) < 1000 || (written_max() & 4095) > 1400)
      wait_turn(1400);
    $display("sector 2 restarts alone at sample %0d of the turn", written_max() & 4095);
    live_traffic(written_max() + 8, written_max() + 700, 10, 30);
    wait_samples(60);
    fe_reset_alone(2, 4);
    misaligned_before = records_misaligned;
    marked_before = latency_marked;
    expired_before = records_expired;
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      add_alone(written_max() - urange(520, 900), 0, core_edge, -1);
      add_alone(written_max() - urange(40, 200), 0, core_edge, -1);
      wait_idle();
    end
    live_traffic(written_max() + 8, written_max() + 500, 10, 30);
    wait_samples(40);
    fe_reset_alone(3, 4);
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      add_alone(written_max() - urange(520, 900), 0, core_edge, -1);
      add_alone(written_max() - urange(40, 200), 0, core_edge, -1);
      wait_idle();
    end
    $display("sectors marked: %0d misaligned records, %0d timed, %0d expired", records_misaligned - misaligned_before,
             latency_marked - marked_before, records_expired - expired_before);
    if (records_misaligned - misaligned_before < 80 || latency_marked - marked_before < 40 ||
        records_expired - expired_before < 6)
      fail("too few records checked while a sector was marked");
    fe_joint_restart(60.0, 4);
    ok_before = records_ok;
    live_traffic(8, 300, 10, 30);
    wait_idle();
    if (records_ok - ok_before < 10)
      fail($sformatf("only %0d ok records after the joint restart", records_ok - ok_before));

    // each sample domain alone, the first near the end of a turn where the restarted sector runs ahead
    wait_turn(3800);
    for (int k = 0; k < SECTORS; k++) begin
      live_traffic(written_max() + 8, written_max() + 300, 10, 30);
      wait_samples(60);
      fe_reset_alone(k, 4);
      wait_idle();
      fe_joint_restart(60.0, 4);
      live_traffic(8, 300, 10, 30);
      wait_idle();
    end
  endtask

  task automatic test_min_reset();
    top_cfg_t top;
    real start_at;
    hot_per_256 = 4;
    invalid_per_1024 = 10;
    configure(1, 2);

    // each reset alone at its minimum
    live_traffic(written_max() + 8, written_max() + 600, 8, 30);
    wait_samples(100);
    core_reset_alone(4);
    wait_samples(100);
    cfg_reset_alone(4);
    wait_samples(100);
    fe_reset_alone(urange(0, 3), 4);
    wait_idle();
    fe_joint_restart(40.0, 4);
    live_traffic(8, 200, 10, 30);
    wait_idle();

    // clk_core reset in each cycle of the update crossing into clk_core
    for (int offset = 0; offset < 6; offset++) begin
      top = cfg_image[cfg_image.size() - 1].top;
      top.deficit = 16'(urange(0, 3000));
      load_top(top);
      #(cfg_period / 2.0 + offset * core_period + ureal() * 2.0);
      core_reset_assert();
      repeat (4) @(posedge clk_core);
      #(core_period / 4.0);
      core_reset_release();
      live_traffic(written_max() + 8, written_max() + 60, 10, 30);
      wait_idle();
    end

    // clk_cfg reset in each cycle of the same crossing
    for (int offset = 0; offset < 5; offset++) begin
      top = cfg_image[cfg_image.size() - 1].top;
      top.scale = 8'(urange(48, 255));
      ring_send(RING_BITS'(top), TOP_BITS);
      @(negedge clk_cfg);
      ring_update = 1;
      @(posedge clk_cfg);
      #(offset * core_period + 1.0);
      rst_cfg_n = 0;
      shadow = '0;
      ring_update = 0;
      repeat (4) @(posedge clk_cfg);
      #(cfg_period / 4.0);
      rst_cfg_n = 1;
      live_traffic(written_max() + 8, written_max() + 60, 10, 30);
      wait_idle();
    end

    // clk_core reset in each cycle of the restart crossing
    for (int offset = -2; offset < 4; offset++) begin
      fork
        fe_joint_restart(20.0 * ureal(), 4);
        begin
          wait (board_start_req[0] && board_start_req[1] && board_start_req[2] && board_start_req[3] &&
                rst_fe_n == 4'hf);
          start_at = board_start_at[0];
          #(start_at - $realtime + offset * core_period);
          core_reset_assert();
          repeat (4) @(posedge clk_core);
          #(core_period / 4.0);
          core_reset_release();
        end
      join
      live_traffic(8, 120, 10, 30);
      wait_idle();
    end

    // Everything together at the minimum, mid-traffic, from whatever state it finds. The time base is then far
    // enough into its turn that a stale W would expire the first descriptors of the new one.
    wait_turn(1300);
    live_traffic(written_max() + 8, written_max() + 300, 8, 30);
    wait_samples(120);
    all_resets(1);
    live_traffic(8, 120, 10, 0);
    wait_idle();
    configure(1, 0);
    live_traffic(written_max() + 8, written_max() + 200, 10, 30);
    wait_idle();

    min_reset_weight_write();
  endtask

  task automatic test_config_traffic();
    top_cfg_t top;
    ring_image_t image;
    int index;
    hot_per_256 = 4;
    invalid_per_1024 = 10;
    configure(0, 0);
    index = 3 * 32 + 16;
    load_weight(index, 16'(next_random()));
    load_image(random_image());

    // a full pass shifted during traffic, then its update
    live_traffic(written_max() + 8, written_max() + 2700, 6, 50);
    image = random_image();
    ring_send(image, RING_BITS);
    wait_samples(urange(0, 20));
    ring_strobe();

    // a weight write to an entry in use, and a strobe during a shift
    wait_samples(100);
    top = cfg_image[cfg_image.size() - 1].top;
    top.weight_write = 1;
    top.weight_addr = 8'(index);
    top.weight_data = 16'(next_random());
    ring_send(RING_BITS'(top), TOP_BITS);
    @(negedge clk_cfg);
    ring_shift = 1;
    ring_update = 1;
    @(negedge clk_cfg);
    ring_shift = 0;
    ring_update = 0;
    ring_strobe();

    // Updates a few clk_cfg cycles apart are outside the contract while windows are in flight, so they are made
    // with the engine idle.
    wait_idle();
    for (int n = 0; n < 3; n++) begin
      ring_send({RING_BITS{1'b1}}, 1);
      ring_strobe();
    end
    live_traffic(written_max() + 8, written_max() + 100, 6, 50);
    wait_idle();
    if (cfg_min != cfg_image.size() - 1)
      fail($sformatf("records ended on configuration %0d of %0d", cfg_min, cfg_image.size() - 1));
  endtask

  task automatic test_backlog();
    longint t;
    int dt;
    hot_per_256 = 6;
    invalid_per_1024 = 10;
    configure(2, 4);
    wait_samples(260);

    for (int round = 0; round < 24; round++) begin
      wait_idle();
      wait_samples(40);
      t = written_max() - urange(120, 240);
      case (round % 4)
        0: begin
          add_pair(t, loaded_for_dt(7), 0, core_edge, core_edge);
          add_alone(t + 7 + urange(0, 8), 0, core_edge, -1);
        end
        1: begin
          add_pair(t, loaded_for_dt(7), 0, core_edge, core_edge);
          add_pair(t + 7 + urange(0, 8), loaded_for_dt(urange(4, 7)), 0, core_edge, core_edge);
        end
        2: begin
          dt = urange(0, 7);
          add_pair(t, loaded_for_dt(dt), 0, core_edge, core_edge);
          add_pair(t + dt + urange(0, 7), loaded_for_dt(7), 0, core_edge, core_edge);
          add_pair(t + dt + 30, loaded_for_dt(urange(0, 7)), 0, core_edge, core_edge);
        end
        default: begin
          add_alone(t, 0, core_edge, -1);
          add_pair(t + urange(8, 12), loaded_for_dt(urange(0, 7)), 0, core_edge, core_edge);
          add_alone(last_planned() + urange(0, 7), 0, core_edge, -1);
        end
      endcase
    end
    wait_idle();
    for (int round = 0; round < 4; round++) begin
      wait_samples(200);
      backlog_traffic(24, 50, -1);
      wait_idle();
    end
  endtask

  task automatic test_core_reset_marks();
    hot_per_256 = 4;
    invalid_per_1024 = 10;
    configure(1, 2);

    // a descriptor that expires while held at the port
    live_traffic(written_max() + 8, written_max() + 200, 10, 30);
    wait_idle();
    ready_mode = READY_LOW;
    for (int n = 0; n < 24; n++)
      add_alone(written_max() - 60 + 8 * n, 0, core_edge, -1);
    wait_samples(700);
    ready_mode = READY_HIGH;
    wait_idle();
    if (records_expired == 0)
      fail("no descriptor expired at the port");

    // a sector reset alone near the end of a turn, then clk_core alone: the sector stays marked
    wait_turn(3800);
    live_traffic(written_max() + 8, written_max() + 250, 10, 30);
    wait_samples(40);
    fe_reset_alone(1, 4);
    wait_samples(60);
    core_reset_alone(8);
    wait_idle();
    live_traffic(written_max() + 8, written_max() + 120, 10, 30);
    wait_idle();
    fe_joint_restart(40.0, 4);
    live_traffic(8, 250, 10, 30);
    wait_idle();

    // a sector reset entirely inside a clk_core reset
    wait_samples(200);
    live_traffic(written_max() + 8, written_max() + 150, 10, 30);
    wait_samples(30);
    @(posedge clk_core);
    #(core_period / 4.0);
    core_reset_assert();
    fe_reset_alone(2, 4);
    repeat (4) @(posedge clk_core);
    #(core_period / 4.0);
    core_reset_release();
    wait_idle();
    live_traffic(written_max() + 8, written_max() + 120, 10, 30);
    wait_idle();
    fe_joint_restart(40.0, 4);
    live_traffic(8, 250, 10, 30);
    wait_idle();

    core_reset_held_head();
  endtask

  // HEAD AFTER A CLK_CORE RESET
  // A head waits at the port for its samples while rst_core_n is pulsed at its minimum. The span from frame t-2 at
  // the first sample port to frame t+10 at the last is cut into one slot per clk_core cycle or less, and each pair
  // takes its release at a new phase in the next slot, so the releases cover the whole span whatever the board
  // phases. The partner is held about one crossing before the contract's deadline.
  task automatic core_reset_held_head();
    entry_c head, partner;
    record_t record_a, record_b;
    real first_at, last_at, step, release_at, phase, position;
    longint t, release_edge;
    int slot, releases, fewest;
    string missing, moment;

    // entries at time difference 7, then a configuration
    wait_idle();
    load_weight(7 * 32 + 16, 16'(next_random()));
    load_weight(7 * 32 + urange(17, 22), 16'(next_random()));
    load_weight(7 * 32 + urange(10, 15), 16'(next_random()));
    load_image(random_image());

    // The boards share one period, so every pair sees the same span.
    releases = int'($ceil((frame_at_ports(12, 1) - frame_at_ports(0, 0)) / core_period));
    fewest = 1000;
    for (int pair = 0; pair < releases; pair++) begin
      wait_idle();
      t = written_max() + 20;
      first_at = frame_at_ports(t - 2, 0);
      last_at = frame_at_ports(t + 10, 1);
      step = (last_at - first_at) / real'(releases);
      phase = real'(pair) * 0.618034;
      phase -= $floor(phase);
      release_at = first_at + (real'(pair) + phase) * step;

      // A release within 50 ps of a clk_core edge would leave the edge count to the simulator's event order.
      phase = (release_at - 1.0) / core_period;
      phase = (phase - $floor(phase)) * core_period;
      if (phase < 0.05 || phase > core_period - 0.05)
        release_at += 0.1;
      position = (release_at - frame_at_ports(t, 0)) / fe_period[0];
      moment = $sformatf("frame t%s%0.2f at the first port", position < 0.0 ? "-" : "+",
                         position < 0.0 ? -position : position);

      // A offered 14 crossings ahead, B once sample t+5 is written
      add_pair(t, loaded_for_dt(7), 1, t - 14, t + 6);
      head = plan_q[plan_q.size() - 2];
      partner = plan_q[plan_q.size() - 1];

      // reset, with tag_ready low until the 11th edge after the release
      #(release_at - 4.0 * core_period - $realtime);
      core_reset_assert();
      release_edge = core_edge;
      fork
        begin
          #(4.0 * core_period);
          core_reset_release();
          release_edge = core_edge;
        end
        begin
          #0.1;
          if (tag_ready !== 1'b0)
            fail($sformatf("tag_ready %b as rst_core_n is asserted", tag_ready));
          forever begin
            @(negedge clk_core);
            if (rst_core_n === 1'b1 && core_edge >= release_edge + 11)
              break;
            if (tag_ready !== 1'b0 && rst_core_n === 1'b1) begin
              fail($sformatf("tag_ready %b after edge %0d, %0d edges after the release of rst_core_n", tag_ready,
                             core_edge, core_edge - release_edge));
              break;
            end
            if (tag_ready !== 1'b0)
              fail($sformatf("tag_ready %b during rst_core_n", tag_ready));
          end
        end
      join

      // sample t+9 written in every sector by the accepting edge
      while (head.accept_edge < 0 || core_edge < head.accept_edge)
        @(negedge clk_core);
      slot = int'((head.t_abs + 9) % STORE);
      missing = "";
      for (int k = 0; k < SECTORS; k++)
        if (store_tag[k][slot] != tag_of(head.epoch, head.t_abs + 9) || wr_edge[k][slot] > head.accept_edge)
          missing = {missing, $sformatf(" %0d", k)};
      if (missing != "")
        fail($sformatf("t=%0d accepted at edge %0d, %0d edges after rst_core_n was released (at %s), before sample %0d was written in sector%s",
                       head.desc.time_, head.accept_edge, head.accept_edge - release_edge, moment,
                       (head.t_abs + 9) & 4095, missing));
      if (head.accept_edge - release_edge < fewest)
        fewest = int'(head.accept_edge - release_edge);
      wait_idle();

      // partner taken in the look-ahead cycle, both records as the model gives them
      if (partner.accept_edge != head.accept_edge + 1)
        fail($sformatf("t=%0d accepted at edge %0d, not in the look-ahead cycle of t=%0d accepted at edge %0d",
                       partner.desc.time_, partner.accept_edge, head.desc.time_, head.accept_edge));
      predict(head.t_abs, head.desc, partner.desc, 1, record_a, record_b);
      if (head.got !== record_a || partner.got !== record_b)
        fail($sformatf("pair t=%0d, t=%0d after a release at %s: records %s and %s, the model gives %s and %s",
                       head.desc.time_, partner.desc.time_, moment, record_text(head.got), record_text(partner.got),
                       record_text(record_a), record_text(record_b)));
    end
    $display("clk_core reset ahead of a head: %0d pairs, fewest edges from the release to the head's acceptance %0d",
             releases, fewest);
  endtask

  // WEIGHT WRITE BEFORE A CLK_CORE RESET
  // Every update writes a fresh weight into entry {dt, 16} and moves the deficit threshold to the other end of its
  // range. rst_core_n is then asserted at its minimum, from k clk_core cycles after the update strobe. A pair on the
  // entry must split with the new weight under the new threshold, and a pair on the entry next to it must still read
  // the value that it was given first.
  task automatic min_reset_weight_write();
    ring_image_t image;
    sector_cfg_t unit;
    entry_c head, partner, near_head, near_partner;
    record_t record_a, record_b, stale_a, stale_b;
    logic [15:0] given [$];             // weights of the entry, the first written before round 0
    longint t, near;
    int dt, index, neighbour, match, span;

    // both entries
    wait_idle();
    dt = urange(0, 7);
    index = dt * 32 + 16;
    neighbour = index + 1;
    given.push_back(16'(urange(30000, 34000)));
    load_weight(index, given[0]);
    load_weight(neighbour, 16'(urange(2048, 63488)));

    // Every update shifts the top segment and sector 0 alone, which gets unit gains and taps and no noise threshold.
    // The windows are planted in sector 0 with bytes of 64 to 255 and zeros elsewhere, so the other sectors count
    // nothing whatever the shifts leave in them. E is then the plain byte sum of a window, 32640 at most, so A's flag
    // differs between the two ends of the threshold range, and the shared bytes (1024 or more) tell the weights apart.
    for (int c = 0; c < CELLS; c++) begin
      unit.gain[c] = 9'd256;
      unit.threshold[c] = 9'd0;
    end
    for (int j = 0; j < TAPS; j++)
      unit.tap[j] = 9'd256;
    image = cfg_image[cfg_image.size() - 1];
    image.sector[0] = unit;
    image.top.scale = 8'd255;
    image.top.deficit = 16'(urange(65300, 65535));
    image.top.weight_write = 0;
    ring_send(image, TOP_BITS + SECTOR_BITS);
    ring_strobe();

    // first round without an update, then k = 0 to 12
    for (int k = -1; k <= 12; k++) begin
      wait_idle();
      if (k >= 0) begin
        // Weights of alternate rounds lie at opposite ends of the range and 1024 apart within an end, so that the
        // split tells every earlier weight apart.
        given.push_back(16'((k % 2 == 0 ? 49152 : 2048) + 1024 * k + urange(0, 511)));
        image = cfg_image[cfg_image.size() - 1];
        image.sector[0] = unit;
        image.top.weight_write = 1;
        image.top.weight_addr = 8'(index);
        image.top.weight_data = given[given.size() - 1];
        image.top.deficit = 16'(k % 2 == 0 ? urange(0, 500) : urange(65300, 65535));
        ring_send(image, TOP_BITS + SECTOR_BITS);

        // strobe at clk_cfg edge E, rst_core_n from k clk_core cycles after it
        @(negedge clk_cfg);
        ring_update = 1;
        @(posedge clk_cfg);
        fork
          begin
            @(negedge clk_cfg);
            ring_update = 0;
          end
          begin
            #(k * core_period + 0.1);
            core_reset_assert();
            #(4.0 * core_period);
            core_reset_release();
          end
        join
        note_weight(index);
        repeat (SETTLE) @(posedge clk_core);
      end

      // both pairs' windows, planted ahead of the boards
      t = written_max() + 24;
      near = t + dt + urange(8, 16);
      span = int'(near + dt + 8 - t);
      plant_range(t, span, 64, 255);
      for (int sector = 1; sector < SECTORS; sector++)
        for (int j = 0; j < span; j++)
          planted[plant_key(tag_epoch, sector, t + j)] = '0;
      wait_time_base(t + span + 10);

      // A's expectation at the top of the range (65264 once scaled) sets its flag under the low threshold only.
      add_pair(t, index, 0, core_edge, core_edge);
      head = plan_q[plan_q.size() - 2];
      partner = plan_q[plan_q.size() - 1];
      head.desc.expected = 12'd4095;
      partner.desc.expected = 12'(urange(2048, 4095));
      add_pair(near, neighbour, 0, core_edge, core_edge);
      near_head = plan_q[plan_q.size() - 2];
      near_partner = plan_q[plan_q.size() - 1];
      wait_idle();

      // entry just written, with the new threshold
      predict(t, head.desc, partner.desc, 1, record_a, record_b);
      match = -1;
      for (int i = 0; i + 1 < given.size(); i++) begin
        predict_under(t, head.desc, partner.desc, 1, cfg_image[cfg_image.size() - 1], given[i], stale_a, stale_b);
        if (stale_a == record_a && stale_b == record_b)
          fail($sformatf("bench: k=%0d, weights %0d and %0d give the same records", k, given[i], weight_now[index]));
        if (head.got === stale_a && partner.got === stale_b)
          match = i;
      end
      if (head.got !== record_a || partner.got !== record_b)
        fail($sformatf("k=%0d: pair t=%0d, t=%0d on entry %0d gave %s and %s, expected %s and %s with weight %0d%s", k,
                       head.desc.time_, partner.desc.time_, index, record_text(head.got), record_text(partner.got),
                       record_text(record_a), record_text(record_b), weight_now[index],
                       match < 0 ? "" : $sformatf(", which is the split with weight %0d, written %s", given[match],
                       match == 0 ? "before round 0" : $sformatf("in round %0d", match - 1))));
      if (k >= 0) begin
        image = cfg_image[cfg_image.size() - 1];
        image.top.deficit = cfg_image[cfg_image.size() - 2].top.deficit;
        predict_under(t, head.desc, partner.desc, 1, image, weight_now[index], stale_a, stale_b);
        if (stale_a.flag == record_a.flag)
          fail($sformatf("bench: k=%0d, the flag of t=%0d is the same under both thresholds", k, head.desc.time_));
      end

      // entry next to it, written once before the first round
      predict(near_head.t_abs, near_head.desc, near_partner.desc, 1, record_a, record_b);
      if (near_head.got !== record_a || near_partner.got !== record_b)
        fail($sformatf("k=%0d: pair t=%0d, t=%0d on entry %0d gave %s and %s, expected %s and %s with weight %0d", k,
                       near_head.desc.time_, near_partner.desc.time_, neighbour, record_text(near_head.got),
                       record_text(near_partner.got), record_text(record_a), record_text(record_b),
                       weight_now[neighbour]));
    end
    $display("weight write ahead of a clk_core reset: entry %0d, %0d rounds, weights %p", index, given.size() - 1,
             given);
  endtask

  // RUN
  task automatic read_settings();
    real value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    cfg_period = (test_name == "cfg_reset") ? 100.0 : 40.0;
    if ($value$plusargs("cfg_ns=%f", value))
      cfg_period = value;
    rng_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (rng_state == 0)
      rng_state = 1;
    cfg_phase = 2.0 + 10.0 * ureal();
    for (int k = 0; k < SECTORS; k++) begin
      fe_period[k] = (test_name == "live" || test_name == "core_reset_marks") ? 25.1 : 25.0;
      fe_phase[k] = 1.0 + 24.0 * ureal();
    end

    // The live run keeps three boards within 1 ns, so that the last sector to write sweeps every phase against
    // clk_core as the clocks drift. Sector 2 starts almost a sample behind and runs slower, so the arbiter must
    // wait for a sector that is a few samples behind the others.
    if (test_name == "live") begin
      for (int k = 1; k < SECTORS; k++)
        fe_phase[k] = fe_phase[0] + ureal();
      fe_phase[2] = fe_phase[0] + 20.0 + ureal();
      fe_period[2] = 25.13;
    end

    // The core reset marks run keeps the four boards within 2 ns, so that for most of each crossing no write time
    // moves and the release of rst_core_n can fall before any live flag is back.
    if (test_name == "core_reset_marks")
      for (int k = 1; k < SECTORS; k++)
        fe_phase[k] = fe_phase[0] + 2.0 * ureal();
    time_limit_us = 3000.0;
  endtask

  task automatic init_bench();
    clk_core = 0;
    clk_cfg = 0;
    clk_fe = '0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_fe_n = '0;
    tag_valid = 0;
    tag_desc = '0;
    trig_ready = 0;
    fe_valid = '0;
    ring_in = 0;
    ring_shift = 0;
    ring_update = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_edge = 0;
    core_edge_time = 0;
    core_in_reset = 0;
    core_reset_edge = 0;
    bench_live = 0;
    tag_epoch = 0;
    joint_epoch = -1;
    private_epoch = 1000;
    good = 0;
    paced = 0;
    last_w_min = 0;
    serial_count = 0;
    chain_broken = 0;
    ready_mode = READY_HIGH;
    ready_high_pct = 100;
    last_ready_low = 0;
    record_offered = 0;
    offered_record = '0;
    progress_edge = 0;
    port_wait = 0;
    shadow = '0;
    ring_known = 0;
    cfg_active = 2'b00;
    cfg_floor = 0;
    cfg_min = 0;
    errors = 0;
    records_checked = 0;
    records_ok = 0;
    records_misaligned = 0;
    records_expired = 0;
    records_merged = 0;
    records_flagged = 0;
    records_full_scale = 0;
    below_full_scale = 0;
    pairs_one_full_scale = 0;
    pairs_dt0_full_scale_b = 0;
    expired_after_full_scale = 0;
    misaligned_full_scale = 0;
    lane_a_full_scale = 0;
    lane_a_below = 0;
    lane_b_expired = 0;
    last_full_scale_a = 0;
    records_lost = 0;
    records_dropped = 0;
    latency_worst = 0;
    latency_count = 0;
    latency_marked = 0;
    guard_least = 1000000;
    hot_per_256 = 4;
    invalid_per_1024 = 10;
    for (int k = 0; k < SECTORS; k++) begin
      fe_data[k] = '0;
      fe_running[k] = 1;
      board_active[k] = 0;
      board_start_req[k] = 0;
      board_start_at[k] = 0.0;
      board_epoch[k] = 0;
      board_aligned[k] = 0;
      board_next[k] = 0;
      presented[k] = 0;
      presented_time[k] = 0;
      presented_at[k] = 0.0;
      cap_pending[k] = 0;
      cap_time[k] = 0;
      cap_word[k] = '0;
      write_pending[k] = 0;
      write_time[k] = 0;
      write_word[k] = '0;
      sector_running[k] = 0;
      w_abs[k] = 0;
      for (int slot = 0; slot < STORE; slot++) begin
        store[k][slot] = '0;
        store_tag[k][slot] = -1;
        wr_edge[k][slot] = 0;
        wr_bin[k][slot] = 0;
      end
    end
    for (int slot = 0; slot < HISTORY; slot++) begin
      hist_w[slot] = 0;
      hist_good[slot] = 0;
      hist_paced[slot] = 0;
      hist_epoch[slot] = -1;
      hist_w_max[slot] = 0;
      hist_joint[slot] = 0;
    end
    for (int index = 0; index < 256; index++) begin
      weight_min[index] = 0;
      weight_now[index] = '0;
      weight_loaded[index] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      merged_by_dt[i] = 0;
      live_bins[i] = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      full_scale_saturated[lane] = 0;
      full_scale_exact[lane] = 0;
    end
    predictor = new();
  endtask

  task automatic finish_run();
    real mean;
    longint cycles, intervals;
    wait_idle();
    $display("records %0d: ok %0d, misaligned %0d, expired %0d, merged %0d, flagged %0d, full scale %0d, lost in resets %0d",
             records_checked, records_ok, records_misaligned, records_expired, records_merged, records_flagged,
             records_full_scale, records_lost);
    $display("full scale in lane A: %0d saturated, %0d at exactly 65535; in lane B: %0d saturated, %0d at exactly 65535",
             full_scale_saturated[0], full_scale_exact[0], full_scale_saturated[1], full_scale_exact[1]);
    $display("configuration updates %0d, weight writes %0d, latency measured on %0d records, %0d descriptors too old to offer",
             cfg_image.size() - 1, wh_index.size(), latency_count, records_dropped);
    $display("latency measured on %0d records with a sector marked", latency_marked);
    $display("fewest edges from the write of sample t+9 to its head's record: %0d", guard_least);
    if (records_ok == 0)
      fail("no record was checked exactly");
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (burst_count.size() > 0) begin
      cycles = 0;
      intervals = 0;
      foreach (burst_count[i])
        if (burst_count[i] > 1) begin
          cycles += burst_last[i] - burst_first[i];
          intervals += burst_count[i] - 1;
        end
      mean = intervals > 0 ? real'(cycles) / real'(intervals) : 0.0;
      if (intervals == 0)
        fail("no isolated electrons were timed");
      $display("FIGURE electron_cycles %0.2f", mean);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    init_bench();
    read_settings();
    $display("test %s seed %0d clk_core %0.3f ns clk_cfg %0.1f ns clk_fe %0.3f ns, phases %0.2f %0.2f %0.2f %0.2f ns",
             test_name, seed, core_period, cfg_period, fe_period[0], fe_phase[0], fe_phase[1], fe_phase[2], fe_phase[3]);
    fork
      core_clock();
      cfg_clock();
      fe_clock(0);
      fe_clock(1);
      fe_clock(2);
      fe_clock(3);
    join_none
    model_self_check();

    // Registers that power up at 0 behind a synchronized reset never see it fall, so every reset is released once
    // before the checked power-up sequence. The resets are first held with the synchronizers bypassed, as in scan.
    test_mode = 1;
    repeat (3) @(posedge clk_cfg);
    test_mode = 0;
    @(posedge clk_cfg);
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_fe_n = '1;
    repeat (3) @(posedge clk_cfg);
    all_resets(test_name == "min_reset");
    case (test_name)
      "workload": test_workload();
      "merge": test_merge();
      "live": test_live();
      "fe_reset_phase": test_fe_reset_phase();
      "fe_stop": test_fe_stop();
      "backpressure": test_backpressure();
      "cfg_reset": test_cfg_reset();
      "domain_reset": test_domain_reset();
      "min_reset": test_min_reset();
      "config_traffic": test_config_traffic();
      "backlog": test_backlog();
      "core_reset_marks": test_core_reset_marks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Ends a run that hangs, whatever it waits for.
  initial begin
    #1;
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run still going after %0.0f us", time_limit_us);
    $finish;
  end

endmodule
