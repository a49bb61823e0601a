include = ["signoff/edt_top.limits.toml", "signoff/edt_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/edt_top/synth.v"
odb = "build/edt_top/final.odb"
gds = "build/edt_top/final.gds"

