source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock, divided by two from clk outside the block and in phase with it
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 56.6 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# the two clock pins may arrive up to 30 ps apart at integration; an inter-clock figure replaces the
# capturing clock's own, so each one below is that clock's uncertainty plus the 30 ps
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 86.6
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 58.3
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 38
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 38

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the aligner buffers' views are typical only, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# the abstract's timing views leave the clock drivers out, because write_timing_model would add their delay to every arc
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
}
set_load 10 [all_outputs]

# function mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# ingress, round strobe and core reset
set ingress [get_ports {ing* round_start rst_n}]
set_input_delay {*}$core -max 380 $ingress
set_input_delay {*}$core -min 0 $ingress

# egress
set egress [get_ports egr*]
set_output_delay {*}$core -max 470 $egress
set_output_delay {*}$core -min 0 $egress

# AXI4-Lite slave, its reset and the interrupt
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$axi -max 850 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 850 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan: chains 0 to 7 on clk, chain 8 on axi_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 470 [get_ports {scan_in[8]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi -max 470 [get_ports {scan_out[8]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[8]}]
