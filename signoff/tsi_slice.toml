include = "signoff/tsi_slice.limits.toml"
design = "designs/tsi_slice.json"

[files]
synth = "build/tsi_slice/1_synth.v"
odb = "build/tsi_slice/final.odb"
gds = "build/tsi_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsi_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsi_slice_shift.sdc"]

# macros come from the released copy of the kit, whose placeholder power is dropped
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/platform/asap7/lef/fakeram7_256x32.lef"
lib = "build/platform/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["tb/macros/fakeram7_256x32.sv"]

# the top's aligner buffers, for the top's testbench in which the slice is tested
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
