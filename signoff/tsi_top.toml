include = "signoff/tsi_top.limits.toml"
design = "designs/tsi_top.json"

[files]
synth = "build/tsi_top/1_synth.v"
odb = "build/tsi_top/final.odb"
gds = "build/tsi_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsi_top_shift.sdc"]

# macros come from the released copy of the kit, whose placeholder power is dropped
[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.sv"]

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

# the hardened partition, by its abstract
[[macro]]
name = "tsi_slice"
lef = "build/tsi_slice/tsi_slice.lef"
gds = "build/tsi_slice/final.gds"
lib = { slow = "build/tsi_slice/tsi_slice_SS.lib", fast = "build/tsi_slice/tsi_slice_FF.lib", typical = "build/tsi_slice/tsi_slice_TT.lib" }

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement, through the slices"
