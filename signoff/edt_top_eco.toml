include = ["signoff/edt_top.limits.toml", "signoff/edt_top.common.toml"]
design = "build/edt_top_eco/src/design.json"
patience = 3

# The ECO netlist is proved against the synthesis of the patched RTL.
[files]
synth = "build/edt_top_eco/synth.v"
odb = "build/edt_top_eco/final.odb"
gds = "build/edt_top_eco/final.gds"

# The start is release 2.0's final top. Logic and netlist change by the ECO's own gates, and base_layers because
# the new gates take sites that fill held.
[frozen]
start = "build/edt_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO on the routed top of release 2.0: new gates in free sites and their nets routed, nothing else moved"

# ECO TARGETS
# Set from the plan in the specification before the run: no existing cell moves or goes, and about twice the
# planned cells and nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The plan adds 37 gates and routes again the 93 nets on them, new and old.
[[goal]]
figure = "cells_added"
max = 74

[[goal]]
figure = "nets_rerouted"
max = 186
