# the routed netlist with VDD and VSS on every cell and block, for LVS and power-aware simulation
read_db $::env(HANDOFF_SOURCE)/final.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
