kind = "block"
kit = "ihp-sg13g2"
cells = 21000                  # twice the planned 10,500 of the top's own logic

[timing]
max_delay_ns = 8.333           # every crossing within one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fe*"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "tag_*"
modes = ["func"]
input_ns = [0.4, 5.4]
output_ns = [0.4, 5.4]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.4, 5.4]
output_ns = [0.4, 5.4]

[[timing.port]]
name = "fe*_*"
modes = ["func"]
input_ns = [1.0, 11.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[limits]
ir_drop_pct = 1.0              # the top's share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_electron_cycles"    # FIGURE electron_cycles: core cycles per isolated electron, sustained workload
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles" # FIGURE latency_cycles: worst latency of a run, in core cycles
max = 32

[[goal]]
figure = "die_area_um2"             # outline at about 3:1: four partitions at 52%, three 30 um channels, the 300 um north band
max = 6850000
