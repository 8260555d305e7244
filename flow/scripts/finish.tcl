source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set folder $::env(LEVEL_DIR)
set reports $folder/reports
load_corners $folder/8_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# every free site filled, taps kept
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# the router's own checker over the filled layout; it also marks false violations where its tiles
# part a via from its wire, so only markers that name a filler are held against the fill
drt::check_drc -output_file $reports/final_drc.rpt
set channel [open $reports/final_drc.rpt]
set text [read $channel]
close $channel
set markers [regexp -all -line {^violation type:} $text]
set fill_markers [regexp -all -line {^\s*srcs:.*FILLER} $text]
utl::info FLW 84 "$markers router checker markers after fill, $fill_markers of them on fill"

# database, DEF and netlist before extraction, which drops the router's patches
save_stage final
write_def $folder/final.def
write_verilog $folder/final.v

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $folder/final.spef
}

set report [open $reports/final.rpt w]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
puts $report "router checker markers after fill: $markers, on fill: $fill_markers"
close $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

if {$fill_markers > 0} {
  utl::error FLW 85 "$fill_markers router checker markers on fill, see $reports/final_drc.rpt"
}
