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

proc route_block {seed} {
  detailed_route -output_drc $::reports/8_eco_drc.rpt -output_maze $::folder/8_eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $seed -verbose 1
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

# the boxes of the report's markers in database units; a marker whose box can't be read stops the stage
proc marker_boxes {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set markers 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {violation type} $line]} {
      incr markers
    }
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line - x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                          [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    }
  }
  close $channel
  if {$markers != [llength $boxes]} {
    utl::error FLW 151 "$report: $markers markers but [llength $boxes] boxes read"
  }
  return $boxes
}

# the signal nets with a pin whose shapes reach within $margin microns of a marker
proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set wx1 [expr {$x1 - $grow}]; set wy1 [expr {$y1 - $grow}]
    set wx2 [expr {$x2 + $grow}]; set wy2 [expr {$y2 + $grow}]
    foreach inst [$block getInsts] {
      set b [$inst getBBox]
      if {[$b xMin] > $wx2 || [$b xMax] < $wx1 || [$b yMin] > $wy2 || [$b yMax] < $wy1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set p [$iterm getBBox]
        if {[$p xMin] > $wx2 || [$p xMax] < $wx1 || [$p yMin] > $wy2 || [$p yMax] < $wy1} {
          continue
        }
        set name [$net getName]
        if {[lsearch -exact $nets $name] < 0} {
          lappend nets $name
        }
      }
    }
  }
  return $nets
}

set violations [route_block $::env(ROUTE_SEED)]
# markers that the router keeps through all its iterations are routed again from nothing, with a new
# seed each time: in the top's last round of the second clean build of release 1.1 one short on M6
# between a wire into u_slice0/wbus_data[259] and the slice's edge stayed through 30 iterations and
# stopped the stage. Taking that net's wire down and routing again by hand in a fresh session ended with
# no marker, while the same in the stage at another thread count kept the short, so one retry is not
# enough: the first takes down the wires of the nets that the markers name (if they name none, as the
# second does), the later ones also those of every net with a pin within 5 and then 10 um of a marker
set retries 3
for {set attempt 1} {$violations > 0 && $attempt <= $retries} {incr attempt} {
  set nets [marked_nets $reports/8_eco_drc.rpt]
  if {$attempt > 1 || ![llength $nets]} {
    foreach name [nets_near [marker_boxes $reports/8_eco_drc.rpt] [expr {5.0 * max($attempt - 1, 1)}]] {
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  foreach name $nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set seed [expr {$::env(ROUTE_SEED) + $attempt}]
  utl::info FLW 150 "round $round retry $attempt: $violations router violations, the wires of [llength $nets] nets taken down and routed again with seed $seed: [lrange $nets 0 9]"
  if {![llength $nets]} {
    break
  }
  set violations [route_block $seed]
}
save_stage 8_eco_work

utl::info FLW 92 "round $round: $violations router violations"
if {[check_antennas -report_file $reports/8_eco_antennas.rpt] > 0} {
  utl::error FLW 93 "antenna violations after the ECO"
}
if {$violations > 0} {
  utl::error FLW 94 "$violations router violations remain after the ECO, see $reports/8_eco_drc.rpt"
}
