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
