source $::env(FLOW_SCRIPTS)/load.tcl

set design $::env(DESIGN_NAME)
set source $::env(HANDOFF_SOURCE)
set target $::env(HANDOFF_SDC)
set corners {SS FF TT}

if {$::env(HANDOFF_STEP) eq "read"} {
  # the written SDC against the hand-off netlist and SPEF, in a session without the sign-off SDC library
  read_libraries SS
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
  read_spef $::env(HANDOFF_SPEF)
  puts "reading [file tail $target]"
  read_sdc $target
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach clock [all_clocks] {
    puts "clock [get_name $clock] period [get_property $clock period]"
  }
  exit 0
}

# every corner in one session, so that one reference register serves all three
set constraints $::env(HANDOFF_MODE_SDC)
define_corners {*}$corners
foreach corner $corners {
  set views [string map [list _SS.lib _$corner.lib] $::env(ADDITIONAL_LIBS)]
  foreach lib [concat $::env([dict get {SS WC FF BC TT TC} $corner]_NLDM_LIB_FILES) $views] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}
read_db $source/final.odb
foreach corner $corners {
  read_spef -corner $corner $source/final.spef
}

# the committed constraints pick the register nearest the mean clock arrival for each clock
set ::clock_tree_built 1
read_sdc $constraints
set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lappend chosen $key $::clock_arrival::chosen($key)
}
if {[llength $chosen] == 0} {
  utl::error FLW 120 "$constraints picked no reference register"
}

# the same file with each pick written in, and without the library that made it
set channel [open $constraints]
set text [read $channel]
close $channel
set header "# [file tail $constraints] resolved on final.odb of $design\n"
append header "# port delays count from the clock arrival at a reference register nearest the mean of its clock at SS, FF and TT\n"
foreach {key pin} $chosen {
  lassign [split $key ,] clock
  set label [string range $key [string length $clock,] end]
  set line "# $clock: $label"
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $times $clock $corner]]
    append line [format ", %s mean %.1f ps, register %+.1f ps" $corner $mean [expr {$arrival - $mean}]]
  }
  append header "$line\n"
  set resolved($clock) [format {[list -clock %s -reference_pin [get_pins {%s}]]} $clock $label]
}

# at_mean_arrival also propagates every clock once the tree is built, so the copy says so before its first delay
set lines {}
set sourced 0
set propagated 0
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    incr sourced
    continue
  }
  if {!$propagated && [regexp {\[at_mean_arrival\s} $line]} {
    lappend lines "# clocks as the layout's trees deliver them" "set_propagated_clock \[all_clocks\]" ""
    set propagated 1
  }
  while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line -> clock]} {
    if {![info exists resolved($clock)]} {
      utl::error FLW 121 "no reference register for $clock"
    }
    regsub {\[at_mean_arrival\s+\w+\]} $line $resolved($clock) line
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    utl::error FLW 122 "line left unresolved: $line"
  }
  lappend lines $line
}
if {$sourced != 1} {
  utl::error FLW 123 "$constraints sources the sign-off SDC library $sourced times, expected once"
}

set channel [open $target w]
puts -nonewline $channel "$header\n[string trimleft [join $lines \n] \n]"
close $channel
puts $header
