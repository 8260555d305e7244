source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# ECO on the routed database, in rounds on extracted parasitics: slew and capacitance, then setup at the
# slow corner and hold at the fast one. Cells that the repair leaves alone are locked, so only new and
# resized cells move, and only the nets whose pins changed are routed again.

set folder $::env(LEVEL_DIR)
set reports $folder/reports
file mkdir $reports

# each instance's master and place
proc cell_signatures {} {
  set signatures {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $signatures
}

# each net's pins with their cells' masters and places
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      concat [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]
    }]]
  }
  return $signatures
}

# the tree ends at the clock gates, and repair_design leaves clock nets alone, so a gate whose registers
# see a clock slew over the target gets a repeater at their centre; a repeater that still misses the
# target after the next extraction is sized up
proc load_slew {driver} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc drive_gated_clocks {target repeater} {
  set changed 0
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match gated_* [file tail [$inst getName]]]} {
      set slew [load_slew [$inst getName]/Y]
      set sizes [lsearch -all -inline -glob $::env(CTS_BUFFERS) BUFx*]
      lappend sizes BUFx16f_[lindex [split $master _] 1]_75t_[lindex [split $master _] end]
      lappend sizes BUFx24_[lindex [split $master _] 1]_75t_[lindex [split $master _] end]
      set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
      if {$slew > $target && $next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        utl::info FLW 96 [format "%s: clock slew %.1f ps, sized to %s" [$inst getName] $slew $next]
        incr changed
      }
      continue
    }
    if {![string match ICG* $master]} continue
    set slew [load_slew [$inst getName]/GCLK]
    if {$slew <= $target} continue
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    insert_buffer -buffer_cell $repeater -net [$net getName] -location [list $x $y] \
      -buffer_name gated_${name} -net_name gated_${name}_net
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
      }
    }
    utl::info FLW 97 [format "%s: clock slew %.1f ps at %d registers, repeater added" [$inst getName] $slew [llength $xs]]
    incr changed
  }
  return $changed
}

# registers at the ports must stay near the mean arrival, which the port budgets count from; one whose
# clock at the slow corner is earlier than the target allows gets a repeater on its own leaf branch
proc port_registers {} {
  set found {}
  set seen {}
  set front {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getNet] eq "NULL"} continue
    lappend front [list [$term getNet] [expr {[$term getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net direction
    if {[dict exists $seen [$net getName],$direction]} continue
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$direction eq "forward" && ![$iterm isInputSignal]} continue
      if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
      if {[string match *DF* $master]} {
        if {$pin in {D SI QN Q}} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
          lappend front [list $next $direction]
        }
      }
    }
  }
  return [dict keys $found]
}

proc delay_early_port_registers {target repeater} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set ports {}
  foreach inst [port_registers] {
    dict set ports $inst 1
  }
  set leaves {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $ports [$inst getName]] || $mean - [dict get $corners slow] <= $target * 1e-12} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $pin $inst]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  dict for {net loads} $leaves {
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [[lindex $load 1] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
    insert_buffer -buffer_cell $repeater -net $net -load_pins [lmap load $loads {lindex $load 0}] \
      -location [list $x $y] -buffer_name port_delay_$index -net_name port_delay_${index}_net
    utl::info FLW 98 "[llength $loads] port registers on $net more than $target ps early, repeater added"
    incr index
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_delay_* [file tail [$inst getName]]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
  }
  return $index
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a long wire that extraction finds over the slew limit, where the estimates that repair_design buffers
# by had it within, gets a repeater halfway along
proc repeat_long_wires {limit repeater} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] || [llength [$db_net getBTerms]]} continue
    set driver [$db_net getFirstDriverInst]
    if {$driver eq "NULL"} continue
    lassign [box_centre [$driver getBBox]] x0 y0
    lassign [box_centre [[sta::sta_to_db_inst [$pin instance]] getBBox]] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) < 20 * $dbu} continue
    if {[catch {insert_buffer -buffer_cell $repeater -net [get_full_name $net] -load_pins [list $pin] \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name wire_repeat_$::env(ECO_ROUND)_$index -net_name wire_repeat_$::env(ECO_ROUND)_${index}_net} message]} {
      utl::warn FLW 85 "[get_full_name $pin]: no repeater ($message)"
      continue
    }
    utl::info FLW 87 [format "%s: slew %.1f ps at the end of a long wire, repeater added" [get_full_name $pin] $slew]
    incr index
  }
  return $index
}

# a register fed straight from a cell on a port net misses hold with nothing that the repair may change,
# since that cell stays; each such register gets a delay cell in front of it, and the repair then works
# on the net between the two
proc delay_port_fed_registers {cell} {
  set count 0
  foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    set driver [$db_net getFirstDriverInst]
    if {$driver eq "NULL" || ![$driver isDoNotTouch] || [$db_net isDoNotTouch]} continue
    lassign [box_centre [[sta::sta_to_db_inst [$pin instance]] getBBox]] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_hold_$::env(ECO_ROUND)_$count -net_name port_hold_$::env(ECO_ROUND)_${count}_net
    incr count
  }
  return $count
}

# the repair leaves a few hold endpoints in a round (RSZ-0064) where no net that it may change is left on
# the path; each such register input with setup to spare gets a delay cell right in front of it, the
# smallest one that covers its miss
proc mend_hold {margin room cells} {
  # the paths are read out first, since the timer's paths do not outlive a change of the netlist
  set misses {}
  foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || ![$pin is_load]} continue
    lappend misses [list [get_full_name $pin] [expr {$margin - [get_property $path slack]}]]
  }
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach miss $misses {
    lassign $miss name short
    set pin [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -to $pin] 0] slack]
    if {$setup eq "" || $setup < $room} {
      utl::warn FLW 81 [format "%s: hold %.1f ps short, but only %s ps of setup; no delay cell" $name $short $setup]
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] isDoNotTouch]} continue
    set cell [lindex $cells [expr {$short < 12 ? 0 : "end"}]]
    lassign [box_centre [[sta::sta_to_db_inst [$pin instance]] getBBox]] x y
    insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_mend_$::env(ECO_ROUND)_$count -net_name hold_mend_$::env(ECO_ROUND)_${count}_net
    utl::info FLW 82 [format "%s: hold %.1f ps short after the repair, %s added" $name $short $cell]
    incr count
  }
  return $count
}

# the repair leaves setup misses at clock-gate enables, whose gating checks it does not take as
# endpoints (RSZ-0098 on a slice round measured at -12.5 ps at u_icg/ENA); on each such path the
# buffer with the slowest output edge is sized up one step, in passes until none is left to grow
proc mend_setup {margin ladder passes} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set chosen {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set best ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch]} continue
        set size [lsearch -exact $ladder [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $ladder] - 1} continue
        set edge [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$best eq "" || $edge > [lindex $best 1]} {
          set best [list [$inst getName] $edge $size]
        }
      }
      if {$best ne "" && ![dict exists $chosen [lindex $best 0]]} {
        dict set chosen [lindex $best 0] [lindex $best 2]
      }
    }
    if {![dict size $chosen]} break
    dict for {name size} $chosen {
      replace_cell [get_cells $name] [lindex $ladder [expr {$size + 1}]]
      incr count
    }
    sta::worst_slack_cmd max
  }
  return $count
}

# delay cells that an earlier hold repair left on a path that now misses setup are sized down a step
# where the path keeps the room in hold slack at the fast corner, and back where it does not: the setup
# repair neither removes nor resizes them (the slice's write-bus inputs kept two HB4 cells each, 70.6 ps
# of hold slack at FF, and missed setup by 20.9 ps at SS); taking a cell out broke the incremental
# global route (GRT-0703). Pin names are taken from the paths before any query, since the timer's paths
# do not outlive a property read (signal 11 in Path::minMax)
proc trim_hold_cells {setup_margin room cells passes} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths {}
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
      lappend paths [lmap pin [[$end path] pins] {get_full_name $pin}]
    }
    set chosen {}
    foreach names $paths {
      foreach name $names {
        if {![regexp {^(.*)/Y$} $name -> inst_name]} continue
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set size [lsearch -exact $cells [[$inst getMaster] getName]]
        if {$size <= 0} continue
        dict set chosen $inst_name $size
        break
      }
    }
    set kept 0
    dict for {name size} $chosen {
      replace_cell [get_cells $name] [lindex $cells [expr {$size - 1}]]
    }
    sta::worst_slack_cmd max
    dict for {name size} $chosen {
      if {[get_property [get_pins $name/Y] slack_min] < $room} {
        replace_cell [get_cells $name] [lindex $cells $size]
      } else {
        incr kept
      }
    }
    sta::worst_slack_cmd max
    incr count $kept
    if {$kept == 0} break
  }
  return $count
}

# the constraints' port budgets count from the register nearest the mean clock arrival, which the
# constraints choose when they are read: read before the extracted wires, they took u_bank3/address[10]
# on the slice, 21 ps before the register that sign-off took, and the ECO passed input paths that
# sign-off failed. The constraints are read again on the extraction, and the extraction after them,
# since a load set after it is timed wrongly until it is read again
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  array unset ::clock_arrival::chosen
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  utl::info FLW 143 "port budgets count from [join [lsort [array names ::clock_arrival::chosen]] {, }]"
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# each round is three sessions: one extracts and measures, one repairs a database that no extraction has
# touched, since extraction drops the router's patches and the router then starts over, and one routes
set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)
load_corners $folder/8_eco_work.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set spef $folder/8_eco.spef

if {$step eq "measure"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_extraction $spef
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set electrical [electrical_violations]
  utl::info FLW 90 [format "round %d: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew and capacitance violations" \
    $round $setup $hold $electrical]

  # a round that improves none of the three figures ends the stage
  set verdict [expr {$setup >= 0 && $hold >= 0 && $electrical == 0 ? "clean" : "repair"}]
  if {$round > 0 && $verdict eq "repair"} {
    set previous [open $folder/8_eco.status]
    lassign [split [string trim [read $previous]] \n] last figures
    close $previous
    lassign $figures - last_setup - last_hold - last_electrical
    if {$setup <= $last_setup && $hold <= $last_hold && $electrical >= $last_electrical} {
      set verdict stalled
      utl::info FLW 88 "round $round: no figure improved on the round before, the stage ends here"
    }
  }
  set status [open $folder/8_eco.status w]
  puts $status $verdict
  puts $status [format "setup %.1f hold %.1f electrical %d" $setup $hold $electrical]
  close $status
  exit
}

# nets that the repair changes lose their extracted parasitics and fall back to the estimates, which
# must exist or the new wires would be timed as bare pins
set_routing
estimate_parasitics -placement
read_extraction $spef
set setup [worst_slack -max -scene slow]

# the router fails on a port net whose wire was taken down, so port nets and the cells on them stay
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

set cells_before [cell_signatures]
set nets_before [net_signatures]
global_route -start_incremental
utl::info FLW 95 "round $round: [drive_gated_clocks $::env(ECO_CLOCK_GATE_SLEW) $::env(CLOCK_REPEATER)] clock gates given a repeater or repeaters sized"

# the timer is brought up to date with the new clock repeaters before any repair, since the top's hold
# repair crashed (signal 11 in its worst-slack search) on the clock network as it stood before them
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# a timing query right after the reread: without one, the later steps left the timer on figures that
# put a slice round 26 ps better than its extraction (+13.8 ps against -12.5), and the repair then
# found no setup violations (RSZ-0098)
worst_slack -max -scene slow
# a level's own steps, ahead of the repair: the top fits its slice pins' clock chains here
if {$::env(ECO_LEVEL_TCL) ne ""} {
  source $::env(ECO_LEVEL_TCL)
}
if {$round == 0 && $::env(ECO_PORT_SKEW) ne ""} {
  utl::info FLW 99 "[delay_early_port_registers $::env(ECO_PORT_SKEW) $::env(CLOCK_CHAIN_BUFFER)] port register branches delayed"
}
utl::info FLW 86 "round $round: [repeat_long_wires $::env(ECO_MAX_SLEW) $::env(ECO_WIRE_REPEATER)] long wires repeated"
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
# the repair aims past zero by a margin, since the nets that it changes are timed on estimates until the
# next round's extraction, and those came out a few ps slower (a round that ended at +2.5 ps on its
# estimates measured -2.7 ps extracted on the slice)
# the worst slack is read again right before the repair, which it decides on
utl::info FLW 144 "round $round: [trim_hold_cells $::env(ECO_SETUP_MARGIN) $::env(ECO_TRIM_HOLD_ROOM) $::env(HOLD_CELLS) 4] delay cells on paths short of setup sized down"
set setup [worst_slack -max -scene slow]
utl::info FLW 77 [format "round %d: setup WNS %.1f ps at slow before the repair" $round $setup]
if {$setup < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
}
utl::info FLW 78 "round $round: [mend_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_SETUP_LADDER) 4] buffers on paths short of setup sized up after the repair"
set cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $cells
utl::info FLW 84 "round $round: [delay_port_fed_registers [lindex $::env(HOLD_CELLS) end]] registers fed from port cells given a delay cell"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
utl::info FLW 83 "round $round: [mend_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_MEND_SETUP_ROOM) $::env(HOLD_CELLS)] register inputs given a delay cell after the hold repair"
set_dont_use $cells

# cells with the master and place they had keep them; new and resized ones are legalised around them,
# a site clear on each side, because a new cell against an old register left the register's D pin
# without an access point (DRT-1231 on the rebuilt slice)
set locked {}
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend placed $name
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[llength $placed]} {
  set_placement_padding -instances [get_cells $placed] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the access points saved before global routing belong to the old placement, and the router stopped on
# a register pin that they left without one (DRT-1231), so they are found again
pin_access

set changed 0
dict for {name signature} [net_signatures] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}

# a new or moved cell can take the access points of its neighbours' pins, and the router then stops
# on a net that was never touched (DRT-1231), so the neighbours' nets are routed again too; port
# nets keep their wires, as above
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set cells_after [expr {$::env(ECO_NEIGHBOURS) ? [cell_signatures] : {}}]
set neighbours 0
set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 1}]
dict for {name signature} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $signature} continue
  set box [[[ord::get_db_block] findInst $name] getBBox]
  foreach y [list [$box yMin] [expr {[$box yMin] - [$box getDY]}] [expr {[$box yMin] + [$box getDY]}]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry x0 x1 other
      if {$x1 < [$box xMin] - $margin || $x0 > [$box xMax] + $margin} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
        odb::dbWire_destroy [$net getWire]
        incr neighbours
      }
    }
  }
}
utl::info FLW 89 "round $round: $neighbours nets beside new and moved cells routed again"

# the incremental global route takes the detailed wires of every net when it ends (none of 16,145 were
# left on the slice), so the router routes the whole block again in each round; kept wires (detached around
# the global route) left a register pin of the input strip without an access point (DRT-1231) in two trials
global_route -end_incremental
utl::info FLW 91 "round $round: [expr {[llength [dict keys [cell_signatures]]] - [llength [dict keys $cells_before]]}] cells added, $changed nets routed again"
save_stage 8_eco_work
