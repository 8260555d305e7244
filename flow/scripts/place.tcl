source $::env(FLOW_SCRIPTS)/load.tcl

load_stage $::env(LEVEL_DIR)/4_1_global.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# electrical repair, then setup
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place
write_verilog $::env(LEVEL_DIR)/4_place.v
