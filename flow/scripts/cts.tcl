source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/zones.tcl

load_corners $::env(LEVEL_DIR)/4_place.odb
set block [ord::get_db_block]
set_routing
set_wire_rc -clock -layer M5

# branches are balanced where hold binds
set corner $::env(CLOCK_BALANCE_CORNER)

proc clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times clk $::corner]} {
    utl::error FLW 60 "no clk arrival at $pin"
  }
  return [expr {[dict get $times clk $::corner] * 1e12}]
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

# a branch for each zone between macro columns and one for the clock gates, each with a root at its
# sinks' centre, so that every tree stays within its zone and no leaf wire crosses a macro
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend sinks gated [list $iterm $x $y]
    continue
  }
  set index 0
  foreach span [zone_spans] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} break
    incr index
  }
  dict lappend sinks zone$index [list $iterm $x $y]
}
set branches {}
dict for {branch members} $sinks {
  set location [list [expr {round([mean [lmap member $members {lindex $member 1}]])}] \
    [expr {round([mean [lmap member $members {lindex $member 2}]])}]]
  set net [new_root $branch $clock_net $location]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set branches $branch [$block findInst clkroot_$branch]
  utl::info FLW 62 "branch $branch: [llength $members] clock pins"
}
detailed_placement

clock_tree_synthesis -clk_nets [concat clk [lmap branch [dict keys $branches] {string cat clk_ $branch}]] \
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

# a chain of buffers from a feed net to a pin, spread from the feed's driver towards the pin
proc set_chain {iterm feed count name} {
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
  lassign [[[$feed getFirstDriverInst] findITerm Y] getAvgXY] found x0 y0
  set net $feed
  for {set index 0} {$index < $count} {incr index} {
    set master [expr {$index == $count - 1 ? $::env(CLOCK_CHAIN_LAST) : $::env(CLOCK_CHAIN_BUFFER)}]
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
    lassign $chain iterm feed measure target least
    dict set counts $name $least
    set_chain $iterm $feed $least $name
  }
  detailed_placement
  update_timing
  dict for {name chain} $chains {
    dict set bases $name [{*}[lindex $chain 2]]
  }
  for {set pass 0} {$pass < $::env(CLOCK_CHAIN_PASSES)} {incr pass} {
    set changed 0
    dict for {name chain} $chains {
      lassign $chain iterm feed measure target least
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
      set_chain $iterm $feed $next $name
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

# branches: the slowest one sets the arrival that the others are padded to
set feeds {}
set bases {}
dict for {branch root} $branches {
  dict set feeds $branch [[$root findITerm A] getNet]
  dict set bases $branch [branch_mean $branch]
  utl::info FLW 65 [format "branch %s: %d registers at %.1f ps" $branch [llength [dict get $registers $branch]] [dict get $bases $branch]]
}
set arrival [tcl::mathfunc::max {*}[dict values $bases]]
set chains {}
dict for {branch root} $branches {
  set early [expr {[dict exists $::env(CLOCK_BRANCH_EARLY) $branch] ? [dict get $::env(CLOCK_BRANCH_EARLY) $branch] : 0}]
  dict set chains pad_$branch [list [$root findITerm A] [dict get $feeds $branch] [list branch_mean $branch] \
    [expr {$arrival - $early}] 0]
}
fit_chains $chains

# macro clock pins: each is fed beside the nearest branch root, with its target from the registers
# that drive its inputs less the offset; a hardened block instead gets the registers' arrival less
# its own insertion delay
set chains {}
set index 0
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  dict for {branch root} $branches {
    if {$branch eq "gated"} continue
    lassign [$root getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $branch $distance]
    }
  }
  set feed [dict get $feeds [lindex $nearest 0]]
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(BLOCK_INSERTION_DELAY) $master]} {
    set target [expr {$arrival - [dict get $::env(BLOCK_INSERTION_DELAY) $master]}]
  } else {
    set_chain $iterm $feed 1 macro_$index
    update_timing
    set drivers {}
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
  }
  dict set chains macro_$index [list $iterm $feed [list clock_arrival $name/[[$iterm getMTerm] getName]] $target 1]
  incr index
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

# setup at the slow corner, then hold at the fast one
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
utl::info FLW 67 "[expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers"

detailed_placement
optimize_mirroring
check_placement -verbose

update_timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage 5_cts
