// Top configuration: ring segment, update crossing, load flag, weight table port and core copies.
module edt_top_config (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,         // ring reset, synchronized in clk_cfg
  input  logic        cfg_held_rst_n,    // ring and core reset together, synchronized in clk_cfg
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_held_rst_n,   // ring and core reset together, synchronized in clk_core
  input  logic        scan_en,

  // RING
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,

  // LOAD FLAG
  output logic        load_pending,
  input  logic        load_taken,
  input  logic        load_scale,
  input  logic        load_threshold,
  output logic [7:0]  scale,
  output logic [15:0] threshold,

  // WEIGHT TABLE
  input  logic        weight_read,
  input  logic [7:0]  weight_addr,
  output logic        ram_enable,
  output logic        ram_write,
  output logic        ram_read,
  output logic [7:0]  ram_addr,
  output logic [15:0] ram_data
);

  // RING SEGMENT
  logic [48:0] held;

  edt_ring_segment #(
    .WIDTH(49)
  ) u_ring (
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (cfg_rst_n),
    .rst_held_n (cfg_held_rst_n),
    .scan_en    (scan_en),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out),
    .held       (held)
  );

  // UPDATE TOGGLE
  // Cleared only under both resets, so a clk_cfg reset alone never looks like an update.
  logic update_toggle;

  always_ff @(posedge clk_cfg or negedge cfg_held_rst_n) begin
    if (!cfg_held_rst_n) begin
      update_toggle <= 1'b0;
    end else if (ring_update && !ring_shift && cfg_rst_n) begin
      update_toggle <= ~update_toggle;
    end
  end

  logic update_sync;
  logic update_last;
  logic update_seen;

  edt_sync #(
    .WIDTH(1)
  ) u_update_sync (
    .clk  (clk_core),
    .rst_n(core_held_rst_n),
    .d    (update_toggle),
    .q    (update_sync)
  );

  always_ff @(posedge clk_core or negedge core_held_rst_n) begin
    if (!core_held_rst_n) begin
      update_last <= 1'b0;
    end else begin
      update_last <= update_sync;
    end
  end

  assign update_seen = update_sync ^ update_last;

  // LOAD FLAG
  // Set by a clk_core reset, so the first window after it reloads the held values.
  logic load_flag;

  assign load_pending = load_flag | update_seen;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_flag <= 1'b1;
    end else begin
      load_flag <= load_pending & ~load_taken;
    end
  end

  // CORE COPIES
  edt_config_copy #(
    .WIDTH(8)
  ) u_scale (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .scan_en   (scan_en),
    .load      (load_scale),
    .held      (held[23:16]),
    .value     (scale)
  );

  edt_config_copy #(
    .WIDTH(16)
  ) u_threshold (
    .clk_core  (clk_core),
    .rst_core_n(core_rst_n),
    .scan_en   (scan_en),
    .load      (load_threshold),
    .held      (held[15:0]),
    .value     (threshold)
  );

  // WEIGHT TABLE PORT
  // A read always goes first. The write takes the next cycle without a read, once per update.
  // The request is cleared only by the joint reset, like the toggle that sets it, so a write asked for just
  // before or during a clk_core reset alone is made once the reset ends.
  logic core_ready;
  logic write_pending;
  logic write_go;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign write_go = write_pending & core_ready & ~weight_read;

  always_ff @(posedge clk_core or negedge core_held_rst_n) begin
    if (!core_held_rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (write_pending & ~write_go) | (update_seen & held[48]);
    end
  end

  // The macro inputs come straight from flops, which keeps their hold paths short and known. They have no
  // asynchronous clear, so a reset never moves them near an A_CLK edge. The enables are 0 from the first edge
  // of a reset, because weight_read and write_go are.
  always_ff @(posedge clk_core) begin
    ram_enable <= weight_read | write_go;
    ram_write <= write_go;
    ram_read <= weight_read;
    if (weight_read) begin
      ram_addr <= weight_addr;
    end else if (write_go) begin
      ram_addr <= held[31:24];
      ram_data <= held[47:32];
    end
  end

endmodule
