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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the grid and the chains are stitched after placement"
