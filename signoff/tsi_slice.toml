include = "signoff/tsi_slice.limits.toml"
design = "designs/tsi_slice.json"

# the routed level; -D routed=FOLDER judges another build of it
[vars]
routed = "build/tsi_slice"

[files]
synth = "build/tsi_slice/1_synth.v"
odb = "$routed/final.odb"
gds = "$routed/final.gds"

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

# port budgets of the slice, derived from the top's paths in the specification
[[timing.port]]
name = ["cal_*", "wbus_*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "rst_n", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.620]

[[timing.port]]
name = ["cfg_rdata*", "cfg_done", "stat_conflict", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement"

# the configuration bus is a full word, and the map and grain fields leave bits unused
[[allow]]
what = "constant_output"
names = ["cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]"]
reason = "no slice register has a field in read bits 30 to 26, so they read 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "reserved bits of a map word, which the slice writes as 0"
