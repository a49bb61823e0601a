// Window arbiter: accepts descriptors, pairs overlapping electrons and issues sample reads to the sectors.
module edt_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // TAGGER
  input  logic        tag_valid,
  output logic        tag_ready,
  input  logic [23:0] tag_desc,

  // WRITE TIMES
  input  logic [47:0] sector_time,       // synchronized write time W of sector k in bits [12k+11:12k]
  input  logic [47:0] sector_time_q,     // the same, one cycle earlier
  input  logic [3:0]  sector_live,
  input  logic [3:0]  sector_live_q,     // the same, one cycle earlier
  input  logic [11:0] oldest_time,       // least advanced W of the live sectors, two cycles late
  input  logic        sector_bad,        // some sector not live or marked misaligned
  input  logic        live_valid,        // the live flags are valid, which they are not just after a reset

  // RECORD SLOTS
  input  logic [3:0]  slot_next,
  input  logic [4:0]  slot_free,
  output logic        alloc_valid,
  output logic        alloc_expired,
  output logic [11:0] alloc_time,

  // CONFIGURATION AND WEIGHT TABLE
  input  logic        load_pending,
  output logic        load_taken,
  output logic        weight_read,
  output logic [7:0]  weight_addr,
  input  logic [15:0] weight_data,

  // READ COMMAND
  output logic        rd_valid,
  output logic [8:0]  rd_addr,
  output logic        rd_a_valid,
  output logic [2:0]  rd_a_tap,
  output logic        rd_b_valid,
  output logic [2:0]  rd_b_tap,
  output logic        rd_load,

  // LANE JOBS
  output logic        job_a_valid,
  output logic [3:0]  job_a_slot,
  output logic [11:0] job_a_time,
  output logic [11:0] job_a_energy,
  output logic [16:0] job_a_factor,
  output logic        job_a_merged,
  output logic        job_a_expired,
  output logic        job_a_misaligned,
  output logic        job_a_load,
  output logic        job_b_valid,
  output logic [3:0]  job_b_slot,
  output logic [11:0] job_b_time,
  output logic [11:0] job_b_energy,
  output logic [16:0] job_b_factor,
  output logic        job_b_expired,
  output logic        job_b_misaligned
);

  // TESTS ON SAMPLE TIMES
  // Only a written sample can expire. Ages above 2048 belong to samples still to come, as in the written test.
  function automatic logic is_expired(input logic [11:0] now, input logic [11:0] sample);
    logic [11:0] age;
    age = now - sample;
    return (age > 12'd496) && (age <= 12'd2048);
  endfunction

  function automatic logic is_written(input logic [47:0] now, input logic [3:0] live, input logic [11:0] sample);
    logic ok;
    ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (live[k] && ((now[12*k +: 12] - 12'd1 - sample) >= 12'd2048)) begin
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  // A live sector's synchronized write time steps by at most one per cycle. A sample is therefore written
  // now when it was written a cycle ago or W has just reached the sample after it. The late partition
  // outputs then meet only a 12-bit equality test, and the subtraction runs on the registered copy.
  function automatic logic is_written_now(input logic [47:0] now, input logic [47:0] past, input logic [3:0] live,
                                          input logic [11:0] sample, input logic [11:0] sample_next);
    logic ok;
    ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (live[k] && ((past[12*k +: 12] - 12'd1 - sample) >= 12'd2048) && (now[12*k +: 12] != sample_next)) begin
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  function automatic logic [3:0] lead(input logic [11:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (value[i]) begin
        position = 4'(i + 1);
      end
    end
    return position;
  endfunction

  // PORT REGISTER
  // The offered descriptor is captured every cycle so that acceptance is decided from flops.
  logic        port_valid;
  logic [11:0] port_time;
  logic [11:0] port_energy;
  logic        port_expired;
  logic        port_live;
  logic        port_expired_now;
  logic [11:0] port_guard;
  logic [11:0] port_guard_next;

  logic        ready_look;                // tag_ready opens a look-ahead cycle
  logic        ready_head;                // tag_ready accepts a new stream head
  logic        accept;

  assign accept = tag_valid & tag_ready;
  assign port_live = port_valid & ~tag_ready;
  assign port_expired_now = port_expired | is_expired(oldest_time, port_time);
  assign port_guard = port_time + 12'd9;
  assign port_guard_next = port_time + 12'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_time <= '0;
      port_energy <= '0;
      port_expired <= 1'b0;
    end else begin
      port_valid <= tag_valid & ~tag_ready;
      port_time <= tag_desc[11:0];
      port_energy <= tag_desc[23:12];
      port_expired <= tag_valid & ~tag_ready & port_valid & port_expired_now;
    end
  end

  // STREAM STATE
  // next_*: the stream to start after the current one, queued_*: a head accepted in its look-ahead cycle
  logic        next_valid;
  logic        next_look_done;
  logic [11:0] next_time;
  logic [11:0] next_guard;
  logic [11:0] next_energy;
  logic [3:0]  next_slot;
  logic        next_expired;
  logic        next_has_b;
  logic [2:0]  next_dt;
  logic [11:0] next_time_b;
  logic [11:0] next_energy_b;
  logic [3:0]  next_slot_b;
  logic        next_expired_b;

  logic        queued_valid;
  logic [11:0] queued_time;
  logic [11:0] queued_guard;
  logic [11:0] queued_energy;
  logic [3:0]  queued_slot;
  logic        queued_expired;

  logic        look_valid;
  logic [11:0] look_time;
  logic [11:0] look_energy;
  logic        look_expired;

  logic        stream_active;
  logic [11:0] stream_sample;             // next sample to read
  logic [3:0]  stream_index;              // its position from the first sample of window A
  logic [3:0]  stream_last;
  logic [11:0] stream_end;
  logic [2:0]  stream_dt;
  logic        stream_has_b;
  logic [11:0] stream_time_a;
  logic [11:0] stream_time_b;
  logic [11:0] stream_energy_a;
  logic [11:0] stream_energy_b;
  logic [3:0]  stream_slot_a;
  logic [3:0]  stream_slot_b;
  logic        stream_expired_a;
  logic        stream_expired_b;
  logic        stream_misaligned_a;
  logic        stream_misaligned_b;
  logic        stream_load;
  logic        stream_weight_request;
  logic [15:0] stream_weight;
  logic        weight_wait;
  logic        weight_arrive;

  // LOOK-AHEAD CLASSIFICATION
  logic        look_expired_now;
  logic        next_expired_now;
  logic [11:0] look_distance;
  logic        look_join;
  logic        look_new;
  logic        look_drop;
  logic        head_open;                 // the last descriptor accepted can still take a partner
  logic        alloc_drop;                // an expired descriptor takes its slot at the next edge

  assign look_expired_now = look_expired | is_expired(oldest_time, look_time);
  assign next_expired_now = next_expired | is_expired(oldest_time, next_time);
  assign look_distance = look_time - next_time;
  assign look_join = look_valid & head_open & ~look_expired_now & ~next_expired_now & (look_distance < 12'd8);
  assign look_drop = look_valid & look_expired_now;
  assign look_new = look_valid & ~look_expired_now & ~look_join;

  // READ ISSUE
  logic        start_ready;
  logic [11:0] issue_sample;
  logic        issue;
  logic        take;
  logic        start_has_b;
  logic [2:0]  start_dt;
  logic [3:0]  start_last;
  logic [3:0]  issue_index;
  logic [2:0]  issue_dt;
  logic        issue_has_b;
  logic [2:0]  issue_b_index;
  logic        issue_a;
  logic        issue_b;

  assign start_ready = ~stream_active & next_valid & next_look_done;
  assign issue_sample = stream_active ? stream_sample : next_time;
  // The read issue fans out to the whole stream state, so it is decided from registered write times.
  // A sample is then read one cycle after the write time shows it, which only the partner's last read
  // of a live pair waits for.
  assign issue = (stream_active | start_ready) & is_written(sector_time_q, sector_live_q, issue_sample);
  assign take = issue & ~stream_active;

  assign start_has_b = next_has_b | look_join;
  assign start_dt = next_has_b ? next_dt : look_distance[2:0];
  assign start_last = start_has_b ? {1'b0, start_dt} + 4'd7 : 4'd7;

  assign issue_index = stream_active ? stream_index : 4'd0;
  assign issue_dt = stream_active ? stream_dt : start_dt;
  assign issue_has_b = stream_active ? stream_has_b : start_has_b;
  assign issue_b_index = issue_index[2:0] - issue_dt;
  assign issue_a = ~issue_index[3];
  assign issue_b = issue_has_b & (issue_index >= {1'b0, issue_dt});

  assign load_taken = take & load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr <= '0;
      rd_a_valid <= 1'b0;
      rd_a_tap <= '0;
      rd_b_valid <= 1'b0;
      rd_b_tap <= '0;
      rd_load <= 1'b0;
    end else begin
      rd_valid <= issue;
      rd_a_valid <= issue & issue_a;
      rd_b_valid <= issue & issue_b;
      rd_load <= load_taken;
      if (issue) begin
        rd_addr <= issue_sample[8:0];
        rd_a_tap <= issue_index[2:0];
        rd_b_tap <= issue_b_index;
      end
    end
  end

  // ACCEPTANCE
  // A new head needs its window written, its first read within 5 edges and slots for itself and a partner.
  // A queued head opens its own look-ahead cycle so that its first read follows two edges later.
  logic [3:0]  stream_left;
  logic        stream_end_written;
  logic [11:0] next_guard_next;
  logic        head_ok;
  logic        expired_ok;
  logic        look_open;
  logic        look_reserved;
  logic        accept_head;
  logic        accept_expired;

  assign stream_left = stream_last - stream_index;
  assign stream_end_written = is_written(sector_time_q, sector_live_q, stream_end);
  assign next_guard_next = next_guard + 12'd1;

  assign head_ok = port_live & ~port_expired_now & ~next_valid & (slot_free >= 5'd2)
                 & is_written_now(sector_time, sector_time_q, sector_live, port_guard, port_guard_next)
                 & (~stream_active | ((stream_left <= 4'd5) & stream_end_written));
  // A head still waiting for its look-ahead keeps one slot for a partner. Expired descriptors accepted behind it
  // would otherwise fill the FIFO, and the head could never open its look-ahead while its own slot blocks the output.
  assign look_reserved = (next_valid & ~next_look_done) | queued_valid;
  assign expired_ok = port_live & port_expired_now & (slot_free >= (look_reserved ? 5'd2 : 5'd1));
  assign look_open = next_valid & ~next_look_done & ~tag_ready & ~look_valid & ~alloc_drop & (slot_free >= 5'd1)
                   & is_written_now(sector_time, sector_time_q, sector_live, next_guard, next_guard_next)
                   & (~stream_active | ((stream_left <= 4'd1) & stream_end_written));

  assign accept_head = accept & ready_head & ~port_expired_now;
  assign accept_expired = accept & ~ready_look & ~accept_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_ready <= 1'b0;
      ready_look <= 1'b0;
      ready_head <= 1'b0;
    end else begin
      tag_ready <= live_valid & (accept_head | look_open | head_ok | expired_ok);
      ready_look <= accept_head | look_open;
      ready_head <= head_ok;
    end
  end

  // OPEN HEAD
  // A partner must be the very next descriptor accepted after its head. An expired
  // descriptor accepted while a queued head waits for its look-ahead closes that head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_open <= 1'b0;
    end else if (accept_head) begin
      head_open <= 1'b1;
    end else if (accept_expired) begin
      head_open <= 1'b0;
    end else if (look_valid) begin
      head_open <= look_new;
    end
  end

  // SLOT ALLOCATION
  // Every descriptor takes its slot one edge after its acceptance, which keeps tag_valid off the FIFO.
  // Only a head and its look-ahead partner are accepted on adjacent edges, so slots still follow
  // acceptance order. The port register still holds an expired descriptor in that cycle.
  logic alloc_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_head <= 1'b0;
      alloc_drop <= 1'b0;
    end else begin
      alloc_head <= accept_head;
      alloc_drop <= accept_expired;
    end
  end

  assign alloc_valid = alloc_head | alloc_drop | look_valid;
  assign alloc_expired = alloc_drop | look_drop;
  assign alloc_time = look_valid ? look_time : port_time;

  // LOOK-AHEAD REGISTER
  // The descriptor fields load in every offered look-ahead cycle, so tag_valid reaches only the valid bit.
  logic look_offer;

  assign look_offer = tag_ready & ready_look;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= accept & ready_look;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_time <= '0;
      look_energy <= '0;
      look_expired <= 1'b0;
    end else if (look_offer) begin
      look_time <= tag_desc[11:0];
      look_energy <= tag_desc[23:12];
      look_expired <= port_valid & port_expired_now;
    end
  end

  // NEXT STREAM
  // The next stream is empty whenever the port is offered to a new head, so its fields load on the
  // offer itself and only next_valid waits for tag_valid.
  logic        head_offer;
  logic        next_fill;
  logic        queued_move;

  assign head_offer = tag_ready & ready_head;
  assign queued_move = take & queued_valid;
  assign next_fill = accept_head | queued_move | (take & look_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_look_done <= 1'b0;
      next_has_b <= 1'b0;
    end else if (next_fill) begin
      next_valid <= 1'b1;
      next_look_done <= 1'b0;
      next_has_b <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b0;
      next_has_b <= 1'b0;
    end else begin
      if (look_offer) begin
        next_look_done <= 1'b1;
      end
      if (look_join) begin
        next_has_b <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_time <= '0;
      next_guard <= '0;
      next_energy <= '0;
      next_slot <= '0;
      next_expired <= 1'b0;
    end else if (head_offer) begin
      next_time <= port_time;
      next_guard <= port_guard;
      next_energy <= port_energy;
      next_slot <= slot_next;
      next_expired <= 1'b0;
    end else if (queued_move) begin
      next_time <= queued_time;
      next_guard <= queued_guard;
      next_energy <= queued_energy;
      next_slot <= queued_slot;
      next_expired <= queued_expired | is_expired(oldest_time, queued_time);
    end else if (take & look_new) begin
      next_time <= look_time;
      next_guard <= look_time + 12'd9;
      next_energy <= look_energy;
      next_slot <= slot_next;
      next_expired <= 1'b0;
    end else if (next_valid) begin
      next_expired <= next_expired_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_dt <= '0;
      next_time_b <= '0;
      next_energy_b <= '0;
      next_slot_b <= '0;
      next_expired_b <= 1'b0;
    end else if (look_join & ~take) begin
      next_dt <= look_distance[2:0];
      next_time_b <= look_time;
      next_energy_b <= look_energy;
      next_slot_b <= slot_next;
      next_expired_b <= 1'b0;
    end else if (next_has_b) begin
      next_expired_b <= next_expired_b | is_expired(oldest_time, next_time_b);
    end
  end

  // QUEUED HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_time <= '0;
      queued_guard <= '0;
      queued_energy <= '0;
      queued_slot <= '0;
      queued_expired <= 1'b0;
    end else if (look_new & ~take) begin
      queued_valid <= 1'b1;
      queued_time <= look_time;
      queued_guard <= look_time + 12'd9;
      queued_energy <= look_energy;
      queued_slot <= slot_next;
      queued_expired <= 1'b0;
    end else if (queued_move) begin
      queued_valid <= 1'b0;
    end else if (queued_valid) begin
      queued_expired <= queued_expired | is_expired(oldest_time, queued_time);
    end
  end

  // CURRENT STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_sample <= '0;
      stream_index <= '0;
      stream_last <= '0;
      stream_end <= '0;
      stream_dt <= '0;
      stream_has_b <= 1'b0;
      stream_time_a <= '0;
      stream_time_b <= '0;
      stream_energy_a <= '0;
      stream_energy_b <= '0;
      stream_slot_a <= '0;
      stream_slot_b <= '0;
      stream_expired_a <= 1'b0;
      stream_expired_b <= 1'b0;
      stream_misaligned_a <= 1'b0;
      stream_misaligned_b <= 1'b0;
      stream_load <= 1'b0;
    end else if (take) begin
      stream_active <= 1'b1;
      stream_sample <= next_time + 12'd1;
      stream_index <= 4'd1;
      stream_last <= start_last;
      stream_end <= next_time + {8'd0, start_last};
      stream_dt <= start_dt;
      stream_has_b <= start_has_b;
      stream_time_a <= next_time;
      stream_time_b <= next_has_b ? next_time_b : look_time;
      stream_energy_a <= next_energy;
      stream_energy_b <= next_has_b ? next_energy_b : look_energy;
      stream_slot_a <= next_slot;
      stream_slot_b <= next_has_b ? next_slot_b : slot_next;
      stream_expired_a <= next_expired_now;
      stream_expired_b <= next_has_b & (next_expired_b | is_expired(oldest_time, next_time_b));
      stream_misaligned_a <= sector_bad;
      stream_misaligned_b <= sector_bad & issue_b;
      stream_load <= load_pending;
    end else begin
      if (issue) begin
        stream_sample <= stream_sample + 12'd1;
        stream_index <= stream_index + 4'd1;
        stream_misaligned_a <= stream_misaligned_a | (sector_bad & issue_a);
        stream_misaligned_b <= stream_misaligned_b | (sector_bad & issue_b);
        if (stream_index == stream_last) begin
          stream_active <= 1'b0;
        end
      end
      if (stream_active && stream_has_b && (stream_index <= {1'b0, stream_dt})) begin
        stream_expired_b <= stream_expired_b | is_expired(oldest_time, stream_time_b);
      end
    end
  end

  // WEIGHT READ
  // The index is known once B has joined, so the weight arrives long before lane A ends.
  // lead() is at most 12, so the ratio code stays within 4 to 28 and needs no limiting.
  logic [4:0] ratio;

  assign ratio = 5'd16 + {1'b0, lead(stream_energy_a)} - {1'b0, lead(stream_energy_b)};
  assign weight_read = stream_weight_request;
  assign weight_addr = {stream_dt, ratio};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_weight_request <= 1'b0;
      weight_wait <= 1'b0;
      weight_arrive <= 1'b0;
      stream_weight <= '0;
    end else begin
      stream_weight_request <= take & start_has_b;
      weight_wait <= stream_weight_request;
      weight_arrive <= weight_wait;
      if (weight_arrive) begin
        stream_weight <= weight_data;
      end
    end
  end

  // LANE JOBS
  // A lane's job is pushed with the read of its tap 7, which always comes from the current stream.
  assign job_a_valid = issue & stream_active & issue_a & (issue_index[2:0] == 3'd7);
  assign job_a_slot = stream_slot_a;
  assign job_a_time = stream_time_a;
  assign job_a_energy = stream_energy_a;
  assign job_a_factor = {1'b0, stream_weight};
  assign job_a_merged = stream_has_b;
  assign job_a_expired = stream_expired_a;
  assign job_a_misaligned = stream_misaligned_a | sector_bad;
  assign job_a_load = stream_load;

  assign job_b_valid = issue & stream_active & issue_b & (issue_b_index == 3'd7);
  assign job_b_slot = stream_slot_b;
  assign job_b_time = stream_time_b;
  assign job_b_energy = stream_energy_b;
  assign job_b_factor = 17'h10000 - {1'b0, stream_weight};
  assign job_b_expired = stream_expired_b;
  assign job_b_misaligned = stream_misaligned_b | sector_bad;

endmodule
