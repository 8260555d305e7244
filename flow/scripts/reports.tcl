source $::env(FLOW_SCRIPTS)/load.tcl

load_stage $::env(LEVEL_DIR)/4_place.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
file mkdir $::env(LEVEL_DIR)/reports
set report [open $::env(LEVEL_DIR)/reports/4_place.rpt w]

# area and cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($unit * $unit)}]
set die [$block getDieArea]
set counts {cells 0 taps 0 macros 0 flops 0 slvt 0 buffers 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
    if {[string match SDFH* $name]} { dict incr counts flops }
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}] [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}]]
puts $report [format "utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f um2 over %.1f um2 of core)" \
  [expr {100.0 * $used / $core_area}] [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]
puts $report [format "instances: %d cells (%d scan flops, %d buffers, %d SLVT = %.1f%%), %d taps, %d macros" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] [dict get $counts taps] [dict get $counts macros]]

# timing at the slow corner, function mode
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
close $report

set ::sta_report_default_digits 1
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock \
  > $::env(LEVEL_DIR)/reports/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(LEVEL_DIR)/reports/4_place_electrical.rpt

# worst path of every endpoint group, one line each
set summary [open $::env(LEVEL_DIR)/reports/4_place_endpoints.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $summary [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}
close $summary

# congestion at global route, with the usage of each layer
set_routing
tee -file $::env(LEVEL_DIR)/reports/4_place_congestion.rpt -quiet \
  [list global_route -allow_congestion -verbose -congestion_report_file $::env(LEVEL_DIR)/reports/4_place_congestion_map.rpt]
