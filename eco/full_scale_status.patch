diff -ruN -x build pristine/model/edt_model_pkg.sv work/model/edt_model_pkg.sv
--- pristine/model/edt_model_pkg.sv	2026-12-24 15:22:29.155614419 +0000
+++ work/model/edt_model_pkg.sv	2026-12-24 15:27:00.862447153 +0000
@@ -15,6 +15,7 @@
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_EXPIRED = 2'd1;
   localparam logic [1:0] STATUS_MISALIGNED = 2'd2;
+  localparam logic [1:0] STATUS_FULL_SCALE = 2'd3;    // first sent by release 2.1
 
   // CONFIGURATION IMAGES
   typedef struct packed {
@@ -141,11 +142,15 @@
     return (value > 20'd65535) ? 16'hffff : value[15:0];
   endfunction
 
-  // Share is w for electron A and 65536 - w for electron B.
-  function automatic logic [15:0] split_energy(input logic [18:0] excl, input logic [18:0] shared, input logic [16:0] share);
+  // Share is w for electron A and 65536 - w for electron B. The sum is below 2^19 and is not yet saturated.
+  function automatic logic [19:0] split_sum(input logic [18:0] excl, input logic [18:0] shared, input logic [16:0] share);
     logic [35:0] product;
     product = 36'(shared) * 36'(share);
-    return saturate(20'(excl) + 20'(product[35:16]));
+    return 20'(excl) + 20'(product[35:16]);
+  endfunction
+
+  function automatic logic [15:0] split_energy(input logic [18:0] excl, input logic [18:0] shared, input logic [16:0] share);
+    return saturate(split_sum(excl, shared, share));
   endfunction
 
   function automatic logic [15:0] scaled_expectation(input logic [11:0] expected, input logic [7:0] scale);
@@ -154,6 +159,13 @@
     return product[19:4];
   endfunction
 
+  // Status of a record that is neither expired nor misaligned.
+  function automatic logic [1:0] measured_status(input logic [15:0] energy);
+    return (energy == 16'hffff) ? STATUS_FULL_SCALE : STATUS_OK;
+  endfunction
+
+  // The flag is cleared by the status alone. At full scale the compare cannot be true, but the model does not
+  // depend on that.
   function automatic logic deficit_flag(input logic [1:0] status, input logic [15:0] scaled, input logic [15:0] energy,
                                         input logic [15:0] deficit);
     return status == STATUS_OK && 17'(scaled) > 17'(energy) + 17'(deficit);
@@ -211,16 +223,16 @@
       return rec;
     endfunction
 
-    // Records of one stream read from its first sample. Frames[k][j] is sample a.time_ + j of sector k.
-    function void stream_records(input stream_frames_t frames, input ring_image_t cfg, input logic [15:0] weight,
-                                 input descriptor_t a, input descriptor_t b, input bit merged,
-                                 output record_t record_a, output record_t record_b);
+    // Energies of one stream before saturation, read from its first sample. Frames[k][j] is sample a.time_ + j of
+    // sector k.
+    function void stream_sums(input stream_frames_t frames, input ring_image_t cfg, input logic [15:0] weight,
+                              input descriptor_t a, input descriptor_t b, input bit merged,
+                              output logic [19:0] sum_a, output logic [19:0] sum_b);
       logic [12:0] sums [MAX_SPAN];
       lane_sums_t lanes;
       logic [18:0] excl_a, shared_a, excl_b, shared_b;
       logic [11:0] offset;
       int dt;
-      logic [15:0] energy_a, energy_b;
 
       offset = b.time_ - a.time_;
       dt = merged ? int'(offset) : 0;
@@ -242,24 +254,36 @@
 
       // weight split
       if (merged) begin
-        energy_a = split_energy(excl_a, shared_a, 17'(weight));
-        energy_b = split_energy(excl_b, shared_b, 17'h10000 - 17'(weight));
+        sum_a = split_sum(excl_a, shared_a, 17'(weight));
+        sum_b = split_sum(excl_b, shared_b, 17'h10000 - 17'(weight));
       end else begin
-        energy_a = saturate(20'(excl_a));
-        energy_b = '0;
+        sum_a = 20'(excl_a);
+        sum_b = '0;
       end
+    endfunction
+
+    function void stream_records(input stream_frames_t frames, input ring_image_t cfg, input logic [15:0] weight,
+                                 input descriptor_t a, input descriptor_t b, input bit merged,
+                                 output record_t record_a, output record_t record_b);
+      logic [19:0] sum_a, sum_b;
+      logic [15:0] energy_a, energy_b;
+
+      stream_sums(frames, cfg, weight, a, b, merged, sum_a, sum_b);
+      energy_a = saturate(sum_a);
+      energy_b = merged ? saturate(sum_b) : 16'd0;
 
-      // deficit and packing
-      record_a.status = STATUS_OK;
+      // status, deficit and packing
+      record_a.status = measured_status(energy_a);
       record_a.merged = merged;
       record_a.time_ = a.time_;
       record_a.energy = energy_a;
-      record_a.flag = deficit_flag(STATUS_OK, scaled_expectation(a.expected, cfg.top.scale), energy_a, cfg.top.deficit);
-      record_b.status = STATUS_OK;
+      record_a.flag = deficit_flag(record_a.status, scaled_expectation(a.expected, cfg.top.scale), energy_a,
+                                   cfg.top.deficit);
+      record_b.status = merged ? measured_status(energy_b) : STATUS_OK;
       record_b.merged = merged;
       record_b.time_ = b.time_;
       record_b.energy = energy_b;
-      record_b.flag = merged && deficit_flag(STATUS_OK, scaled_expectation(b.expected, cfg.top.scale), energy_b,
+      record_b.flag = merged && deficit_flag(record_b.status, scaled_expectation(b.expected, cfg.top.scale), energy_b,
                                              cfg.top.deficit);
     endfunction
   endclass
diff -ruN -x build pristine/rtl/edt_energy_lane.sv work/rtl/edt_energy_lane.sv
--- pristine/rtl/edt_energy_lane.sv	2026-12-24 15:22:29.154790146 +0000
+++ work/rtl/edt_energy_lane.sv	2026-12-24 15:22:32.030990468 +0000
@@ -295,15 +295,20 @@
   // STAGE 14: DEFICIT COMPARE
   // The record goes straight into the output stage, so this stage has no register of its own.
   logic        deficit;
+  logic        full_scale;
   logic [1:0]  status;
 
   assign deficit = ({1'b0, expected} > ({1'b0, energy_total} + {1'b0, threshold}));
+  assign full_scale = (energy_total == 16'hFFFF);
 
+  // A full-scale energy never sets the deficit flag, because the scaled expectation is at most 65535.
   always_comb begin
     if (energy_expired) begin
       status = 2'd1;
     end else if (energy_misaligned) begin
       status = 2'd2;
+    end else if (full_scale) begin
+      status = 2'd3;
     end else begin
       status = 2'd0;
     end
diff -ruN -x build pristine/tb/edt_tb.sv work/tb/edt_tb.sv
--- pristine/tb/edt_tb.sv	2026-12-24 15:22:29.155773237 +0000
+++ work/tb/edt_tb.sv	2026-12-24 16:09:53.272182676 +0000
@@ -106,6 +106,7 @@
     int accept_class;             // expiry class at acceptance
     bit joined;
     bit deferred;                 // head taken in the look-ahead cycle of the stream before it
+    bit full_scale;               // its record was checked at status 3
 
     function new();
       accept_edge = -1;
@@ -211,7 +212,7 @@
   int records_expired;
   int records_merged;
   int records_flagged;
-  int records_saturated;
+  int records_full_scale;
   int records_lost;
   int records_dropped;
   int latency_worst;
@@ -223,6 +224,14 @@
   longint burst_last [$];
   int burst_count [$];
   int live_bins [8];
+  int full_scale_saturated [2];        // lane A, lane B
+  int full_scale_exact [2];
+  int below_full_scale;
+  int pairs_one_full_scale;
+  int pairs_dt0_full_scale_b;
+  int expired_after_full_scale;
+  int misaligned_full_scale;
+  bit last_full_scale_a;
 
   // REPORTING
   function automatic void fail(input string message);
@@ -269,9 +278,18 @@
     return z ^ (z >> 31);
   endfunction
 
+  // PLANTED FRAMES
+  // A frame planted at a sample time of a time base replaces the random one, so that a window can be given an exact
+  // energy. It is planted before its board presents it.
+  logic [127:0] planted [longint];
+
+  function automatic longint plant_key(input int epoch, input int sector, input longint n);
+    return (tag_of(epoch, n) << 2) | longint'(sector);
+  endfunction
+
   function automatic bit frame_valid(input int epoch, input int sector, input longint n);
     logic [63:0] h;
-    if (n == 0)
+    if (n == 0 || planted.exists(plant_key(epoch, sector, n)))
       return 1;
     h = mix64({16'(seed), 16'(epoch), 4'(sector), 28'(n)} ^ 64'h5a5a_0000_0000_5a5a);
     return int'(h[9:0]) >= invalid_per_1024;
@@ -281,6 +299,8 @@
     logic [63:0] hot;
     logic [127:0] word;
     logic [7:0] value;
+    if (planted.exists(plant_key(epoch, sector, n)))
+      return planted[plant_key(epoch, sector, n)];
     hot = mix64({16'(seed), 16'(epoch), 32'(n >> 4)} ^ 64'h1234_0000_0000_0000);
     word = {mix64({16'(seed), 16'(epoch), 4'(sector), 28'(n)} ^ 64'hffff_0000_ffff_0000),
             mix64({16'(seed), 16'(epoch), 4'(sector), 28'(n)})};
@@ -710,6 +730,13 @@
     records_checked++;
     progress_edge = at_edge;
 
+    // full-scale rules, whatever status the record should have
+    if (got.status == STATUS_FULL_SCALE && (got.energy != 16'hffff || got.flag))
+      fail($sformatf("t=%0d full-scale record %s needs E 65535 and flag 0", e.desc.time_, record_text(got)));
+    if (got.status == STATUS_OK && got.energy == 16'hffff)
+      fail($sformatf("t=%0d record %s has E 65535 at status 0, where status 3 is expected", e.desc.time_,
+                     record_text(got)));
+
     // expiry, from the age unless the electron joined a partner
     joined = e.join_pred == 1;
     if (e.forced_expired >= 0)
@@ -743,10 +770,15 @@
       if (got != predictor.expired_record(e.desc))
         fail($sformatf("t=%0d expected an expired record, got %s", e.desc.time_, record_text(got)));
       records_expired++;
+      if (last_full_scale_a)
+        expired_after_full_scale++;
+      last_full_scale_a = 0;
       return;
     end
     cls = status_class(e, at_edge);
-    if (got.status == STATUS_OK && cls != CLASS_MIS) begin
+    e.full_scale = got.status == STATUS_FULL_SCALE;
+    last_full_scale_a = e.full_scale && !joined;
+    if ((got.status == STATUS_OK || got.status == STATUS_FULL_SCALE) && cls != CLASS_MIS) begin
       head = joined ? e.partner : e;
       other = joined ? e.desc : (merged ? next.desc : '0);
       if (head == null) begin
@@ -756,10 +788,17 @@
       exact_check(e, head, other, merged, joined, got, at_edge);
       if (!joined)
         check_guard(e, at_edge);
+      if (joined && head.full_scale != e.full_scale) begin
+        pairs_one_full_scale++;
+        if (e.desc.time_ == head.desc.time_ && e.full_scale)
+          pairs_dt0_full_scale_b++;
+      end
       records_ok++;
     end else if (got.status == STATUS_MISALIGNED && cls != CLASS_OK) begin
       if (got.flag || got.merged != merged || got.time_ != e.desc.time_)
         fail($sformatf("t=%0d misaligned record %s, expected flag 0 merged %0d", e.desc.time_, record_text(got), merged));
+      if (!merged && aligned_at_full_scale(e))
+        misaligned_full_scale++;
       records_misaligned++;
     end else
       fail($sformatf("t=%0d status %0d where the sector state allows %s", e.desc.time_, got.status,
@@ -768,8 +807,8 @@
       records_merged++;
     if (got.flag)
       records_flagged++;
-    if (got.energy == 16'hffff && got.status == STATUS_OK)
-      records_saturated++;
+    if (got.status == STATUS_FULL_SCALE)
+      records_full_scale++;
     measure_latency(e, got, at_edge);
   endfunction
 
@@ -804,6 +843,7 @@
     logic [15:0] weight;
     longint look_ahead;
     bit matched;
+    logic [19:0] sum_a, sum_b, sum;
 
     dt = merged ? int'(12'(other.time_ - head.desc.time_)) : 0;
     if (!fetch_window(head, joined ? dt : 0, (joined ? dt : 0) + 7, frames, missing)) begin
@@ -859,6 +899,7 @@
         want = joined ? record_b : record_a;
         if (want == got && !matched) begin
           matched = 1;
+          predictor.stream_sums(frames, cfg_image[v], weight, head.desc, other, merged, sum_a, sum_b);
           head.exact_done = 1;
           head.cfg_version = v;
           head.weight_choice = choices[c];
@@ -881,8 +922,32 @@
                      e.accept_edge, record_text(want), lo, hi, merged ? $sformatf(", weight entry %0d", index) : "",
                      record_text(got), other_match));
     end
-    else if (merged)
-      merged_by_dt[dt]++;
+    else begin
+      if (merged)
+        merged_by_dt[dt]++;
+      sum = joined ? sum_b : sum_a;
+      if (sum == 20'd65535)
+        full_scale_exact[joined]++;
+      else if (sum > 20'd65535)
+        full_scale_saturated[joined]++;
+      else if (sum == 20'd65534)
+        below_full_scale++;
+    end
+  endfunction
+
+  // The window of an electron read alone, from the sectors of its own time base only. Any sector on another time
+  // base adds to the energy, so a sum at full scale here puts the record at full scale.
+  function automatic bit aligned_at_full_scale(input entry_c e);
+    stream_frames_t frames;
+    logic [19:0] sum_a, sum_b;
+    int slot;
+    for (int k = 0; k < SECTORS; k++)
+      for (int j = 0; j < MAX_SPAN; j++) begin
+        slot = int'((e.t_abs + j) % STORE);
+        frames[k][j] = (j < TAPS && store_tag[k][slot] == tag_of(e.epoch, e.t_abs + j)) ? store[k][slot] : '0;
+      end
+    predictor.stream_sums(frames, cfg_image[cfg_image.size() - 1], 16'h0, e.desc, '0, 0, sum_a, sum_b);
+    return sum_a >= 20'd65535;
   endfunction
 
   // STREAM START
@@ -1198,6 +1263,68 @@
     ring_image(random_image());
   endtask
 
+  // FULL-SCALE WINDOWS
+  // Bytes of samples first to first + count - 1 in every sector, from low to high.
+  function automatic void plant_range(input longint first, input int count, input int low, input int high);
+    logic [127:0] word;
+    for (int k = 0; k < SECTORS; k++)
+      for (int j = 0; j < count; j++) begin
+        for (int c = 0; c < CELLS; c++)
+          word[8*c +: 8] = 8'(urange(low, high));
+        planted[plant_key(tag_epoch, k, first + j)] = word;
+      end
+  endfunction
+
+  // The same bytes spread around their mean, adding up to total.
+  function automatic void plant_total(input longint first, input int count, input int total);
+    int value [];
+    int cells, from, to, step;
+    logic [127:0] word;
+    cells = count * SECTORS * CELLS;
+    value = new[cells];
+    for (int n = 0; n < cells; n++)
+      value[n] = total / cells + (n < total % cells ? 1 : 0);
+    for (int n = 0; n < 4 * cells; n++) begin
+      from = urange(0, cells - 1);
+      to = urange(0, cells - 1);
+      step = urange(0, 40);
+      if (step > value[from])
+        step = value[from];
+      if (step > 255 - value[to])
+        step = 255 - value[to];
+      value[from] -= step;
+      value[to] += step;
+    end
+    for (int k = 0; k < SECTORS; k++)
+      for (int j = 0; j < count; j++) begin
+        for (int c = 0; c < CELLS; c++)
+          word[8*c +: 8] = 8'(value[(k * count + j) * CELLS + c]);
+        planted[plant_key(tag_epoch, k, first + j)] = word;
+      end
+  endfunction
+
+  // Energies of a planted stream before saturation, under the present configuration. Index is the pair's weight
+  // entry, or -1 for an electron alone, and sector skip reads as zero.
+  function automatic void planted_sums(input longint t_a, input int dt, input int index, input int skip,
+                                       output logic [19:0] sum_a, output logic [19:0] sum_b);
+    stream_frames_t frames;
+    descriptor_t a, b;
+    for (int k = 0; k < SECTORS; k++)
+      for (int j = 0; j < MAX_SPAN; j++)
+        frames[k][j] = (k == skip) ? '0 : frame_written(tag_epoch, k, t_a + j);
+    a = '0;
+    a.time_ = t_a[11:0];
+    b = '0;
+    b.time_ = 12'(t_a + dt);
+    predictor.stream_sums(frames, cfg_image[cfg_image.size() - 1], index >= 0 ? weight_now[index] : 16'h0, a, b,
+                          index >= 0, sum_a, sum_b);
+  endfunction
+
+  function automatic void expect_sum(input string what, input logic [19:0] sum, input int low, input int high);
+    if (int'(sum) < low || int'(sum) > high)
+      fail($sformatf("bench: %s sums to %0d before saturation, outside %0d to %0d", what, sum, low, high));
+  endfunction
+
   // TRAFFIC
   function automatic entry_c make_entry(input longint t_abs, input logic [11:0] expected);
     entry_c e;
@@ -1517,6 +1644,10 @@
     if (scaled_expectation(12'd1000, 8'd40) != 16'd2500 || !deficit_flag(STATUS_OK, 16'd2501, 16'd2000, 16'd500) ||
         deficit_flag(STATUS_OK, 16'd2500, 16'd2000, 16'd500) || deficit_flag(STATUS_MISALIGNED, 16'd9000, 16'd0, 16'd0))
       fail("model: deficit flag");
+    if (measured_status(16'hffff) != STATUS_FULL_SCALE || measured_status(16'hfffe) != STATUS_OK ||
+        split_sum(19'd65535, 19'd0, 17'd0) != 20'd65535 || split_sum(19'd60000, 19'd20000, 17'h10000) != 20'd80000 ||
+        split_energy(19'd60000, 19'd20000, 17'h10000) != 16'hffff || deficit_flag(STATUS_FULL_SCALE, 16'd9000, 16'd0, 16'd0))
+      fail("model: full scale");
     if (!age_expired(12'd1497, 12'd1000) || age_expired(12'd1496, 12'd1000) || age_expired(12'd10, 12'd50) ||
         !sample_written(12'd5, 12'd4095) || sample_written(12'd1000, 12'd1000))
       fail("model: expiry");
@@ -1627,6 +1758,134 @@
     for (dt = 0; dt < 8; dt++)
       if (merged_by_dt[dt] < 4)
         fail($sformatf("only %0d merged records checked exactly at dt %0d", merged_by_dt[dt], dt));
+
+    merge_full_scale();
+  endtask
+
+  // Windows planted at the top of the energy range, judged against the model like every other record. The status
+  // priority is tested with an expired record right behind one at full scale, and with a sector on a time base of
+  // its own under windows that the other three already put at full scale.
+  task automatic merge_full_scale();
+    ring_image_t image;
+    logic [19:0] sum_a, sum_b;
+    longint t, first;
+    int zero_dt7, zero_dt0, split_dt7, marked;
+    string missed;
+
+    // weight entries before the image, since a top-only update moves the sector segments
+    wait_idle();
+    zero_dt7 = 7 * 32 + 23;
+    zero_dt0 = 0 * 32 + 23;
+    split_dt7 = 7 * 32 + 24;
+    load_weight(zero_dt7, 16'h0);
+    load_weight(zero_dt0, 16'h0);
+    load_weight(split_dt7, 16'(urange(4096, 61440)));
+
+    // Unit gains and taps with no noise threshold make E the plain sum of the bytes of the window (512 for an
+    // electron alone), so E can be set to 65535 without saturating.
+    image = random_image();
+    for (int k = 0; k < SECTORS; k++) begin
+      for (int c = 0; c < CELLS; c++) begin
+        image.sector[k].gain[c] = 9'd256;
+        image.sector[k].threshold[c] = 9'd0;
+      end
+      for (int j = 0; j < TAPS; j++)
+        image.sector[k].tap[j] = 9'd256;
+    end
+
+    // The largest scale brings the expectation nearest to full scale (65264 at most), so flags still occur.
+    image.top.scale = 8'd255;
+    load_image(image);
+
+    // windows 16 samples apart, planted ahead of the boards
+    first = written_max() + 24;
+    t = first;
+    plant_range(t, 8, 192, 255);
+    plant_total(t + 16, 8, 65535);
+    plant_total(t + 32, 8, 65534);
+    plant_total(t + 48, 7, 65535);
+    plant_total(t + 55, 8, 65535);
+    plant_range(t + 64, 7, 192, 255);
+    plant_range(t + 71, 8, 0, 40);
+    plant_range(t + 80, 8, 0, 40);
+    plant_range(t + 88, 7, 192, 255);
+    plant_range(t + 96, 8, 192, 255);
+    plant_range(t + 112, 8, 192, 255);
+
+    // what the model makes of them
+    planted_sums(t, 0, -1, -1, sum_a, sum_b);
+    expect_sum("hot window", sum_a, 65536, 1 << 20);
+    planted_sums(t + 16, 0, -1, -1, sum_a, sum_b);
+    expect_sum("exact window", sum_a, 65535, 65535);
+    planted_sums(t + 32, 0, -1, -1, sum_a, sum_b);
+    expect_sum("window below full scale", sum_a, 65534, 65534);
+    planted_sums(t + 48, 7, zero_dt7, -1, sum_a, sum_b);
+    expect_sum("exact pair A", sum_a, 65535, 65535);
+    expect_sum("exact pair B", sum_b, 65535, 65535);
+    planted_sums(t + 64, 7, split_dt7, -1, sum_a, sum_b);
+    expect_sum("hot A", sum_a, 65536, 1 << 20);
+    expect_sum("cold B", sum_b, 0, 65534);
+    planted_sums(t + 80, 7, split_dt7, -1, sum_a, sum_b);
+    expect_sum("cold A", sum_a, 0, 65534);
+    expect_sum("hot B", sum_b, 65536, 1 << 20);
+    planted_sums(t + 96, 0, zero_dt0, -1, sum_a, sum_b);
+    expect_sum("dt 0 A", sum_a, 0, 0);
+    expect_sum("dt 0 B", sum_b, 65536, 1 << 20);
+
+    // offered from backlog, the last alone at full scale followed by an expired one
+    wait_time_base(first + 140);
+    add_alone(t, 0, core_edge, -1);
+    add_alone(t + 16, 0, core_edge, -1);
+    add_alone(t + 32, 0, core_edge, -1);
+    add_pair(t + 48, zero_dt7, 0, core_edge, core_edge);
+    add_pair(t + 64, split_dt7, 0, core_edge, core_edge);
+    add_pair(t + 80, split_dt7, 0, core_edge, core_edge);
+    add_pair(t + 96, zero_dt0, 0, core_edge, core_edge);
+    add_alone(t + 112, 0, core_edge, -1);
+    add_alone(written_max() - urange(520, 900), 0, core_edge, -1);
+    wait_idle();
+
+    // one sector restarted alone, the other three at full scale
+    t = written_max() + 24;
+    plant_range(t, 64, 192, 255);
+    for (int k = 0; k < SECTORS; k++) begin
+      planted_sums(t, 0, -1, k, sum_a, sum_b);
+      expect_sum("hot window without one sector", sum_a, 65536, 1 << 20);
+    end
+    marked = urange(0, 3);
+    fe_reset_alone(marked, 4);
+    wait_time_base(t + 80);
+    for (int n = 0; n < 3; n++)
+      add_alone(t + 16 * n, 0, core_edge, -1);
+    add_pair(t + 48, zero_dt7, 0, core_edge, core_edge);
+    wait_idle();
+    fe_joint_restart(40.0, 4);
+    live_traffic(8, 200, 10, 30);
+    wait_idle();
+
+    // every case reached
+    $display("full scale: %0d pairs with one record at full scale (%0d at dt 0), %0d at 65534, %0d expired right after lane A at full scale, %0d misaligned at full scale (sector %0d restarted)",
+             pairs_one_full_scale, pairs_dt0_full_scale_b, below_full_scale, expired_after_full_scale,
+             misaligned_full_scale, marked);
+    missed = "";
+    if (full_scale_saturated[0] == 0)
+      missed = {missed, " lane A saturated,"};
+    if (full_scale_exact[0] == 0)
+      missed = {missed, " lane A at 65535,"};
+    if (full_scale_saturated[1] == 0)
+      missed = {missed, " lane B saturated,"};
+    if (full_scale_exact[1] == 0)
+      missed = {missed, " lane B at 65535,"};
+    if (below_full_scale == 0)
+      missed = {missed, " 65534 at status 0,"};
+    if (pairs_one_full_scale < 3 || pairs_dt0_full_scale_b == 0)
+      missed = {missed, " pair with one record at full scale,"};
+    if (expired_after_full_scale == 0)
+      missed = {missed, " expired after full scale,"};
+    if (misaligned_full_scale < 3)
+      missed = {missed, " misaligned at full scale,"};
+    if (missed != "")
+      fail($sformatf("full-scale cases not reached:%s", missed));
   endtask
 
   task automatic test_live();
@@ -2193,7 +2452,13 @@
     records_expired = 0;
     records_merged = 0;
     records_flagged = 0;
-    records_saturated = 0;
+    records_full_scale = 0;
+    below_full_scale = 0;
+    pairs_one_full_scale = 0;
+    pairs_dt0_full_scale_b = 0;
+    expired_after_full_scale = 0;
+    misaligned_full_scale = 0;
+    last_full_scale_a = 0;
     records_lost = 0;
     records_dropped = 0;
     latency_worst = 0;
@@ -2245,6 +2510,10 @@
       merged_by_dt[i] = 0;
       live_bins[i] = 0;
     end
+    for (int lane = 0; lane < 2; lane++) begin
+      full_scale_saturated[lane] = 0;
+      full_scale_exact[lane] = 0;
+    end
     predictor = new();
   endtask
 
@@ -2252,9 +2521,11 @@
     real mean;
     longint cycles, intervals;
     wait_idle();
-    $display("records %0d: ok %0d, misaligned %0d, expired %0d, merged %0d, flagged %0d, saturated %0d, lost in resets %0d",
+    $display("records %0d: ok %0d, misaligned %0d, expired %0d, merged %0d, flagged %0d, full scale %0d, lost in resets %0d",
              records_checked, records_ok, records_misaligned, records_expired, records_merged, records_flagged,
-             records_saturated, records_lost);
+             records_full_scale, records_lost);
+    $display("full scale in lane A: %0d saturated, %0d at exactly 65535; in lane B: %0d saturated, %0d at exactly 65535",
+             full_scale_saturated[0], full_scale_exact[0], full_scale_saturated[1], full_scale_exact[1]);
     $display("configuration updates %0d, weight writes %0d, latency measured on %0d records, %0d descriptors too old to offer",
              cfg_image.size() - 1, wh_index.size(), latency_count, records_dropped);
     $display("latency measured on %0d records with a sector marked", latency_marked);
