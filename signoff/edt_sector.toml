include = "signoff/edt_sector.limits.toml"
design = "designs/edt_sector.json"

[files]
synth = "build/edt_sector/synth.v"
odb = "build/edt_sector/final.odb"
gds = "build/edt_sector/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The weight table stands in the top-level files of the partition's bench.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/edt_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edt_sector.shift.sdc"]

# PARTITION PORT BUDGETS
# Derived from the top's wire lengths in the specification, section Partition port budgets.
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.3, 3.0]

[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.3, 4.5]

[[timing.port]]
name = "wr_*"
modes = ["func"]
output_ns = [0.3, 4.0]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [1.0, 11.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.3, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.3, 4.0]

# SHIFT MODE AND ELECTRICAL
# In shift every port is timed at 40% of the 40 ns scan period; drive and load follow the specification's port table.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the grid and the chains are stitched after placement"

# Chain hops between clocks pass a negative-level latch, which holds the earlier flop's value through the high
# phase of its clock. Each chain ends on one as well, so the hop into the next partition has half a period.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) at every change of clock along a scan chain and at every chain end"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_write.wr_time_gray", "u_write.started", "u_write.start_toggle"]
to = ["u_write_time.u_sync_time.stage1_q", "u_write_time.u_sync_started.stage1_q", "u_write_time.u_sync_toggle.stage1_q"]
reason = "Gray-coded write time, started flag and start toggle from clk_fe, each through a two-stage edt_sync in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through an edt_reset_sync in each domain; the joint clears of held state (u_rst_held, u_rst_start_core, u_rst_start_fe) combine two resets ahead of their own synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ring.held"]
to = ["u_gain_copy.value", "u_tap_copy.value", "u_threshold_copy.value"]
reason = "qualified at the top: a copy loads only when the load read (rd_load) reaches its stage, and the top issues that read after its own synchronizer u_config.u_update_sync has seen the update toggle, so the held registers have been stable for at least two clk_core cycles"

[[crossing]]
scheme = "other"
from = ["scan_lockup_4", "scan_lockup_6"]
to = ["scan_out"]
reason = "scan chain ends: scan_out is read only in shift, where every clock comes from one tester source, and the next partition's chain input is held off its flops by scan_en in mission mode"

# POWER
# The workload runs clk_cfg at the 100 ns that mode func signs off, not at the bench's default of 40 ns.
[power]
workload = "test=workload +cfg_ns=100"
