include = "signoff/tsi_slice.limits.toml"
design = "designs/tsi_slice.json"

[files]
synth = "build/tsi_slice/1_synth.v"
odb = "build/tsi_slice/final.odb"
gds = "build/tsi_slice/final.gds"
