include = "signoff/tsi_top.limits.toml"
design = "designs/tsi_top.json"

# the routed top and the slice views it was built with; -D top=FOLDER or -D slice=FOLDER judges others
[vars]
top = "build/tsi_top"
slice = "build/tsi_slice"

[files]
synth = "$top/1_synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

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
lef = "$slice/tsi_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/tsi_slice_SS.lib", fast = "$slice/tsi_slice_FF.lib", typical = "$slice/tsi_slice_TT.lib" }

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, "u_slice0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement: each chain climbs the west strip through the top's own registers and enters slice 0 from the last of them, where the RTL connects slice 0's scan inputs to the scan_in ports; those inputs reach only the slice's scan data pins, which scan_en = 0 leaves unselected (the slice's own sign-off compares it with scan_en = 0), so they are held too, and the chain order is tested by the shift simulation through every chain (tests/scan/run.sh)"

# AXI4-Lite: every response is OKAY or SLVERR, and accesses are whole 32-bit words
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is not decoded"
