source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# the abstract's timing views leave the clock driver out, because write_timing_model would add its delay to every arc
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# function mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

set core [at_mean_arrival clk]

# west inputs from the top's registers: 620 ps covers their clock-to-output, up to 400 um of
# spine and the 30 ps allowed between top and slice clocks, and leaves 295 ps to the west-edge registers
set west_inputs [get_ports {rst_n scan_in* cal_* wbus_* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 620 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs

# west outputs to the register file and the next slice of the chain: 560 ps covers up to 400 um
# of spine, the capturing setup and the 30 ps clock allowance
set west_outputs [get_ports {scan_out* cfg_rdata* cfg_done stat_conflict}]
set_output_delay {*}$core -max 560 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# egress: the top's 470 ps, 30 ps of top wiring and port buffer, and the 30 ps clock allowance
set egress [get_ports {egr0_* egr1_*}]
set_output_delay {*}$core -max 530 $egress
set_output_delay {*}$core -min 0 $egress
