source $::env(FLOW_SCRIPTS)/load.tcl

load_stage $::env(LEVEL_DIR)/4_1_global.odb

set_routing

# spare clusters join the logic ahead of its legalization
source $::env(FLOW_SCRIPTS)/spares.tcl
insert_spares
foreach line [spare_report] {
  utl::info FLW 125 $line
}

estimate_parasitics -placement

# electrical repair, then setup
with_scan_enable_free {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# legal placement, then the slews that legalization moved back into the limits
detailed_placement
optimize_mirroring
estimate_parasitics -placement
with_scan_enable_free {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place
write_verilog $::env(LEVEL_DIR)/4_place.v
