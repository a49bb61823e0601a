package edt_model_pkg;

  // SIZES
  localparam int CELLS = 16;
  localparam int SECTORS = 4;
  localparam int TAPS = 8;
  localparam int MAX_SPAN = 15;
  localparam int TOP_BITS = 49;
  localparam int SECTOR_BITS = 360;
  localparam int RING_BITS = TOP_BITS + SECTORS * SECTOR_BITS;
  localparam int EXPIRY_AGE = 496;
  localparam int LATENCY_BOUND = 32;

  // RECORD STATUS
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_EXPIRED = 2'd1;
  localparam logic [1:0] STATUS_MISALIGNED = 2'd2;
  localparam logic [1:0] STATUS_FULL_SCALE = 2'd3;    // first sent by release 2.1

  // CONFIGURATION IMAGES
  typedef struct packed {
    logic [TAPS-1:0][8:0] tap;
    logic [CELLS-1:0][8:0] threshold;
    logic [CELLS-1:0][8:0] gain;
  } sector_cfg_t;

  typedef struct packed {
    logic weight_write;
    logic [15:0] weight_data;
    logic [7:0] weight_addr;
    logic [7:0] scale;
    logic [15:0] deficit;
  } top_cfg_t;

  // Bit 1488 is the first bit shifted in, bit 0 the last.
  typedef struct packed {
    sector_cfg_t [SECTORS-1:0] sector;
    top_cfg_t top;
  } ring_image_t;

  typedef struct packed {
    logic [11:0] expected;
    logic [11:0] time_;
  } descriptor_t;

  typedef struct packed {
    logic flag;
    logic [1:0] status;
    logic merged;
    logic [11:0] time_;
    logic [15:0] energy;
  } record_t;

  typedef struct packed {
    logic [16:0] excl_a;
    logic [16:0] shared_a;
    logic [16:0] excl_b;
    logic [16:0] shared_b;
  } lane_sums_t;

  typedef logic [127:0] stream_frames_t [SECTORS][MAX_SPAN];

  // SECTOR ARITHMETIC

  // Both multipliers are truncated as in "A Flexible Implementation of High-Performance FIR Filter on Xilinx FPGAs",
  // section 3. The low 8 product bits are dropped outright, so the result is the exact quotient rounded down.
  function automatic logic [8:0] calibrate(input logic [7:0] energy, input logic [8:0] gain);
    logic [16:0] product;
    product = 17'(energy) * 17'(gain);
    return product[16:8];
  endfunction

  function automatic logic [8:0] cell_energy(input logic [7:0] energy, input logic [8:0] gain, input logic [8:0] threshold);
    logic [8:0] calibrated;
    calibrated = calibrate(energy, gain);
    return (calibrated < threshold) ? 9'd0 : calibrated;
  endfunction

  function automatic logic [12:0] sector_sum(input logic [127:0] frame, input sector_cfg_t cfg);
    logic [12:0] sum;
    sum = '0;
    for (int c = 0; c < CELLS; c++)
      sum += 13'(cell_energy(frame[8*c +: 8], cfg.gain[c], cfg.threshold[c]));
    return sum;
  endfunction

  function automatic logic [13:0] tap_product(input logic [12:0] sum, input logic [8:0] tap);
    logic [21:0] product;
    product = 22'(sum) * 22'(tap);
    return product[21:8];
  endfunction

  // Sums holds the sector sums of a stream from its first sample. Lane B starts dt samples later.
  function automatic lane_sums_t sector_lanes(input logic [12:0] sums [MAX_SPAN], input sector_cfg_t cfg, input int dt,
                                             input bit merged);
    lane_sums_t acc;
    logic [13:0] product;
    acc = '0;
    for (int k = 0; k < TAPS; k++) begin
      product = tap_product(sums[k], cfg.tap[k]);
      if (merged && k >= dt)
        acc.shared_a += 17'(product);
      else
        acc.excl_a += 17'(product);
    end
    if (merged)
      for (int k = 0; k < TAPS; k++) begin
        product = tap_product(sums[dt + k], cfg.tap[k]);
        if (dt + k < TAPS)
          acc.shared_b += 17'(product);
        else
          acc.excl_b += 17'(product);
      end
    return acc;
  endfunction

  // TOP ARITHMETIC
  function automatic int lead(input logic [11:0] value);
    for (int i = 11; i >= 0; i--)
      if (value[i])
        return i + 1;
    return 0;
  endfunction

  function automatic logic [4:0] ratio_code(input logic [11:0] expected_a, input logic [11:0] expected_b);
    int code;
    code = lead(expected_a) - lead(expected_b) + 16;
    if (code < 0)
      code = 0;
    if (code > 31)
      code = 31;
    return 5'(code);
  endfunction

  function automatic logic [7:0] weight_index(input descriptor_t a, input descriptor_t b);
    logic [11:0] dt;
    dt = b.time_ - a.time_;
    return {dt[2:0], ratio_code(a.expected, b.expected)};
  endfunction

  function automatic logic [15:0] saturate(input logic [19:0] value);
    return (value > 20'd65535) ? 16'hffff : value[15:0];
  endfunction

  // Share is w for electron A and 65536 - w for electron B. The sum is below 2^19 and is not yet saturated.
  function automatic logic [19:0] split_sum(input logic [18:0] excl, input logic [18:0] shared, input logic [16:0] share);
    logic [35:0] product;
    product = 36'(shared) * 36'(share);
    return 20'(excl) + 20'(product[35:16]);
  endfunction

  function automatic logic [15:0] split_energy(input logic [18:0] excl, input logic [18:0] shared, input logic [16:0] share);
    return saturate(split_sum(excl, shared, share));
  endfunction

  function automatic logic [15:0] scaled_expectation(input logic [11:0] expected, input logic [7:0] scale);
    logic [19:0] product;
    product = 20'(expected) * 20'(scale);
    return product[19:4];
  endfunction

  // Status of a record that is neither expired nor misaligned.
  function automatic logic [1:0] measured_status(input logic [15:0] energy);
    return (energy == 16'hffff) ? STATUS_FULL_SCALE : STATUS_OK;
  endfunction

  // The flag is cleared by the status alone. At full scale the compare cannot be true, but the model does not
  // depend on that.
  function automatic logic deficit_flag(input logic [1:0] status, input logic [15:0] scaled, input logic [15:0] energy,
                                        input logic [15:0] deficit);
    return status == STATUS_OK && 17'(scaled) > 17'(energy) + 17'(deficit);
  endfunction

  // ARBITER RULES
  function automatic bit sample_written(input logic [11:0] write_time, input logic [11:0] sample);
    logic [11:0] distance;
    distance = write_time - 12'd1 - sample;
    return distance < 12'd2048;
  endfunction

  // Only a written sample can expire. A descriptor held ahead of its samples has an age of 2048 or more modulo 4096.
  function automatic bit age_expired(input logic [11:0] write_time, input logic [11:0] sample);
    logic [11:0] age;
    age = write_time - sample;
    return age > 12'(EXPIRY_AGE) && sample_written(write_time, sample);
  endfunction

  function automatic bit can_join(input logic [11:0] head_time, input logic [11:0] time_);
    logic [11:0] dt;
    dt = time_ - head_time;
    return dt <= 12'd7;
  endfunction

  // STREAM PREDICTOR
  class edt_predictor;
    bit head_open;
    logic [11:0] head_time;

    function new();
      head_open = 0;
      head_time = '0;
    endfunction

    // Nothing accepted before a lost or restarted stream can take a partner.
    function void restart();
      head_open = 0;
    endfunction

    // Places the next accepted descriptor and returns 1 when it joins the open head.
    function bit place(input logic [11:0] time_, input bit expired);
      bit joined;
      joined = head_open && !expired && can_join(head_time, time_);
      head_open = !expired && !joined;
      head_time = time_;
      return joined;
    endfunction

    function record_t expired_record(input descriptor_t desc);
      record_t rec;
      rec = '0;
      rec.status = STATUS_EXPIRED;
      rec.time_ = desc.time_;
      return rec;
    endfunction

    // Energies of one stream before saturation, read from its first sample. Frames[k][j] is sample a.time_ + j of
    // sector k.
    function void stream_sums(input stream_frames_t frames, input ring_image_t cfg, input logic [15:0] weight,
                              input descriptor_t a, input descriptor_t b, input bit merged,
                              output logic [19:0] sum_a, output logic [19:0] sum_b);
      logic [12:0] sums [MAX_SPAN];
      lane_sums_t lanes;
      logic [18:0] excl_a, shared_a, excl_b, shared_b;
      logic [11:0] offset;
      int dt;

      offset = b.time_ - a.time_;
      dt = merged ? int'(offset) : 0;
      excl_a = '0;
      shared_a = '0;
      excl_b = '0;
      shared_b = '0;

      // four sectors
      for (int k = 0; k < SECTORS; k++) begin
        for (int j = 0; j < MAX_SPAN; j++)
          sums[j] = sector_sum(frames[k][j], cfg.sector[k]);
        lanes = sector_lanes(sums, cfg.sector[k], dt, merged);
        excl_a += 19'(lanes.excl_a);
        shared_a += 19'(lanes.shared_a);
        excl_b += 19'(lanes.excl_b);
        shared_b += 19'(lanes.shared_b);
      end

      // weight split
      if (merged) begin
        sum_a = split_sum(excl_a, shared_a, 17'(weight));
        sum_b = split_sum(excl_b, shared_b, 17'h10000 - 17'(weight));
      end else begin
        sum_a = 20'(excl_a);
        sum_b = '0;
      end
    endfunction

    function void stream_records(input stream_frames_t frames, input ring_image_t cfg, input logic [15:0] weight,
                                 input descriptor_t a, input descriptor_t b, input bit merged,
                                 output record_t record_a, output record_t record_b);
      logic [19:0] sum_a, sum_b;
      logic [15:0] energy_a, energy_b;

      stream_sums(frames, cfg, weight, a, b, merged, sum_a, sum_b);
      energy_a = saturate(sum_a);
      energy_b = merged ? saturate(sum_b) : 16'd0;

      // status, deficit and packing
      record_a.status = measured_status(energy_a);
      record_a.merged = merged;
      record_a.time_ = a.time_;
      record_a.energy = energy_a;
      record_a.flag = deficit_flag(record_a.status, scaled_expectation(a.expected, cfg.top.scale), energy_a,
                                   cfg.top.deficit);
      record_b.status = merged ? measured_status(energy_b) : STATUS_OK;
      record_b.merged = merged;
      record_b.time_ = b.time_;
      record_b.energy = energy_b;
      record_b.flag = merged && deficit_flag(record_b.status, scaled_expectation(b.expected, cfg.top.scale), energy_b,
                                             cfg.top.deficit);
    endfunction
  endclass

endpackage
