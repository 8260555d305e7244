# sourced by the ECO stage (eco.tcl) at a level with hardened blocks, after the timer has been brought up to
# date and ahead of the repair
# each hardened block's clock pin was set at the tree from estimated wires; routed, a chain of its
# repeaters came out 41 to 49 ps slower at every corner than the estimate (slice 1 of the top), so the
# block's registers are measured again on the extracted wires, from the pin's arrival and the block's
# insertion delay against the mean of the core clock's registers at the slow and fast corners. A chain
# more than the tolerance off the target has its repeaters sized up, the slowest edge first, or down,
# the fastest edge first, and gets one more repeater at the pin where none can shrink further.
# The estimate is corrected by the guard's last flat measurement (flat timing less the estimate, for
# each block and corner), which the ECO makes after each round's extraction.
proc block_clock_offset {pin master means} {
  # arrivals are read off the timer's vertices, which a search brings up to date after a change
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner {slow fast} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    set clock [lindex [dict keys $times] 0]
    set insertion [dict get [expr {$corner eq "slow" ? $::env(BLOCK_INSERTION_SLOW) : $::env(BLOCK_INSERTION_DELAY)}] $master]
    set correction [dict get $::block_clock_corrections [file dirname $pin] $corner]
    lappend offsets [expr {[dict get $times $clock $corner] * 1e12 + $insertion + $correction - [dict get $means $corner] * 1e12}]
  }
  return [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]
}

proc output_edge {buffer} {
  set output [get_pins [$buffer getName]/Y]
  return [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
}

# the chain stays out of the repair's reach, so a repeater is released only for its change
proc resize_held {buffer master} {
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  replace_cell [get_cells [$buffer getName]] $master
  $buffer setDoNotTouch $held
}

proc refresh_parasitics {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
  worst_slack -max -scene slow
}

proc fit_block_clocks {target tolerance sizes} {
  lassign [::clock_arrival::measure clk] name pins means
  set count 0
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![dict exists $::env(BLOCK_INSERTION_DELAY) $master]} continue
    set iterm [$inst findITerm clk]
    set pin [$inst getName]/clk
    # the chain: buffers back from the pin, each driving the next alone
    set chain {}
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} break
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    set offset [block_clock_offset $pin $master $means]
    set first $offset
    set steps 0
    while {abs($offset - $target) > $tolerance && $steps < 40} {
      incr steps
      set late [expr {$offset > $target}]
      set best ""
      foreach buffer $chain {
        set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
        if {$size < 0 || ($late && $size == [llength $sizes] - 1) || (!$late && $size == 0)} continue
        set edge [output_edge $buffer]
        if {$best eq "" || ($late ? $edge > [lindex $best 1] : $edge < [lindex $best 1])} {
          set best [list $buffer $edge $size]
        }
      }
      if {$best ne ""} {
        lassign $best buffer edge size
        resize_held $buffer [lindex $sizes [expr {$size + ($late ? 1 : -1)}]]
        incr count
      } elseif {!$late} {
        lassign [$iterm getAvgXY] found x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set name block_clock_[$inst getName]_$added
        # a repeater inserted after resizes stopped on an inconsistent parasitics state (EST-0104), so the
        # estimates and the extracted wires are read again before each insertion
        refresh_parasitics
        insert_buffer -buffer_cell [lindex $sizes 0] -net [[$iterm getNet] getName] -load_pins [list $pin] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
        # the new repeater is the pin's driver now; the tool may suffix the names that it was given
        set buffer [[$iterm getNet] getFirstDriverInst]
        foreach other [$buffer getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
            [$other getNet] setSigType CLOCK
          }
        }
        $buffer setDoNotTouch 1
        set chain [linsert $chain 0 $buffer]
        incr added
        incr count
      } else {
        break
      }
      set offset [block_clock_offset $pin $master $means]
    }
    utl::info FLW 80 [format "%s: block registers %+.1f ps from the core clock's (mean of slow and fast), %+.1f ps after the fit, %d repeaters" \
      $pin $first $offset [llength $chain]]
  }
  return $count
}

# the guard's corrections of this round; without a guard the estimate stands alone
set ::block_clock_corrections {}
if {$::env(ECO_GUARD_TCL) ne ""} {
  set file $folder/8_eco_guard.corrections
  if {![file readable $file]} {
    utl::error FLW 148 "no block clock corrections from the guard ($file)"
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line block corner value
    dict set ::block_clock_corrections $block $corner $value
  }
  close $channel
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![dict exists $::env(BLOCK_INSERTION_DELAY) [[$inst getMaster] getName]]} continue
  foreach corner {slow fast} {
    if {![dict exists $::block_clock_corrections [$inst getName] $corner]} {
      if {$::env(ECO_GUARD_TCL) ne ""} {
        utl::error FLW 149 "no block clock correction for [$inst getName] at $corner"
      }
      dict set ::block_clock_corrections [$inst getName] $corner 0.0
    }
  }
}
set sized [fit_block_clocks $::env(ECO_BLOCK_CLOCK_TARGET) $::env(ECO_BLOCK_CLOCK_TOLERANCE) $::env(ECO_BLOCK_CLOCK_SIZES)]
utl::info FLW 79 "round $round: $sized block clock repeaters sized or added"

# the estimates and the extracted wires are read again after the fit, as after the clock-gate
# repeaters, since the next insertion stopped on an inconsistent parasitics state (EST-0104) without it
if {$sized > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  worst_slack -max -scene slow
}
