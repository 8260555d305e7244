set block [ord::get_db_block]

# the port that clocks a pin, traced back through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set next $term
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# the net that a driver (input port or output pin) drives, made if missing
proc driven_net {driver} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    if {[catch {$driver getInst} inst]} {
      set name [$driver getName]
    } else {
      set name "scan_[$inst getName]_[[$driver getMTerm] getName]"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $driver connect $net
  }
  return $net
}

# removes a net left without loads, with the tie cell or buffers that drove it
proc release {net} {
  if {[llength [$net getBTerms]] > 0} return
  set source "NULL"
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} return
    set source [$term getInst]
  }
  odb::dbNet_destroy $net
  if {$source eq "NULL" || ![regexp {^(TIE|BUF|INV)} [[$source getMaster] getName]]} return
  set inputs {}
  foreach term [$source getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $source
  foreach input $inputs {
    release $input
  }
}

# moves a load onto the driver's net; the old net goes away once nothing reads it
# synthesis buffers the RTL's tied scan outputs, and a buffer left on a net of the port's name
# would give the written netlist two drivers of that port
proc link {driver load} {
  set old [$load getNet]
  set net [driven_net $driver]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    set port [expr {[catch {$load getInst}] ? [$load getName] : ""}]
    set name [$old getName]
    $load disconnect
    release $old
    # a net that keeps the name of the port it left would be read as that port in the written netlist
    set kept [[ord::get_db_block] findNet $name]
    if {$port ne "" && $name eq $port && $kept ne "NULL"} {
      $kept rename "[regsub -all {[][]} $name _]link"
    }
  }
  $load connect $net
}

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 30 "no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}

# hardened blocks in each clk chain, north to south
set blocks {}
if {$::env(SCAN_BLOCK_MASTER) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_BLOCK_MASTER)} {
      lappend blocks [list [lindex [$inst getLocation] 1] $inst]
    }
  }
  set blocks [lmap entry [lsort -integer -decreasing -index 0 $blocks] {lindex $entry 1}]
}

# without blocks: horizontal bands, each chain running east along the upper half of its band and back
# west along the lower; with blocks: every chain climbs from the scan pins on the south edge through its
# share of each row of flops, then runs through the blocks north to south and ends beside the pins again
set first_chain 0
set stitched 0
foreach {clock count} $::env(SCAN_DOMAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 31 "no flops on $clock"
  }
  set flops [lsort -integer -index 0 [lmap inst [dict get $domains $clock] {
    list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $inst
  }]]
  set total [llength $flops]
  set through_blocks [expr {$clock eq "clk" && [llength $blocks] > 0}]
  for {set band 0} {$band < $count} {incr band} {
    set chain [expr {$first_chain + $band}]
    if {$through_blocks} {
      set order {}
      for {set row 0} {$row < $total} {incr row $count} {
        set members [lsort -integer -index 1 [lrange $flops $row [expr {$row + $count - 1}]]]
        if {$band < [llength $members]} {
          lappend order [lindex $members $band]
        }
      }
    } else {
      set members [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [lsort -integer -increasing -index 1 [lrange $members $half end]] \
        [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]]
    }

    set driver [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$driver eq "NULL" || $output eq "NULL"} {
      utl::error FLW 32 "no scan ports for chain $chain"
    }
    foreach entry $order {
      set inst [lindex $entry 2]
      link $driver [$inst findITerm SI]
      set driver [$inst findITerm QN]
      incr stitched
    }
    if {$through_blocks} {
      foreach inst $blocks {
        link $driver [$inst findITerm "scan_in\[$band\]"]
        set driver [$inst findITerm "scan_out\[$band\]"]
      }
    }
    link $driver $output
    utl::info FLW 33 "chain $chain on $clock: [llength $order] flops, [expr {$clock eq "clk" ? [llength $blocks] : 0}] blocks"
  }
  incr first_chain $count
}

set total_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$stitched != $total_flops} {
  utl::error FLW 34 "$stitched of $total_flops flops stitched"
}
