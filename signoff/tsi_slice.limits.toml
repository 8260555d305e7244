# Advection-TSI slice partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 44000                  # twice the slice estimate of 22,000

[limits]
ir_drop_pct = 0.7              # of the 3% per rail, the slice grid takes 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.8 }

# clocks: functional mode at speed, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# outline fixed at RTL freeze: 295.2 x 88.56 um, 56% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 26150
