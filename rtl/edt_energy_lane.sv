// One lane of the top datapath: four-sector sum, weight split and deficit compare.
module edt_energy_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // JOB FROM THE ARBITER
  input  logic        job_valid,
  input  logic [3:0]  job_slot,
  input  logic [11:0] job_time,
  input  logic [11:0] job_energy,        // expected energy X_desc
  input  logic [16:0] job_factor,        // w for lane A, 65536 - w for lane B
  input  logic        job_merged,
  input  logic        job_expired,
  input  logic        job_misaligned,
  input  logic        job_load,

  // SECTOR SUMS
  input  logic        sum_valid,
  input  logic [67:0] sum_excl,          // sector k in bits [17k+16:17k]
  input  logic [67:0] sum_shared,

  // CONFIGURATION
  input  logic [7:0]  scale,
  input  logic [15:0] threshold,
  output logic        load_scale,
  output logic        load_threshold,

  // RECORD
  output logic        result_valid,
  output logic [3:0]  result_slot,
  output logic [31:0] result_record
);

  // JOB QUEUE
  // A lane ends at most once every 8 reads and the partition answers 8 cycles after the read,
  // so two entries are enough.
  logic        queue_write;
  logic        queue_read;
  logic [3:0]  queue_slot [2];
  logic [11:0] queue_time [2];
  logic [11:0] queue_energy [2];
  logic [16:0] queue_factor [2];
  logic [1:0]  queue_merged;
  logic [1:0]  queue_expired;
  logic [1:0]  queue_misaligned;
  logic [1:0]  queue_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_write <= queue_write ^ job_valid;
      queue_read <= queue_read ^ sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      queue_slot[queue_write] <= job_slot;
      queue_time[queue_write] <= job_time;
      queue_energy[queue_write] <= job_energy;
      queue_factor[queue_write] <= job_factor;
      queue_merged[queue_write] <= job_merged;
      queue_expired[queue_write] <= job_expired;
      queue_misaligned[queue_write] <= job_misaligned;
      queue_load[queue_write] <= job_load;
    end
  end

  // STAGE 11: FOUR-SECTOR SUM
  // Only a carry-save reduction follows the partition outputs, because they arrive late in the cycle.
  // The exclusive sum is added at the start of the next stage, and the shared sum enters the split multiply unadded.
  function automatic logic [37:0] carry_save(input logic [67:0] value);
    logic [18:0] first;
    logic [18:0] second;
    logic [18:0] third;
    logic [18:0] fourth;
    logic [18:0] partial_sum;
    logic [18:0] partial_carry;
    logic [18:0] total_sum;
    logic [18:0] total_carry;
    first = {2'b00, value[16:0]};
    second = {2'b00, value[33:17]};
    third = {2'b00, value[50:34]};
    fourth = {2'b00, value[67:51]};
    partial_sum = first ^ second ^ third;
    partial_carry = ((first & second) | (first & third) | (second & third)) << 1;
    total_sum = partial_sum ^ partial_carry ^ fourth;
    total_carry = ((partial_sum & partial_carry) | (partial_sum & fourth) | (partial_carry & fourth)) << 1;
    return {total_carry, total_sum};
  endfunction

  logic        sum_clk;
  logic        sum_stage_valid;
  logic [37:0] excl_saved;               // carry and sum vectors
  logic [37:0] shared_saved;
  logic [3:0]  sum_slot;
  logic [11:0] sum_time;
  logic [11:0] sum_energy;
  logic [16:0] sum_factor;
  logic        sum_merged;
  logic        sum_expired;
  logic        sum_misaligned;
  logic        sum_load;

  edt_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stage_valid <= 1'b0;
    end else begin
      sum_stage_valid <= sum_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    excl_saved <= carry_save(sum_excl);
    shared_saved <= carry_save(sum_shared);
    sum_slot <= queue_slot[queue_read];
    sum_time <= queue_time[queue_read];
    sum_energy <= queue_energy[queue_read];
    sum_factor <= queue_factor[queue_read];
    sum_merged <= queue_merged[queue_read];
    sum_expired <= queue_expired[queue_read];
    sum_misaligned <= queue_misaligned[queue_read];
    sum_load <= queue_load[queue_read];
  end

  // STAGE 12: SPLIT MULTIPLY, CARRY-SAVE PRODUCT
  // The scale switches as a flagged window enters this stage, and the threshold one stage later.
  // The shared sum is not added here. Both of its carry-save vectors enter one tree of 3:2 compressors with the
  // factor's rows, and the product leaves as two vectors, so no carry chain runs in this stage. Products are kept
  // modulo 2^37, above the largest energy sum, so the add of the next stage is exact. Of the 16 bits that the
  // split truncates only their carry into bit 16 is kept, found by a carry-lookahead tree.
  function automatic logic [73:0] split_product(input logic [18:0] sum_part, input logic [18:0] carry_part,
                                                input logic [16:0] factor);
    logic [36:0] rows [34];
    logic [36:0] next_rows [34];
    int count;
    int next_count;
    for (int i = 0; i < 34; i++) begin
      next_rows[i] = '0;
    end
    for (int i = 0; i < 17; i++) begin
      rows[2 * i] = factor[i] ? ({18'd0, sum_part} << i) : 37'd0;
      rows[2 * i + 1] = factor[i] ? ({18'd0, carry_part} << i) : 37'd0;
    end
    count = 34;
    for (int level = 0; level < 8; level++) begin
      next_count = 0;
      for (int i = 0; i < 34; i++) begin
        if ((i % 3 == 0) && (i + 2 < count)) begin
          next_rows[next_count] = rows[i] ^ rows[i + 1] ^ rows[i + 2];
          next_rows[next_count + 1] = ((rows[i] & rows[i + 1]) | (rows[i] & rows[i + 2]) | (rows[i + 1] & rows[i + 2])) << 1;
          next_count = next_count + 2;
        end else if ((i >= count - count % 3) && (i < count)) begin
          next_rows[next_count] = rows[i];
          next_count = next_count + 1;
        end
      end
      for (int i = 0; i < 34; i++) begin
        rows[i] = next_rows[i];
      end
      count = next_count;
    end
    return {rows[1], rows[0]};
  endfunction

  function automatic logic low_carry(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] generate_next;
    logic [15:0] propagate_next;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= span) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
        end else begin
          generate_next[i] = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return generate_bits[15];
  endfunction

  logic [18:0] excl_total;
  logic [73:0] product_next;
  logic        product_clk;
  logic        product_valid;
  logic [20:0] product_sum;              // bits 36:16 of the two product vectors
  logic [20:0] product_carry;
  logic        product_low_carry;        // carry of their bits 15:0 into bit 16
  logic [18:0] product_excl;
  logic [3:0]  product_slot;
  logic [11:0] product_time;
  logic [11:0] product_energy;
  logic        product_merged;
  logic        product_expired;
  logic        product_misaligned;
  logic        product_load;

  assign excl_total = excl_saved[18:0] + excl_saved[37:19];
  assign product_next = split_product(shared_saved[18:0], shared_saved[37:19], sum_factor);
  assign load_scale = sum_stage_valid & sum_load;

  edt_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (sum_stage_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_stage_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_sum <= product_next[36:16];
    product_carry <= product_next[73:53];
    product_low_carry <= low_carry(product_next[15:0], product_next[52:37]);
    product_excl <= excl_total;
    product_slot <= sum_slot;
    product_time <= sum_time;
    product_energy <= sum_energy;
    product_merged <= sum_merged;
    product_expired <= sum_expired;
    product_misaligned <= sum_misaligned;
    product_load <= sum_load;
  end

  // STAGE 13: SPLIT SUM AND SCALED EXPECTATION
  logic        energy_clk;
  logic        energy_valid;
  logic [20:0] energy_full;              // bits 36:16 of the split sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] expected_full;            // low 4 bits truncated
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] energy_total;
  logic [15:0] expected;
  logic [3:0]  energy_slot;
  logic [11:0] energy_time;
  logic        energy_merged;
  logic        energy_expired;
  logic        energy_misaligned;

  assign load_threshold = product_valid & product_load;

  // The exclusive sum joins the two product vectors in one three-operand add. It sits above the 16
  // truncated bits, so the result equals the truncated product added to it afterwards.
  assign energy_full = product_sum + product_carry + {2'b00, product_excl} + {20'd0, product_low_carry};
  assign expected_full = {8'd0, product_energy} * {12'd0, scale};

  edt_clock_gate u_energy_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (energy_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= product_valid;
    end
  end

  always_ff @(posedge energy_clk) begin
    energy_total <= (energy_full[20:16] != 5'd0) ? 16'hFFFF : energy_full[15:0];
    expected <= expected_full[19:4];
    energy_slot <= product_slot;
    energy_time <= product_time;
    energy_merged <= product_merged;
    energy_expired <= product_expired;
    energy_misaligned <= product_misaligned;
  end

  // STAGE 14: DEFICIT COMPARE
  // The record goes straight into the output stage, so this stage has no register of its own.
  logic        deficit;
  logic        full_scale;
  logic [1:0]  status;

  assign deficit = ({1'b0, expected} > ({1'b0, energy_total} + {1'b0, threshold}));
  assign full_scale = (energy_total == 16'hFFFF);

  // A full-scale energy never sets the deficit flag, because the scaled expectation is at most 65535.
  // An expired record is formed whole by the record select below, so expired needs no branch here.
  always_comb begin
    if (energy_misaligned) begin
      status = 2'd2;
    end else if (full_scale) begin
      status = 2'd3;
    end else begin
      status = 2'd0;
    end
  end

  assign result_valid = energy_valid;
  assign result_slot = energy_slot;
  assign result_record = energy_expired ? {4'b0010, energy_time, 16'd0}
                                        : {deficit & ~energy_misaligned, status, energy_merged, energy_time, energy_total};

endmodule
