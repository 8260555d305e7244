set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slice_dir $::env(FLAT_SLICE_DIR)
set top_dir $::env(FLAT_TOP_DIR)
set report_dir $::env(FLAT_REPORT_DIR)
set constraints $::env(FLAT_CONSTRAINTS)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set name ${mode}_$corner

proc stop {message} {
  puts "FAIL $::name: $message"
  exit 1
}

# inputs
set sdc $constraints/tsi_top_$mode.sdc
foreach file [list $slice_dir/final.v $slice_dir/final.spef $top_dir/final.v $top_dir/final.spef $sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
if {$corner ni {SS FF TT}} {
  stop "unknown corner $corner"
}
if {![file isdirectory $library_dir]} {
  stop "missing $library_dir"
}

# standard cells of every threshold voltage, then the macros
# the SRAM and register-file views are typical only, so the same file serves every corner
suppress_msg 1212
foreach vt {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $library_dir/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}

# netlists; the slice is read as its routed netlist, never as its Liberty view
suppress_msg 198 199
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design tsi_top

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "tsi_slice"} {
    stop "$slice is not linked to the tsi_slice netlist"
  }
}

# only physical cells (taps, fill, decaps) may lack a timing view
set unresolved {}
set timed 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne "NULL"} {
    incr timed
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(L|R|SL)$} $master]} {
    dict incr unresolved $master
  }
}
if {[dict size $unresolved]} {
  stop "cells without a timing view: $unresolved"
}

# parasitics; the kit has one extraction rule set, so every corner reads the same SPEF
# the top's SPEF goes first: each slice network joins the top's at the slice pin, and a later
# read of the top's SPEF drops that join, which loses the wire delay across the boundary
if {![read_spef $top_dir/final.spef]} {
  stop "read_spef failed on $top_dir/final.spef"
}
foreach slice $slices {
  if {![read_spef -path $slice $slice_dir/final.spef]} {
    stop "read_spef failed on $slice_dir/final.spef for $slice"
  }
}

# every driver with a load must be annotated; unloaded ones (clock-tree dummy loads, unused
# macro outputs and input ports) are listed by the report too and only counted
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation not parsed"
}
set loaded {}
set unloaded 0
set listed_partial 0
set section ""
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if {$driver eq ""} continue
  if {[regexp {^Found \d+ unannotated} $driver]} {
    set section whole
    continue
  }
  if {[regexp {^Found \d+ partially} $driver]} {
    set section partial
    continue
  }
  if {$section eq "partial"} {
    # a partly annotated driver is followed by its unannotated loads, indented once more
    if {![string match "  *" $line]} {
      incr listed_partial
    }
    continue
  }
  if {$section ne "whole"} {
    stop "report_parasitic_annotation line not parsed: $driver"
  }
  if {[llength [get_pins -quiet $driver]]} {
    set net [[get_pins $driver] net]
  } elseif {[llength [get_ports -quiet $driver]]} {
    set net [get_nets -quiet $driver]
  } else {
    stop "unannotated driver $driver not found in the netlist"
  }
  if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $driver
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $loaded] != $unannotated || $listed_partial != $partial} {
  stop "report_parasitic_annotation listed [expr {$unloaded + [llength $loaded]}] of $unannotated unannotated and $listed_partial of $partial partially annotated drivers"
}
if {[llength $loaded] || $partial} {
  stop "[llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]), $partial partially"
}

# constraints of the mode; the tree is built, so the budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the slice constraints derate its typical-only SRAM views, and the top's do not reach inside the slice
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# slack figures in ps
set figures {}
foreach check {setup hold} side {max min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) > 1e6 || ![string is double -strict $total]
      || ![string is integer -strict $failing]} {
    stop "no $check figures (worst '$worst', total '$total', failing '$failing')"
  }
  dict set figures $check [list $worst $total $failing]
}

# verdict and report
set verdict PASS
foreach check {setup hold} {
  if {[lindex [dict get $figures $check] 0] < 0} {
    set verdict FAIL
  }
}
set line [format "%s %-5s %-2s  setup %8.1f  tns %9.1f  failing %5d   hold %8.1f  tns %9.1f  failing %5d" \
  $verdict $mode $corner {*}[dict get $figures setup] {*}[dict get $figures hold]]

set report_file $report_dir/flat_$name.rpt
set report [open $report_file w]
puts $report "flat timing of tsi_top with four tsi_slice netlists, $mode mode, $corner corner, times in ps"
puts $report ""
puts $report $line
puts $report "cells with a timing view: $timed, unannotated drivers without a load: $unloaded"
puts $report "port budgets count from the mean of all registers, top and slices, at: [lsort [array names ::clock_arrival::chosen]]"

# clock arrival at the clk registers of each slice and of the top, the mean of early and late;
# the tree is the same in both modes, so it is measured in func alone
set clock_lines {}
if {$mode eq "func"} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} continue
    set group top
    regexp {^(u_slice[0-3])/} [get_full_name $pin] -> group
    dict lappend arrivals $group [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
  }
  foreach group [concat top $slices] {
    if {![dict exists $arrivals $group]} {
      stop "no clk register arrivals in $group"
    }
    dict lappend arrivals all {*}[dict get $arrivals $group]
  }
  foreach group [concat all top $slices] {
    set times [lsort -real [dict get $arrivals $group]]
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set ranges $group [list [llength $times] [lindex $times 0] [lindex $times end]]
  }

  # slice registers are to meet the top's within 30 ps, judged at SS and FF
  set clock_verdict PASS
  set offsets {}
  foreach slice $slices {
    set offset [expr {[dict get $means $slice] - [dict get $means top]}]
    lappend offsets [format %.1f $offset]
    if {abs($offset) > 30.0 && $corner ne "TT"} {
      set clock_verdict FAIL
    }
  }
  if {$corner eq "TT"} {
    set clock_verdict INFO
  }
  lappend clock_lines [format "%s clock %-2s  slice means against the top's %s ps (limit 30)" $clock_verdict $corner [join $offsets " "]]
  lappend clock_lines [format "  %-9s %6s %7s %7s %7s" group count min mean max]
  foreach group [concat all top $slices] {
    lassign [dict get $ranges $group] count first last
    lappend clock_lines [format "  %-9s %6d %7.1f %7.1f %7.1f" $group $count $first [dict get $means $group] $last]
  }
  if {$clock_verdict eq "FAIL"} {
    set verdict FAIL
  }
  puts $report ""
  puts $report "clk arrival at the registers"
  puts $report [join $clock_lines \n]
}
puts $report ""
close $report

# failing endpoints and the worst path of each group
foreach side {max min} {
  report_checks -path_delay $side -slack_max 0 -group_path_count 40 -endpoint_path_count 1 -format end >> $report_file
}
foreach side {max min} {
  report_checks -path_delay $side -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $report_file
}

# lines for the driver
set result [open $report_dir/flat_$name.result w]
puts $result $line
foreach clock_line $clock_lines {
  puts $result $clock_line
}
close $result
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
