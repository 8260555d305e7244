source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set stage $::env(ROUTE_STAGE)

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

if {$stage eq "global"} {
  load_corners $::env(LEVEL_DIR)/5_cts.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing

  # global route, with the usage and overflow of each layer
  pin_access
  global_route -congestion_report_file $reports/6_groute_congestion.rpt -congestion_iterations 100 -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  # repair on the routed estimates; only the nets that the repair touched are routed again
  global_route -start_incremental
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
  repair_hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repaired.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  check_placement -verbose

  # ASAP7 has no antenna rules, so this finds nothing unless the kit changes
  if {[check_antennas -report_file $reports/6_groute_antennas.rpt] > 0} {
    utl::error FLW 80 "antenna violations after global route, and the kit has no diode cell to repair them"
  }

  save_stage 6_groute
} else {
  load_corners $::env(LEVEL_DIR)/6_groute.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing

  # a run that has not converged by the last iteration stops there with its violations reported;
  # the repairs on extracted parasitics follow in the ECO stage
  set route_args [list -output_drc $reports/7_route_drc.rpt -output_maze $::env(LEVEL_DIR)/7_route_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(ROUTE_SEED) -verbose 1]
  detailed_route {*}$route_args
  save_stage 7_route

  set violations [detailed_route_num_drvs]
  utl::info FLW 81 "$violations router violations"

  if {[check_antennas -report_file $reports/7_route_antennas.rpt] > 0} {
    utl::error FLW 82 "antenna violations after detailed route"
  }
  if {$violations > 0} {
    utl::error FLW 83 "$violations router violations remain, see $reports/7_route_drc.rpt"
  }
}
