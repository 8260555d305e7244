source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# each hardened block's registers against the core clock's registers on the ECO's last extraction, at
# the slow, fast and typical corners, from the arrival at the block's clock pin and the block's own
# insertion delay at that corner
set folder $::env(LEVEL_DIR)
set odb [expr {[info exists ::env(GUARD_ODB)] ? $::env(GUARD_ODB) : "$folder/8_eco_work.odb"}]
set spef [expr {[info exists ::env(GUARD_SPEF)] ? $::env(GUARD_SPEF) : "$folder/8_eco.spef"}]
set report_file [expr {[info exists ::env(GUARD_REPORT)] ? $::env(GUARD_REPORT) : "$folder/reports/8_eco_guard.rpt"}]
set status_file [expr {[info exists ::env(GUARD_STATUS)] ? $::env(GUARD_STATUS) : "$folder/8_eco_guard.status"}]
set corners {slow fast typical}
load_corners $odb $corners
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
sta::worst_slack_cmd max

set limit [expr {30.0 - $::env(ECO_BLOCK_CLOCK_MARGIN)}]
set insertion [dict create slow $::env(BLOCK_INSERTION_SLOW) fast $::env(BLOCK_INSERTION_DELAY) \
  typical $::env(BLOCK_INSERTION_TYPICAL)]

# the core clock's registers of this level
set core {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} continue
  foreach corner $corners {
    dict lappend core $corner [expr {[dict get $times clk $corner] * 1e12}]
  }
}

set lines {}
set outside 0
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || ![dict exists [dict get $insertion slow] $master]} continue
  incr blocks
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
  set figures {}
  foreach corner $corners {
    set values [dict get $core $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {[dict get $times clk $corner] * 1e12 + [dict get [dict get $insertion $corner] $master] - $mean}]
    lappend figures [format %+7.1f $offset]
    if {abs($offset) > $limit} {
      incr outside
    }
  }
  lappend lines [format "%-10s %s" [$inst getName] [join $figures " "]]
}
if {$blocks == 0 || [dict size $core] == 0} {
  utl::error FLW 140 "no block clock pins or no core registers to measure"
}

set verdict [expr {$outside ? "FAIL" : "PASS"}]
set report [open $report_file w]
puts $report "block registers against the core clock's registers, ps, on [file tail $spef] of [file tail $odb]"
puts $report [format "%-10s %7s %7s %7s" block slow fast typical]
foreach line $lines {
  puts $report $line
}
puts $report [format "%s block clocks: %d of %d figures outside +/-%.1f ps (30 ps less a margin of %.1f ps)" \
  $verdict $outside [expr {3 * $blocks}] $limit $::env(ECO_BLOCK_CLOCK_MARGIN)]
close $report
set report [open $report_file]
foreach line [split [string trim [read $report]] \n] {
  utl::info FLW 141 $line
}
close $report
set status [open $status_file w]
puts $status [expr {$outside ? "outside" : "inside"}]
close $status
