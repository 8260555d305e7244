source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set stage $::env(CLOCK_REPORT_STAGE)
load_corners $::env(LEVEL_DIR)/$stage.odb {slow fast typical}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# routed databases are timed on their extraction, placed ones on estimates with the tree's wire setting
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(LEVEL_DIR)/$stage.spef
if {$routed && ![file exists $spef]} {
  set spef $::env(LEVEL_DIR)/reports/${stage}_clock.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
if {$routed} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

set problems {}
proc arrival {pin corner {clock clk}} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# the clock that reaches a pin, clk first
proc pin_clock {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  foreach clock [concat clk [lmap clock [all_clocks] {get_name $clock}]] {
    if {[dict exists $times $clock]} {
      return $clock
    }
  }
  return ""
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%7.1f %7.1f %7.1f %7.1f" [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

set report [open $::env(LEVEL_DIR)/reports/${stage}_clock.rpt w]
proc out {line} {
  puts $::report $line
  puts $line
}
out "clock tree of $stage, [expr {$routed ? "extracted" : "placement estimate"}], times in ps"

# registers by clock and top-level instance, at each corner
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [get_full_name $pin]
  set clock [pin_clock $name]
  if {$clock eq ""} {
    lappend problems "$name has no clock arrival"
    continue
  }
  dict lappend registers $clock $name
}
if {![dict exists $registers clk]} {
  lappend problems "no register clock pins on clk found"
}
set insertion {}
set means {}
foreach corner {slow fast typical} {
  dict for {clock pins} $registers {
    out ""
    out "$corner corner: arrival at register clock pins of $clock"
    out [format "%-16s %6s %7s %7s %7s %7s" group count min mean max skew]
    set groups {}
    set all {}
    foreach pin $pins {
      set time [arrival $pin $corner $clock]
      if {$time eq ""} {
        lappend problems "$pin has no $clock arrival at $corner"
        continue
      }
      regsub {[./].*$} $pin {} group
      dict lappend groups $group $time
      lappend all $time
    }
    dict for {group times} $groups {
      out [format "%-16s %6d %s" $group [llength $times] [summary $times]]
      dict set means $clock $corner $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {[llength $all]} {
      out [format "%-16s %6d %s" all [llength $all] [summary $all]]
      if {$clock eq "clk"} {
        lappend insertion [format "insertion %s %.1f" $corner [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
      }
    }
  }
}

# a second clock against clk where its registers meet clk's: the mean arrival of each at the group
# that receives the other's data
dict for {clock pins} $registers {
  if {$clock eq "clk"} continue
  foreach corner {slow fast} {
    set own [dict get $means $clock $corner]
    dict for {group time} $own {
      if {![dict exists $means clk $corner $::env(CLOCK_MEET_GROUP)]} {
        lappend problems "no clk registers in $::env(CLOCK_MEET_GROUP)"
        continue
      }
      set core [dict get $means clk $corner $::env(CLOCK_MEET_GROUP)]
      out [format "%s corner: %s registers of %s at %.1f ps, clk registers of %s at %.1f ps, apart %.1f ps" \
        $corner $clock $group $time $::env(CLOCK_MEET_GROUP) $core [expr {$time - $core}]]
    }
  }
}

# SRAM and block clock pins against the registers that drive their inputs
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend srams [$inst getName]/$pin
    }
  }
}
foreach corner {slow fast} {
  out ""
  out "$corner corner: SRAM and block clock pins against the registers that drive their inputs"
  out [format "%-36s %7s %7s %7s %9s" "macro clock pin" clock drivers ahead "hold"]
  foreach sram [lsort $srams] {
    set name [file dirname $sram]
    set clock [arrival $sram $corner]
    set inputs [get_pins $name/* -filter "direction == input"]
    set drivers {}
    set worst ""
    foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1 -scene $corner] {
      if {$path eq ""} continue
      set start [get_property $path startpoint]
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {[$start is_top_level_port]} continue
      set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
      if {$clock_pin eq ""} continue
      set clock_pin [get_full_name $clock_pin]
      set time [arrival $clock_pin $corner]
      if {$time ne ""} {
        lappend drivers $time
      }
    }
    if {$clock eq "" || ![llength $drivers]} {
      lappend problems "$name: clock or driving registers not timed at $corner"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
    out [format "%-36s %7.1f %7.1f %7.1f %9.1f" $sram $clock $mean [expr {$mean - $clock}] $worst]
  }
}

# macro inputs at the fast corner, whole design, and the repair's buffers
set macro_pins [get_pins -quiet [lmap sram $srams {string cat [file dirname $sram]/*}] -filter "direction == input"]
out ""
set worst_macro ""
foreach path [find_timing_paths -to $macro_pins -path_delay min -group_path_count 1 -endpoint_path_count 1 -scene fast] {
  set worst_macro [get_property $path slack]
}
if {$worst_macro eq ""} {
  lappend problems "no timed path to a macro input"
} else {
  out [format "worst hold slack at macro inputs, fast corner: %.1f ps" $worst_macro]
}
out [format "setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
set hold 0
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
out "hold buffers $hold, clock buffers and inverters $clock_buffers"

# the mean register arrival at each corner, which a level above leads this block's clock pin by
out ""
foreach line $insertion {
  out $line
}
close $report

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "FAIL $problem"
  }
  exit 1
}
