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
# power grid section plans, so the drop is judged along the whole 4.13 mm of each strap.
[power]
workload = "test=workload +cfg_ns=100"
sources.VDD = [
  ["TopMetal2", 3.0, 55.58], ["TopMetal2", 4126.44, 55.58],
  ["TopMetal2", 3.0, 131.18], ["TopMetal2", 4126.44, 131.18],
  ["TopMetal2", 3.0, 206.78], ["TopMetal2", 4126.44, 206.78],
  ["TopMetal2", 3.0, 282.38], ["TopMetal2", 4126.44, 282.38],
  ["TopMetal2", 3.0, 357.98], ["TopMetal2", 4126.44, 357.98],
  ["TopMetal2", 3.0, 433.58], ["TopMetal2", 4126.44, 433.58],
  ["TopMetal2", 3.0, 509.18], ["TopMetal2", 4126.44, 509.18],
  ["TopMetal2", 3.0, 584.78], ["TopMetal2", 4126.44, 584.78],
  ["TopMetal2", 3.0, 660.38], ["TopMetal2", 4126.44, 660.38],
  ["TopMetal2", 3.0, 735.98], ["TopMetal2", 4126.44, 735.98],
  ["TopMetal2", 3.0, 811.58], ["TopMetal2", 4126.44, 811.58],
  ["TopMetal2", 3.0, 887.18], ["TopMetal2", 4126.44, 887.18],
  ["TopMetal2", 3.0, 962.78], ["TopMetal2", 4126.44, 962.78],
  ["TopMetal2", 3.0, 1038.38], ["TopMetal2", 4126.44, 1038.38],
  ["TopMetal2", 3.0, 1113.98], ["TopMetal2", 4126.44, 1113.98],
  ["TopMetal2", 3.0, 1189.58], ["TopMetal2", 4126.44, 1189.58],
  ["TopMetal2", 3.0, 1265.18], ["TopMetal2", 4126.44, 1265.18],
  ["TopMetal2", 3.0, 1340.78], ["TopMetal2", 4126.44, 1340.78],
  ["TopMetal2", 3.0, 1416.38], ["TopMetal2", 4126.44, 1416.38],
  ["TopMetal2", 3.0, 1491.98], ["TopMetal2", 4126.44, 1491.98],
  ["TopMetal2", 3.0, 1567.58], ["TopMetal2", 4126.44, 1567.58],
]
sources.VSS = [
  ["TopMetal2", 3.0, 17.78], ["TopMetal2", 4126.44, 17.78],
  ["TopMetal2", 3.0, 93.38], ["TopMetal2", 4126.44, 93.38],
  ["TopMetal2", 3.0, 168.98], ["TopMetal2", 4126.44, 168.98],
  ["TopMetal2", 3.0, 244.58], ["TopMetal2", 4126.44, 244.58],
  ["TopMetal2", 3.0, 320.18], ["TopMetal2", 4126.44, 320.18],
  ["TopMetal2", 3.0, 395.78], ["TopMetal2", 4126.44, 395.78],
  ["TopMetal2", 3.0, 471.38], ["TopMetal2", 4126.44, 471.38],
  ["TopMetal2", 3.0, 546.98], ["TopMetal2", 4126.44, 546.98],
  ["TopMetal2", 3.0, 622.58], ["TopMetal2", 4126.44, 622.58],
  ["TopMetal2", 3.0, 698.18], ["TopMetal2", 4126.44, 698.18],
  ["TopMetal2", 3.0, 773.78], ["TopMetal2", 4126.44, 773.78],
  ["TopMetal2", 3.0, 849.38], ["TopMetal2", 4126.44, 849.38],
  ["TopMetal2", 3.0, 924.98], ["TopMetal2", 4126.44, 924.98],
  ["TopMetal2", 3.0, 1000.58], ["TopMetal2", 4126.44, 1000.58],
  ["TopMetal2", 3.0, 1076.18], ["TopMetal2", 4126.44, 1076.18],
  ["TopMetal2", 3.0, 1151.78], ["TopMetal2", 4126.44, 1151.78],
  ["TopMetal2", 3.0, 1227.38], ["TopMetal2", 4126.44, 1227.38],
  ["TopMetal2", 3.0, 1302.98], ["TopMetal2", 4126.44, 1302.98],
  ["TopMetal2", 3.0, 1378.58], ["TopMetal2", 4126.44, 1378.58],
  ["TopMetal2", 3.0, 1454.18], ["TopMetal2", 4126.44, 1454.18],
  ["TopMetal2", 3.0, 1529.78], ["TopMetal2", 4126.44, 1529.78],
  ["TopMetal2", 3.0, 1605.38], ["TopMetal2", 4126.44, 1605.38],
]
