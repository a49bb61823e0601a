include = "signoff/edt_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/edt_top/synth.v"
odb = "build/edt_top/final.odb"
gds = "build/edt_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "edt_sector"
lef = "build/edt_sector/views/edt_sector.lef"
gds = "build/edt_sector/final.gds"
lib = { slow = "build/edt_sector/views/edt_sector_slow.lib", typical = "build/edt_sector/views/edt_sector_typ.lib", fast = "build/edt_sector/views/edt_sector_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/edt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edt_top.shift.sdc"]

# SCAN, SHIFT MODE AND ELECTRICAL
# In func the chain ports carry no function and take the budget the top's constraints give them.
# In shift every port is timed at 40% of the 40 ns scan period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# The pad capture registers abut the sample ports in every mode, so their 1 ns minimum holds in shift too.
[[timing.port]]
name = "fe*_*"
modes = ["shift"]
input_ns = [1.0, 16.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The one lockup latch of the top's own chains sits where chain 1 changes from clk_core to clk_cfg flops, and holds
# the clk_core flop's value through the high phase of its clock.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (sg13g2_dllrq_1, reset tied inactive) at the change of clock in the top's scan chain 1"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the grid and the chains are stitched after placement"

# DECKS
# The kit's extra DRC rules, single-threaded on the whole 6.7 mm2 die, had not finished after 45 minutes, and the
# release bars leave them out above 10,000 cells. The partition's own sign-off runs them on its GDS.
[decks]
extra_rules = false

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config.update_toggle"]
reason = "ring update toggle from clk_cfg through the two-stage edt_sync u_config.u_update_sync in clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring.held"]
to = ["u_config.ram_addr", "u_config.ram_data", "u_config.u_scale.value", "u_config.u_threshold.value", "u_config.write_pending"]
reason = "held ring registers change only at an update; the core copies and the table write load only after u_config.u_update_sync has seen that update's toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe*_n", "rst_cfg_n"]
to = ["u_rst_*.u_sync.q", "u_rst_*.u_sync.stage1_q"]
modes = ["func"]
reason = "asserted asynchronously and released through an edt_reset_sync in each domain; the joint clears of held state (u_rst_held_cfg, u_rst_held_core) and the sector marks (u_rst_mark) combine resets ahead of their own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe*_n", "rst_cfg_n"]
to = ["u_sector*.rst_core_n", "u_sector*.rst_fe_n", "u_sector*.rst_cfg_n"]
modes = ["func"]
reason = "raw resets into the partitions, which release each through an edt_reset_sync of their own; the partition's own crossings check covers those"

[[crossing]]
scheme = "other"
from = ["u_sector*.scan_out"]
to = ["u_sector*.scan_in"]
reason = "scan chain hops between partitions: in mission mode scan_en keeps every scan input off its flops, and in shift every clock comes from one tester source"

# POWER
# The workload runs clk_cfg at the 100 ns that mode func signs off, not at the bench's default of 40 ns.
# The grid is fed only from the ends of its TopMetal2 straps at the west and east edges, as the specification's
# power grid section plans, so the drop is judged along the whole 4.47 mm of each strap. The points are printed
# by scripts/power_sources.tcl from the top's grid database.
[power]
workload = "test=workload +cfg_ns=100"
sources.VDD = [
  ["TopMetal2", 3.00, 55.58], ["TopMetal2", 4465.80, 55.58],
  ["TopMetal2", 3.00, 131.18], ["TopMetal2", 4465.80, 131.18],
  ["TopMetal2", 3.00, 206.78], ["TopMetal2", 4465.80, 206.78],
  ["TopMetal2", 3.00, 282.38], ["TopMetal2", 4465.80, 282.38],
  ["TopMetal2", 3.00, 357.98], ["TopMetal2", 4465.80, 357.98],
  ["TopMetal2", 3.00, 433.58], ["TopMetal2", 4465.80, 433.58],
  ["TopMetal2", 3.00, 509.18], ["TopMetal2", 4465.80, 509.18],
  ["TopMetal2", 3.00, 584.78], ["TopMetal2", 4465.80, 584.78],
  ["TopMetal2", 3.00, 660.38], ["TopMetal2", 4465.80, 660.38],
  ["TopMetal2", 3.00, 735.98], ["TopMetal2", 4465.80, 735.98],
  ["TopMetal2", 3.00, 811.58], ["TopMetal2", 4465.80, 811.58],
  ["TopMetal2", 3.00, 887.18], ["TopMetal2", 4465.80, 887.18],
  ["TopMetal2", 3.00, 962.78], ["TopMetal2", 4465.80, 962.78],
  ["TopMetal2", 3.00, 1038.38], ["TopMetal2", 4465.80, 1038.38],
  ["TopMetal2", 3.00, 1113.98], ["TopMetal2", 4465.80, 1113.98],
  ["TopMetal2", 3.00, 1189.58], ["TopMetal2", 4465.80, 1189.58],
  ["TopMetal2", 3.00, 1265.18], ["TopMetal2", 4465.80, 1265.18],
  ["TopMetal2", 3.00, 1340.78], ["TopMetal2", 4465.80, 1340.78],
  ["TopMetal2", 3.00, 1416.38], ["TopMetal2", 4465.80, 1416.38],
  ["TopMetal2", 3.00, 1491.98], ["TopMetal2", 4465.80, 1491.98],
]
sources.VSS = [
  ["TopMetal2", 3.00, 17.78], ["TopMetal2", 4465.80, 17.78],
  ["TopMetal2", 3.00, 93.38], ["TopMetal2", 4465.80, 93.38],
  ["TopMetal2", 3.00, 168.98], ["TopMetal2", 4465.80, 168.98],
  ["TopMetal2", 3.00, 244.58], ["TopMetal2", 4465.80, 244.58],
  ["TopMetal2", 3.00, 320.18], ["TopMetal2", 4465.80, 320.18],
  ["TopMetal2", 3.00, 395.78], ["TopMetal2", 4465.80, 395.78],
  ["TopMetal2", 3.00, 471.38], ["TopMetal2", 4465.80, 471.38],
  ["TopMetal2", 3.00, 546.98], ["TopMetal2", 4465.80, 546.98],
  ["TopMetal2", 3.00, 622.58], ["TopMetal2", 4465.80, 622.58],
  ["TopMetal2", 3.00, 698.18], ["TopMetal2", 4465.80, 698.18],
  ["TopMetal2", 3.00, 773.78], ["TopMetal2", 4465.80, 773.78],
  ["TopMetal2", 3.00, 849.38], ["TopMetal2", 4465.80, 849.38],
  ["TopMetal2", 3.00, 924.98], ["TopMetal2", 4465.80, 924.98],
  ["TopMetal2", 3.00, 1000.58], ["TopMetal2", 4465.80, 1000.58],
  ["TopMetal2", 3.00, 1076.18], ["TopMetal2", 4465.80, 1076.18],
  ["TopMetal2", 3.00, 1151.78], ["TopMetal2", 4465.80, 1151.78],
  ["TopMetal2", 3.00, 1227.38], ["TopMetal2", 4465.80, 1227.38],
  ["TopMetal2", 3.00, 1302.98], ["TopMetal2", 4465.80, 1302.98],
  ["TopMetal2", 3.00, 1378.58], ["TopMetal2", 4465.80, 1378.58],
  ["TopMetal2", 3.00, 1454.18], ["TopMetal2", 4465.80, 1454.18],
]

# FAULTS
# A descriptor that expires after acceptance must leave its energy lane as an expired record.
[[fault]]
patch = "tests/faults/expired_select_low.patch"
fails = "bench"
