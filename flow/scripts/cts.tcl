source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

load_corners $::env(LEVEL_DIR)/4_place.odb
set block [ord::get_db_block]
set_routing
set_wire_rc -clock -layer M5

# branches are balanced where hold binds
set corner $::env(CLOCK_BALANCE_CORNER)

# rising-edge arrival in ps of the clock that reaches a pin; each register has one
proc clock_arrival {pin {corner ""}} {
  if {$corner eq ""} {
    set corner $::corner
  }
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set clock [lindex [dict keys $times] 0]
  if {$clock eq "" || ![dict exists $times $clock $corner]} {
    utl::error FLW 60 "no clock arrival at $pin"
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# a root buffer driving a new clock net, fed from the net of the pin it replaces
proc new_root {name feed location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkroot_$name]
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

# macro clock pins leave the net; they get chains of their own once the trees stand
set clock_net [$block findNet clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 61 "[llength $macro_pins] macro clock pins held off the tree"

# zones: the strips between columns of macros that span most of the core's height, or bands around
# rows of macros that span most of its width, each to the middle of the channels
proc clock_zones {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict incr columns "[$box xMin] [$box xMax]" [$box getDY]
      dict incr rows "[$box yMin] [$box yMax]" [$box getDX]
    }
  }
  set spans {}
  set west [$core xMin]
  if {$::env(CLOCK_ZONES) ne "columns"} {
    set columns {}
  }
  foreach column [lsort -integer -index 0 [dict keys $columns]] {
    lassign $column x0 x1
    if {[dict get $columns $column] < $::env(CLOCK_ZONE_SPAN) * [$core dy]} continue
    if {$x0 > $west} {
      lappend spans [list $west $x0 [$core yMin] [$core yMax]]
    }
    set west [expr {max($west, $x1)}]
  }
  if {[llength $spans]} {
    return [concat $spans [list [list $west [$core xMax] [$core yMin] [$core yMax]]]]
  }
  set bands {}
  set south [$core yMin]
  set previous ""
  foreach row [lsort -integer -index 0 [dict keys $rows]] {
    if {[dict get $rows $row] < $::env(CLOCK_ZONE_SPAN) * [$core dx]} continue
    if {$previous ne ""} {
      set middle [expr {([lindex $previous 1] + [lindex $row 0]) / 2}]
      lappend bands [list [$core xMin] [$core xMax] $south $middle]
      set south $middle
    }
    set previous $row
  }
  return [concat $bands [list [list [$core xMin] [$core xMax] $south [$core yMax]]]]
}

# a branch for each zone and one for the clock gates, each with a root at its sinks' centre, so
# that every tree stays within its zone and no leaf wire crosses a macro
set zones [clock_zones]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend sinks gated [list $iterm $x $y]
    continue
  }
  set index 0
  foreach zone $zones {
    lassign $zone x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} break
    incr index
  }
  dict lappend sinks zone$index [list $iterm $x $y]
}

# every other clock is one branch from its own port
set feeds {}
dict for {branch members} $sinks {
  dict set feeds $branch $clock_net
}
foreach port $::env(CTS_OTHER_CLOCKS) {
  set net [$block findNet $port]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks $port [list $iterm $x $y]
  }
  dict set feeds $port $net
}

set branches {}
dict for {branch members} $sinks {
  set location [list [expr {round([mean [lmap member $members {lindex $member 1}]])}] \
    [expr {round([mean [lmap member $members {lindex $member 2}]])}]]
  set net [new_root $branch [dict get $feeds $branch] $location]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set branches $branch [$block findInst clkroot_$branch]
  utl::info FLW 62 "branch $branch: [llength $members] clock pins"
}
detailed_placement

# the roots are fed by the tree builder, or by repeaters from the port that follow the same way as
# those of a block's pin, so that both change alike from corner to corner
set roots [lmap branch [dict keys $branches] {string cat clk_ $branch}]
if {$::env(CLOCK_FEED) eq "tree"} {
  set roots [concat clk $::env(CTS_OTHER_CLOCKS) $roots]
}
clock_tree_synthesis -clk_nets $roots \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS) -repair_clock_nets
set_propagated_clock [all_clocks]
update_timing

# the clock network below an instance: through buffers and clock gates to the registers
proc below {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[[$output getNet] getSigType] ne "CLOCK" && ![string match ICG* [[$current getMaster] getName]]} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $found} {
          lappend found [$load getInst]
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $found
}
set registers {}
dict for {branch root} $branches {
  set pins {}
  foreach inst [below $root] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] && [$inst isCore]} {
      lappend pins [pin_name $clock]
    }
  }
  dict set registers $branch $pins
}
proc branch_mean {branch} {
  return [mean [lmap pin [dict get $::registers $branch] {clock_arrival $pin}]]
}

# a chain of buffers from a feed net to a pin, spread evenly from the feed's driver to the pin; the
# first ones can be repeaters of another size for a long way
proc set_chain {iterm feed count name {repeaters 0}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${name}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lassign [$iterm getAvgXY] found x1 y1
  if {[$feed getFirstDriverInst] ne "NULL"} {
    lassign [[[$feed getFirstDriverInst] findITerm Y] getAvgXY] found x0 y0
  } else {
    set box [[lindex [[lindex [$feed getBTerms] 0] getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set net $feed
  for {set index 0} {$index < $count} {incr index} {
    if {$index < $repeaters} {
      set master [expr {$name in $::block_chains ? $::env(CLOCK_BLOCK_REPEATER) : $::env(CLOCK_REPEATER)}]
    } elseif {$index == $count - 1} {
      set master $::env(CLOCK_CHAIN_LAST)
    } else {
      set master $::env(CLOCK_CHAIN_BUFFER)
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    set share [expr {double($index + 1) / ($count + 1)}]
    $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# each chain's length is set from the delay it still misses, at the delay of one of its buffers as
# measured so far; chains stop changing once within the tolerance
proc fit_chains {chains} {
  set counts {}
  set bases {}
  dict for {name chain} $chains {
    lassign $chain iterm feed measure target least repeaters
    dict set counts $name $least
    set_chain $iterm $feed $least $name $repeaters
  }
  detailed_placement
  update_timing
  dict for {name chain} $chains {
    dict set bases $name [{*}[lindex $chain 2]]
  }
  for {set pass 0} {$pass < $::env(CLOCK_CHAIN_PASSES)} {incr pass} {
    set changed 0
    dict for {name chain} $chains {
      lassign $chain iterm feed measure target least repeaters
      set count [dict get $counts $name]
      set value [{*}$measure]
      set step $::env(CLOCK_CHAIN_STEP)
      if {$count > $least} {
        set step [expr {max(2.0, ($value - [dict get $bases $name]) / ($count - $least))}]
      }
      set error [expr {$value - $target}]
      set next [expr {max($least, $count + round(-$error / $step))}]
      if {abs($error) <= $::env(CLOCK_CHAIN_TOLERANCE) || $next == $count} continue
      dict set counts $name $next
      set_chain $iterm $feed $next $name $repeaters
      incr changed
    }
    utl::info FLW 63 "pass $pass: $changed chains changed"
    if {$changed == 0} break
    detailed_placement
    update_timing
  }
  dict for {name chain} $chains {
    lassign $chain iterm feed measure target least
    utl::info FLW 64 [format "%s: %d buffers, %.1f ps against %.1f ps" $name [dict get $counts $name] [{*}$measure] $target]
  }
}

# each macro clock pin is fed beside the nearest root of a branch of the main clock
set feeds {}
dict for {branch root} $branches {
  dict set feeds $branch [[$root findITerm A] getNet]
}
set macro_branches {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  dict for {branch root} $branches {
    if {$branch eq "gated" || $branch in $::env(CTS_OTHER_CLOCKS)} continue
    lassign [$root getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $branch $distance]
    }
  }
  lappend macro_branches [lindex $nearest 0]
}

# a block's insertion delay at the fast corner, or at the slow one where it is given
proc block_insertion {master corner} {
  if {$corner eq "slow" && [info exists ::env(BLOCK_INSERTION_SLOW)] && $::env(BLOCK_INSERTION_SLOW) ne ""} {
    return [dict get $::env(BLOCK_INSERTION_SLOW) $master]
  }
  return [dict get $::env(BLOCK_INSERTION_DELAY) $master]
}

# a hardened block's pin must lead the registers by the block's insertion delay, so it is fed from
# the port by repeaters, and the earliest arrival that they give it may push the registers later
set earliest 0
set fastest {}
set index 0
set block_chains {}
foreach iterm $macro_pins {
  set master [[[$iterm getInst] getMaster] getName]
  if {[dict exists $::env(BLOCK_INSERTION_DELAY) $master]} {
    lappend block_chains macro_$index
    set best ""
    for {set count 1} {$count <= $::env(CLOCK_BLOCK_REPEATERS)} {incr count} {
      set_chain $iterm $clock_net $count macro_$index $count
      update_timing
      set time [clock_arrival [pin_name $iterm]]
      if {$best eq "" || $time < [lindex $best 1]} {
        set best [list $count $time]
      }
    }
    dict set fastest $index [lindex $best 0]
    set earliest [expr {max($earliest, [lindex $best 1] + [block_insertion $master $corner])}]
  }
  incr index
}

# with repeaters, each root gets the count that brings its registers earliest
set least {}
dict for {branch root} $branches {
  dict set least $branch 0
}
if {$::env(CLOCK_FEED) eq "repeaters"} {
  set best {}
  for {set count 1} {$count <= $::env(CLOCK_BLOCK_REPEATERS)} {incr count} {
    dict for {branch root} $branches {
      set_chain [$root findITerm A] [dict get $feeds $branch] $count pad_$branch $count
    }
    detailed_placement
    update_timing
    dict for {branch root} $branches {
      set time [branch_mean $branch]
      if {![dict exists $best $branch] || $time < [lindex [dict get $best $branch] 1]} {
        dict set best $branch [list $count $time]
      }
    }
  }
  dict for {branch root} $branches {
    dict set least $branch [lindex [dict get $best $branch] 0]
    set_chain [$root findITerm A] [dict get $feeds $branch] [dict get $least $branch] pad_$branch [dict get $least $branch]
  }
  detailed_placement
  update_timing
}

# branches: the slowest one, or the blocks, set the arrival that the others are padded to; the
# clocks arrive together at the pins, so branches of another clock are padded alike
set bases {}
dict for {branch root} $branches {
  dict set bases $branch [branch_mean $branch]
  utl::info FLW 65 [format "branch %s: %d registers at %.1f ps" $branch [llength [dict get $registers $branch]] [dict get $bases $branch]]
}
set arrival [tcl::mathfunc::max $earliest {*}[dict values $bases]]
set chains {}
set others {}
dict for {branch root} $branches {
  set early [expr {[dict exists $::env(CLOCK_BRANCH_EARLY) $branch] ? [dict get $::env(CLOCK_BRANCH_EARLY) $branch] : 0}]
  set chain [list [$root findITerm A] [dict get $feeds $branch] [list branch_mean $branch] \
    [expr {$arrival - $early}] [dict get $least $branch] [dict get $least $branch]]
  if {$branch in $::env(CTS_OTHER_CLOCKS)} {
    dict set others pad_$branch $chain
  } else {
    dict set chains pad_$branch $chain
  }
}
fit_chains $chains

# another clock's registers meet the core clock's registers of the group that they exchange data with,
# whose mean can sit off the arrival of the whole tree
proc group_mean {pattern} {
  set pins {}
  dict for {branch members} $::registers {
    if {$branch in $::env(CTS_OTHER_CLOCKS)} continue
    foreach pin $members {
      if {[string match $pattern $pin]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 68 "no core clock registers match $pattern"
  }
  return [mean [lmap pin $pins {clock_arrival $pin}]]
}
if {[dict size $others]} {
  set meet [group_mean $::env(CLOCK_MEET_GROUP)*]
  utl::info FLW 69 [format "core clock registers of %s at %.1f ps" $::env(CLOCK_MEET_GROUP) $meet]
  dict for {name chain} $others {
    dict set others $name [lreplace $chain 3 3 $meet]
  }
  fit_chains $others
}

# macro clock pins: a block leads the registers by its insertion delay, after its repeaters
proc core_mean {corner} {
  set values {}
  dict for {branch members} $::registers {
    if {$branch in $::env(CTS_OTHER_CLOCKS)} continue
    foreach pin $members {
      lappend values [clock_arrival $pin $corner]
    }
  }
  return [mean $values]
}

# with the block's insertion delay known at both corners, its registers are set against the core
# clock's registers at the mean of the two corners' offsets, since the block's tree and the
# padding ahead of it do not slow down alike from the fast corner to the slow one
proc block_offset {pin master} {
  set offsets {}
  foreach corner {slow fast} {
    set insertion [block_insertion $master $corner]
    lappend offsets [expr {[clock_arrival $pin $corner] + $insertion - [core_mean $corner]}]
  }
  return [mean $offsets]
}

set both_corners [expr {[info exists ::env(BLOCK_INSERTION_SLOW)] && $::env(BLOCK_INSERTION_SLOW) ne ""}]
set chains {}
set index 0
foreach iterm $macro_pins {
  set master [[[$iterm getInst] getMaster] getName]
  if {[dict exists $::env(BLOCK_INSERTION_DELAY) $master]} {
    set repeaters [dict get $fastest $index]
    if {$both_corners} {
      dict set chains macro_$index [list $iterm $clock_net [list block_offset [pin_name $iterm] $master] \
        0 $repeaters $repeaters]
    } else {
      dict set chains macro_$index [list $iterm $clock_net [list clock_arrival [pin_name $iterm]] \
        [expr {$arrival - [block_insertion $master $corner]}] $repeaters $repeaters]
    }
  }
  incr index
}

# an SRAM leads the registers that drive its inputs by the offset; its chain starts on the latest net
# of its branch's padding from which one buffer still reaches the pin in time
set candidates {}
dict for {branch root} $branches {
  set nets [list [dict get $feeds $branch]]
  for {set step 0} {[set net [$block findNet pad_${branch}_net$step]] ne "NULL"} {incr step} {
    lappend nets $net
  }
  dict set candidates $branch $nets
}
set srams {}
set index 0
foreach iterm $macro_pins branch $macro_branches {
  if {![dict exists $::env(BLOCK_INSERTION_DELAY) [[[$iterm getInst] getMaster] getName]]} {
    dict set srams $index [list $iterm $branch]
  }
  incr index
}
set reached {}
set depth [tcl::mathfunc::max 0 {*}[lmap nets [dict values $candidates] {llength $nets}]]
for {set step 0} {$step < $depth} {incr step} {
  dict for {index sram} $srams {
    lassign $sram iterm branch
    set nets [dict get $candidates $branch]
    set_chain $iterm [lindex $nets [expr {min($step, [llength $nets] - 1)}]] 1 macro_$index
  }
  update_timing
  dict for {index sram} $srams {
    dict set reached $index $step [clock_arrival [pin_name [lindex $sram 0]]]
  }
}
dict for {index sram} $srams {
  lassign $sram iterm branch
  set name [[$iterm getInst] getName]
  set drivers {}
  set_chain $iterm [lindex [dict get $candidates $branch] 0] 1 macro_$index
  update_timing
  foreach path [find_timing_paths -to [get_pins $name/* -filter "direction == input"] -path_delay min \
    -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[catch {get_full_name [get_pins [get_full_name [$start instance]]/CLK]} clock_pin]} continue
    lappend drivers [clock_arrival $clock_pin]
  }
  if {![llength $drivers]} {
    utl::error FLW 66 "no register drives $name"
  }
  set target [expr {[mean $drivers] - $::env(SRAM_CLOCK_OFFSET)}]
  set nets [dict get $candidates $branch]
  set feed [lindex $nets 0]
  dict for {step time} [dict get $reached $index] {
    if {$time <= $target} {
      set feed [lindex $nets [expr {min($step, [llength $nets] - 1)}]]
    }
  }
  dict set chains macro_$index [list $iterm $feed [list clock_arrival [pin_name $iterm]] $target 1 0]
}
fit_chains $chains

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
update_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at the slow corner, then hold at the fast one; buffers stay, since on the estimates a long
# wire looks faster bare, and the top's first routed run lost 160 ps on a 400 um scan input that way
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
set before [llength [get_cells -quiet hold*]]
repair_hold
utl::info FLW 67 "[expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers"

detailed_placement
optimize_mirroring
check_placement -verbose

update_timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage 5_cts
