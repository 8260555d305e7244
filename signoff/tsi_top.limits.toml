# Advection-TSI top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own estimate of 14,000; the slices are hardened

[limits]
ir_drop_pct = 2.3              # of the 3% per rail, the top mesh down to the slice pins takes 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

# clocks: functional mode at speed, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.0566]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["ing*", "round_start", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axi_*", "axi_rst_n", "irq"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload: one 128-bit word per port per cycle at 1.06 GHz
[[goal]]
figure = "bench_port_gbps"
min = 135.6

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

# outline from the fixed slices, channels of 12 um or less and the west strip (335 x 405 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 136500
