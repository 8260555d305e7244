include = "signoff/tsi_top.limits.toml"
design = "designs/tsi_top.json"

[files]
synth = "build/tsi_top/1_synth.v"
odb = "build/tsi_top/final.odb"
gds = "build/tsi_top/final.gds"
