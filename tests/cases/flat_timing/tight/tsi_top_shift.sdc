source [file dirname [info script]]/../../../../constraints/tsi_top_shift.sdc

# 9 ns of the 10 ns shift period and 300 ps of hold taken as uncertainty, so no path can pass
set_clock_uncertainty -setup 9000 [get_clocks clk]
set_clock_uncertainty -hold 300 [get_clocks clk]
