source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/zones.tcl

load_stage $::env(LEVEL_DIR)/3_pdn.odb

set_routing

# first placement for the pins, the zones and the chain order
global_placement -skip_io -density $::env(PLACE_DENSITY)

# registers held where the data flow puts them
if {$::env(ZONE_CELLS) ne ""} {
  hold_in_zones $::env(ZONE_CELLS) $::env(ZONE_BOXES)
}

# chains by location, ahead of the port buffers so that these stay between port and chain
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# port buffers, pins beside their cells, then the timing-driven placement
with_scan_enable_free {
  buffer_ports
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
keep_supply_pins $::env(SUPPLY_PIN_LAYER)
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  global_placement -timing_driven -routability_driven -routability_use_grt -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}
release_zones

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_1_global
