// Record FIFO with slots taken in acceptance order and filled as the lanes finish.
module edt_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ALLOCATION
  input  logic        alloc_valid,
  input  logic        alloc_expired,
  input  logic [11:0] alloc_time,
  output logic [3:0]  slot_next,
  output logic [4:0]  slot_free,

  // LANE RESULTS
  input  logic        result_a_valid,
  input  logic [3:0]  result_a_slot,
  input  logic [31:0] result_a_record,
  input  logic        result_b_valid,
  input  logic [3:0]  result_b_slot,
  input  logic [31:0] result_b_record,

  // TRIGGER
  output logic        trig_valid,
  input  logic        trig_ready,
  output logic [31:0] trig_record
);

  localparam int DEPTH = 16;

  // POINTERS
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] used;
  logic       take_head;

  assign used = write_pointer - read_pointer;
  assign slot_free = 5'(DEPTH) - used;
  assign slot_next = write_pointer[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (alloc_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (take_head) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // SLOTS
  // An expired descriptor is complete when its slot is taken. The three writers never meet on one slot.
  logic [31:0] slot_record [DEPTH];
  logic [DEPTH-1:0] slot_done;
  logic [31:0] expired_record;

  assign expired_record = {4'b0010, alloc_time, 16'd0};

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        hit_alloc;
    logic        hit_a;
    logic        hit_b;
    logic        slot_clk;
    logic [31:0] record_q;

    assign hit_alloc = alloc_valid & (write_pointer[3:0] == 4'(i));
    assign hit_a = result_a_valid & (result_a_slot == 4'(i));
    assign hit_b = result_b_valid & (result_b_slot == 4'(i));

    edt_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (hit_a | hit_b | (hit_alloc & alloc_expired)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (hit_a) begin
        record_q <= result_a_record;
      end else if (hit_b) begin
        record_q <= result_b_record;
      end else begin
        record_q <= expired_record;
      end
    end

    assign slot_record[i] = record_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_done[i] <= 1'b0;
      end else if (hit_alloc) begin
        slot_done[i] <= alloc_expired;
      end else if (hit_a | hit_b) begin
        slot_done[i] <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  // A record written to the head slot in this cycle is passed straight to the output register.
  logic [3:0]  head;
  logic        bypass_a;
  logic        bypass_b;
  logic        head_ready;
  logic [31:0] head_record;
  logic        output_load;

  assign head = read_pointer[3:0];
  assign bypass_a = result_a_valid & (result_a_slot == head);
  assign bypass_b = result_b_valid & (result_b_slot == head);
  assign head_ready = (used != 5'd0) & (slot_done[head] | bypass_a | bypass_b);

  always_comb begin
    if (bypass_a) begin
      head_record = result_a_record;
    end else if (bypass_b) begin
      head_record = result_b_record;
    end else begin
      head_record = slot_record[head];
    end
  end

  assign output_load = ~trig_valid | trig_ready;
  assign take_head = output_load & head_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_record <= '0;
    end else if (output_load) begin
      trig_valid <= head_ready;
      if (head_ready) begin
        trig_record <= head_record;
      end
    end
  end

endmodule
