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

proc route_block {} {
  detailed_route -output_drc $::reports/8_eco_drc.rpt -output_maze $::folder/8_eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(ROUTE_SEED) -verbose 1
  return [detailed_route_num_drvs]
}

# the signal nets that the router's report names in its remaining markers
proc marked_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  close $channel
  return $nets
}

set violations [route_block]
# a marker that the router keeps through all its iterations is routed once more from nothing: in the
# top's last round of the second clean build of release 1.1 one short on M6 between a wire into
# u_slice0/wbus_data[259] and the slice's edge stayed through 30 iterations and stopped the stage;
# taking that net's wire down and routing again by hand on the kept database ended with no marker
if {$violations > 0} {
  set nets [marked_nets $reports/8_eco_drc.rpt]
  foreach name $nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 150 "round $round: $violations router violations, the wires of [llength $nets] nets that they name taken down and routed again: [lrange $nets 0 9]"
  if {[llength $nets]} {
    set violations [route_block]
  }
}
save_stage 8_eco_work

utl::info FLW 92 "round $round: $violations router violations"
if {[check_antennas -report_file $reports/8_eco_antennas.rpt] > 0} {
  utl::error FLW 93 "antenna violations after the ECO"
}
if {$violations > 0} {
  utl::error FLW 94 "$violations router violations remain after the ECO, see $reports/8_eco_drc.rpt"
}
