source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# each hardened block's registers against the core clock's registers on the ECO's last extraction, at
# the slow, fast and typical corners. The figures that it judges come from flat timing (the level's
# netlist with each block's own netlist and extraction, as in make signoff's flat timing); the abstracts'
# estimate (the arrival at the block's clock pin and the block's insertion delay from its clock report)
# is written beside them, and their difference is kept for the next fit of the blocks' clock chains.
# The insertion includes the BUFx4 that the slice's constraints put at its clock port (42 ps at SS and
# 22 ps at FF in the slice's own timing), where the top's chain drives the pin, and the spares build's
# flat timing put the slices 11 to 33 ps earlier at SS than the estimate
set folder $::env(LEVEL_DIR)
set root [file dirname [file dirname $::env(FLOW_SCRIPTS)]]
set odb [expr {[info exists ::env(GUARD_ODB)] ? $::env(GUARD_ODB) : "$folder/8_eco_work.odb"}]
set spef [expr {[info exists ::env(GUARD_SPEF)] ? $::env(GUARD_SPEF) : "$folder/8_eco.spef"}]
set report_file [expr {[info exists ::env(GUARD_REPORT)] ? $::env(GUARD_REPORT) : "$folder/reports/8_eco_guard.rpt"}]
set status_file [expr {[info exists ::env(GUARD_STATUS)] ? $::env(GUARD_STATUS) : "$folder/8_eco_guard.status"}]
set corrections_file [expr {[info exists ::env(GUARD_CORRECTIONS)] ? $::env(GUARD_CORRECTIONS) : "$folder/8_eco_guard.corrections"}]
set work [expr {[info exists ::env(GUARD_DIR)] ? $::env(GUARD_DIR) : "$folder/guard"}]
set corners {slow fast typical}
set flat_corners {slow SS fast FF typical TT}
file delete -force $status_file $corrections_file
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

# the abstracts' estimate
set estimate {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || ![dict exists [dict get $insertion slow] $master]} continue
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
  foreach corner $corners {
    set values [dict get $core $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set estimate [$inst getName] $corner \
      [expr {[dict get $times clk $corner] * 1e12 + [dict get [dict get $insertion $corner] $master] - $mean}]
  }
}
if {[dict size $estimate] == 0 || [dict size $core] == 0} {
  utl::error FLW 140 "no block clock pins or no core registers to measure"
}

# flat timing of the same database and extraction, function mode, one session a corner
file delete -force $work
file mkdir $work
write_verilog $work/final.v
file copy -force $spef $work/final.spef
set flat_log $work/flat_timing.out
catch {exec env FLAT_MODES=func "FLAT_CORNERS=SS FF TT" NUM_CORES=3 \
  bash $root/scripts/flat_timing.sh $::env(GUARD_SLICE_DIR) $work $work/flat > $flat_log 2>@1}
set measured {}
dict for {corner name} $flat_corners {
  set result $work/flat/flat_func_$name.result
  set found 0
  if {[file readable $result]} {
    set channel [open $result]
    foreach line [split [read $channel] \n] {
      if {[regexp "^(PASS|FAIL|INFO) clock $name +slice means against the top's (.*) ps \\(limit 30\\)\$" $line -> - values]} {
        set found 1
        set blocks [lsort [dict keys $estimate]]
        if {[llength $values] != [llength $blocks]} {
          utl::error FLW 145 "flat timing at $name gave [llength $values] block figures for [llength $blocks] blocks"
        }
        foreach block $blocks value $values {
          if {![string is double -strict $value]} {
            utl::error FLW 146 "flat timing at $name: figure '$value' not parsed"
          }
          dict set measured $block $corner $value
        }
      }
    }
    close $channel
  }
  if {!$found} {
    utl::error FLW 147 "flat timing gave no clock figures at $name (see $flat_log and $work/flat)"
  }
}

set lines {}
set outside 0
set corrections {}
foreach block [lsort [dict keys $estimate]] {
  set flat {}
  set abstract {}
  set difference {}
  foreach corner $corners {
    set value [dict get $measured $block $corner]
    lappend flat [format %+7.1f $value]
    lappend abstract [format %+7.1f [dict get $estimate $block $corner]]
    set delta [expr {$value - [dict get $estimate $block $corner]}]
    lappend difference [format %+7.1f $delta]
    lappend corrections "$block $corner [format %.2f $delta]"
    if {abs($value) > $limit} {
      incr outside
    }
  }
  lappend lines [format "%-10s %s   %s   %s" $block [join $flat " "] [join $abstract " "] [join $difference " "]]
}

set verdict [expr {$outside ? "FAIL" : "PASS"}]
set report [open $report_file w]
puts $report "block registers against the core clock's registers, ps, on [file tail $spef] of [file tail $odb]"
puts $report "flat: flat timing of this netlist and extraction with the blocks' own (judged); abstract: the pin's arrival"
puts $report "and the block's insertion from its clock report; flat less abstract is the next fit's correction"
puts $report [format "%-10s %23s   %23s   %23s" "" "flat" "abstract" "flat less abstract"]
puts $report [format "%-10s %s   %s   %s" block {*}[lrepeat 3 [format "%7s %7s %7s" slow fast typical]]]
foreach line $lines {
  puts $report $line
}
puts $report [format "%s block clocks: %d of %d figures outside +/-%.1f ps (30 ps less a margin of %.1f ps)" \
  $verdict $outside [expr {3 * [dict size $estimate]}] $limit $::env(ECO_BLOCK_CLOCK_MARGIN)]
close $report
set report [open $report_file]
foreach line [split [string trim [read $report]] \n] {
  utl::info FLW 141 $line
}
close $report
set channel [open $corrections_file w]
puts $channel [join $corrections \n]
close $channel
set status [open $status_file w]
puts $status [expr {$outside ? "outside" : "inside"}]
close $status
