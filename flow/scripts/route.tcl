source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set stage $::env(ROUTE_STAGE)

# extracted parasitics, read for each corner
proc extract_corners {} {
  set spef $::env(LEVEL_DIR)/7_route.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# each net's pins with their places, to find the nets that a repair touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {
      concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $signatures
}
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
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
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
  # each database is written before extraction, which drops the router's patches
  set route_args [list -output_drc $reports/7_route_drc.rpt -output_maze $::env(LEVEL_DIR)/7_route_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(ROUTE_SEED) -verbose 1]
  detailed_route {*}$route_args
  save_stage 7_route

  # hold on extracted parasitics, in rounds: the cells already placed are locked, so only the repair's
  # buffers move, and the nets whose pins they added are routed again
  for {set round 0} {$round < $::env(HOLD_ECO_ROUNDS)} {incr round} {
    extract_corners
    set hold [worst_slack -min -scene fast]
    utl::info FLW 86 [format "hold WNS %.1f ps at fast after detailed routing, round %d" $hold $round]
    if {$hold >= 0} break
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
      }
    }
    set before [net_signatures]
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    foreach inst $placed {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    set changed 0
    dict for {name signature} [net_signatures] {
      if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
    global_route -end_incremental
    utl::info FLW 87 "$changed nets routed again after the hold repair"
    detailed_route {*}$route_args
    save_stage 7_route
  }
  set violations [detailed_route_num_drvs]
  utl::info FLW 81 "$violations router violations"

  if {[check_antennas -report_file $reports/7_route_antennas.rpt] > 0} {
    utl::error FLW 82 "antenna violations after detailed route"
  }
  if {$violations > 0} {
    utl::error FLW 83 "$violations router violations remain, see $reports/7_route_drc.rpt"
  }
}
