// Synchronized write time, stream live flag and restart pulse on the core clock.
module edt_write_time (
  input  logic        clk_core,
  input  logic        rst_core_n,     // core reset, synchronized
  input  logic        rst_start_n,    // front-end and core reset together, synchronized
  input  logic [11:0] wr_time_gray,
  input  logic        started,
  input  logic        start_toggle,
  output logic [11:0] wr_time,
  output logic        wr_live,
  output logic        wr_restart
);

  localparam logic [2:0] QUIET_LIMIT = 3'd6;

  // SYNCHRONIZERS
  logic [11:0] gray;
  logic        started_core;
  logic        toggle_core;

  edt_sync #(
    .WIDTH(12)
  ) u_sync_time (
    .clk  (clk_core),
    .rst_n(rst_start_n),
    .d    (wr_time_gray),
    .q    (gray)
  );

  edt_sync #(
    .WIDTH(1)
  ) u_sync_started (
    .clk  (clk_core),
    .rst_n(rst_start_n),
    .d    (started),
    .q    (started_core)
  );

  edt_sync #(
    .WIDTH(1)
  ) u_sync_toggle (
    .clk  (clk_core),
    .rst_n(rst_start_n),
    .d    (start_toggle),
    .q    (toggle_core)
  );

  // GRAY DECODE
  logic [11:0] binary;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_decode
    assign binary[bit_index] = ^gray[11:bit_index];
  end

  // The write time survives a core reset alone, so that a stopped stream
  // does not look like a moving one when the reset ends.
  always_ff @(posedge clk_core or negedge rst_start_n) begin
    if (!rst_start_n) begin
      wr_time <= '0;
    end else begin
      wr_time <= binary;
    end
  end

  // LIVE FLAG
  logic       moved;
  logic [2:0] quiet;
  logic [2:0] quiet_next;

  assign moved = binary != wr_time;

  always_comb begin
    if (moved) begin
      quiet_next = 3'd0;
    end else if (quiet == QUIET_LIMIT) begin
      quiet_next = QUIET_LIMIT;
    end else begin
      quiet_next = quiet + 3'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      quiet   <= QUIET_LIMIT;
      wr_live <= 1'b0;
    end else begin
      quiet   <= quiet_next;
      wr_live <= started_core && (quiet_next < QUIET_LIMIT);
    end
  end

  // RESTART PULSE
  // The seen copy is cleared only by the joint reset and holds while the core
  // is in reset, so a start in that time is reported once the reset ends.
  logic core_ready;
  logic toggle_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_start_n) begin
    if (!rst_start_n) begin
      toggle_seen <= 1'b0;
    end else if (core_ready) begin
      toggle_seen <= toggle_core;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_restart <= 1'b0;
    end else begin
      wr_restart <= core_ready && (toggle_core != toggle_seen);
    end
  end

endmodule
