source $::env(FLOW_SCRIPTS)/load.tcl

set folder $::env(LEVEL_DIR)
set reports $folder/reports
set round $::env(ECO_ROUND)
read_db $folder/8_eco_work.odb
set_routing

# nets that the repair changed have no wires; the rest keep theirs, which the router takes as its start
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
utl::info FLW 97 "round $round: $open nets without wires"

detailed_route -output_drc $reports/8_eco_drc.rpt -output_maze $folder/8_eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(ROUTE_SEED) -verbose 1
save_stage 8_eco_work

set violations [detailed_route_num_drvs]
utl::info FLW 92 "round $round: $violations router violations"
if {[check_antennas -report_file $reports/8_eco_antennas.rpt] > 0} {
  utl::error FLW 93 "antenna violations after the ECO"
}
if {$violations > 0} {
  utl::error FLW 94 "$violations router violations remain after the ECO, see $reports/8_eco_drc.rpt"
}
