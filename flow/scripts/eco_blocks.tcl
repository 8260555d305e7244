# sourced by the ECO stage (eco.tcl) at a level with hardened blocks, after the timer has been brought up to
# date and ahead of the repair
# each hardened block's clock pin was set at the tree from estimated wires; routed, a chain of its
# repeaters came out 41 to 49 ps slower at every corner than the estimate (slice 1 of the top), so the
# block's registers are measured again on the extracted wires, from the pin's arrival and the block's
# insertion delay against the mean of the core clock's registers at the slow and fast corners, and a
# chain that is late by more than the tolerance has its repeaters sized up, the slowest edge first
proc block_clock_offset {pin master means} {
  # arrivals are read off the timer's vertices, which a search brings up to date after a change
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner {slow fast} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    set clock [lindex [dict keys $times] 0]
    set insertion [dict get [expr {$corner eq "slow" ? $::env(BLOCK_INSERTION_SLOW) : $::env(BLOCK_INSERTION_DELAY)}] $master]
    lappend offsets [expr {[dict get $times $clock $corner] * 1e12 + $insertion - [dict get $means $corner] * 1e12}]
  }
  return [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]
}

proc fit_block_clocks {tolerance sizes} {
  lassign [::clock_arrival::measure clk] name pins means
  set count 0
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
    while {$offset > $tolerance} {
      # the chain's buffer with the slowest output edge that can still grow
      set best ""
      foreach buffer $chain {
        set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        set output [get_pins [$buffer getName]/Y]
        set load [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
        if {$best eq "" || $load > [lindex $best 1]} {
          set best [list $buffer $load $size]
        }
      }
      if {$best eq ""} break
      lassign $best buffer load size
      # the chain stays out of the repair's reach, so it is released only for the change
      set held [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      replace_cell [get_cells [$buffer getName]] [lindex $sizes [expr {$size + 1}]]
      $buffer setDoNotTouch $held
      incr count
      set offset [block_clock_offset $pin $master $means]
    }
    utl::info FLW 80 [format "%s: block registers %+.1f ps from the core clock's (mean of slow and fast), %+.1f ps after sizing, %d repeaters" \
      $pin $first $offset [llength $chain]]
  }
  return $count
}

utl::info FLW 79 "round $round: [fit_block_clocks $::env(ECO_BLOCK_CLOCK_TOLERANCE) $::env(ECO_BLOCK_CLOCK_SIZES)] block clock repeaters sized up"
