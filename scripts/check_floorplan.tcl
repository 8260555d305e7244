set level_dir $::env(LEVEL_DIR)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$level_dir/4_place.odb"}]
set failures 0

proc verdict {name problems} {
  upvar #0 failures failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
  } else {
    incr failures
    puts "FAIL $name: [llength $problems] found"
    foreach problem [lrange $problems 0 9] {
      puts "  - $problem"
    }
  }
}

# cells, taps and macros over the core
proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# the specification's routing layers
set limits_file $::env(TSI_ROOT)/signoff/$::env(DESIGN_NAME).limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer]} {
  puts "FAIL routing layers: no top_layer or top_supply_layer in $limits_file"
  exit 1
}

# utilization at the floorplan, where the outline is fixed
read_db $placed
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {$::env(CORE_UTILIZATION) ne ""} {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $level_dir/2_floorplan.odb
  set measured [utilization [[$floorplan getChip] getBlock]]
  set problems {}
  if {abs($measured - $::env(CORE_UTILIZATION)) > 0.1} {
    lappend problems [format "%.2f%% against %s%%" $measured $::env(CORE_UTILIZATION)]
  }
  verdict [format "utilization %.2f%% at the floorplan" $measured] $problems
}
puts [format "INFO utilization %.2f%% after placement" [utilization $block]]

# outline aspect, height over width
if {[info exists ::env(OUTLINE_ASPECT)] && $::env(OUTLINE_ASPECT) ne ""} {
  set aspect [expr {double([$die dy]) / [$die dx]}]
  set problems {}
  if {abs($aspect - $::env(OUTLINE_ASPECT)) > 0.1} {
    lappend problems [format "%.3f against about %s" $aspect $::env(OUTLINE_ASPECT)]
  }
  verdict [format "outline %.1f x %.1f um, aspect %.3f" [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}] $aspect] $problems
}

# plain channels between the stacked partitions
if {[info exists ::env(CHANNEL_MAX)] && $::env(CHANNEL_MAX) ne ""} {
  set stacked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
      lappend stacked [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getName]]
    }
  }
  set stacked [lsort -integer -index 0 $stacked]
  set problems {}
  set widths {}
  if {[llength $stacked] < 2} {
    lappend problems "[llength $stacked] partitions of $::env(PARTITION_MASTER) found"
  }
  foreach lower [lrange $stacked 0 end-1] upper [lrange $stacked 1 end] {
    set gap [expr {([lindex $upper 0] - [lindex $lower 1]) / double($unit)}]
    lappend widths [format %.2f $gap]
    if {$gap > $::env(CHANNEL_MAX) || $gap < 0} {
      lappend problems "[lindex $lower 2] to [lindex $upper 2]: $gap um"
    }
  }
  verdict "channels of $widths um, at most $::env(CHANNEL_MAX)" $problems
}

# threshold voltage share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set slvt_limit [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 25.0}]
set problems {}
if {$cells == 0} {
  lappend problems "no cells"
} elseif {$share > $slvt_limit} {
  lappend problems [format "%.1f%% over %s%%" $share $slvt_limit]
}
verdict [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share] $problems

# macros of this level and of its partitions, and the withdrawn shape
if {[info exists ::env(MACRO_TOTAL)] && $::env(MACRO_TOTAL) ne ""} {
  set counts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr counts $name
    }
  }
  set problems {}
  set total 0
  dict for {name count} $counts {
    if {[string match fakeram_256x128 $name]} {
      lappend problems "$count instances of the withdrawn fakeram_256x128"
    }
    if {[info exists ::env(PARTITION_MASTER)] && $name eq $::env(PARTITION_MASTER)} {
      set inner [odb::dbDatabase_create]
      odb::read_db $inner $::env(PARTITION_ODB)
      set each 0
      foreach part [[[$inner getChip] getBlock] getInsts] {
        if {[[$part getMaster] isBlock]} {
          incr each
          if {[[$part getMaster] getName] eq "fakeram_256x128"} {
            lappend problems "[$part getName] in $name is the withdrawn fakeram_256x128"
          }
        }
      }
      incr total [expr {$count * $each}]
    } else {
      incr total $count
    }
  }
  if {$total != $::env(MACRO_TOTAL)} {
    lappend problems "$total macros against $::env(MACRO_TOTAL)"
  }
  verdict "$total SRAM macros in all ([join [lmap {name count} $counts {string cat $count " " $name}] {, }])" $problems
}

# keep-outs: no cell and no row within the halo of a block
set halo [expr {round($::env(MACRO_HALO) * $unit)}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders {}
proc overlaps {x0 y0 x1 y1 keepout} {
  lassign $keepout name kx0 ky0 kx1 ky1
  return [expr {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $blocks {
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
      lappend intruders "[$inst getName] inside the keep-out of [lindex $keepout 0]"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $blocks {
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
      lappend intruders "row [$row getName] inside the keep-out of [lindex $keepout 0]"
    }
  }
}
verdict "keep-outs of $::env(MACRO_HALO) um around [llength $blocks] blocks" $intruders

# pin sides and layers
set misplaced {}
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
    lappend misplaced "$net has no pin"
  }
}
foreach term [$block getBTerms] {
  set name [$term getName]
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  set side ""
  if {!$supply} {
    foreach {pattern wanted} $::env(PIN_SIDES) {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          lappend misplaced "$name has a pin on $layer, not $supply_layer"
        }
        continue
      }
      if {[string index $layer 1] > [string index $top_layer 1]} {
        lappend misplaced "$name is on $layer, above $top_layer"
      }
      set on [dict create \
        west [expr {[$shape xMin] <= [$die xMin]}] east [expr {[$shape xMax] >= [$die xMax]}] \
        south [expr {[$shape yMin] <= [$die yMin]}] north [expr {[$shape yMax] >= [$die yMax]}]]
      if {$side eq "" || ![dict get $on $side]} {
        lappend misplaced "$name is not on the $side edge"
      }
    }
  }
}
verdict "pin sides and layers" $misplaced

# macro orientation
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wanted ""
  foreach {pattern orientation} $::env(MACRO_ORIENTATIONS) {
    if {[regexp $pattern [$inst getName]]} {
      set wanted $orientation
      break
    }
  }
  if {$wanted ne [$inst getOrient]} {
    lappend turned "[$inst getName] is [$inst getOrient], wanted [expr {$wanted eq "" ? "an entry" : $wanted}]"
  }
}
verdict "macro orientation" $turned

# routing layers of the flow against the specification
set layer_problems {}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend layer_problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top layer $top_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layers {}
    if {[$decoder getLayer] ne "NULL"} {
      lappend layers [[$decoder getLayer] getName]
    }
    if {$step == $::odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    }
    set high [lsearch -inline -regexp $layers "^M\[[expr {[string index $top_layer 1] + 1}]-9\]$"]
    if {$high ne ""} {
      lappend layer_problems "[$net getName] routed on $high"
      break
    }
  }
}
verdict "routing layers up to $top_layer, supplies on $supply_layer" $layer_problems

# spares: gates with every input on a tie cell and no load, flops off the chains with D, SI and SE tied
# and the clock on an ungated leaf of the clk register tree, and spares in every region
source $::env(FLOW_SCRIPTS)/spares.tcl
set spares [spare_cells]
set spare_names {}
foreach inst $spares {
  dict set spare_names [$inst getName] 1
}
set clock_port [$block findBTerm clk]
set clock_root [expr {$clock_port eq "NULL" ? "NULL" : [$clock_port getNet]}]

# a pin on a net that a tie cell of the given kind drives
proc spare_tied {iterm {kind TIE*}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match $kind [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the leaf that clocks a spare flop: it must clock no macro or block, and lead back through buffers and
# inverters alone, by the root of a register branch of the tree (clkroot_zone*), to the clk port; the
# tree builder may give a cluster of spare flops a leaf of its own, which the branch still balances
proc clock_leaf_problem {iterm root} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "no clock"
  }
  if {$net eq $root} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} continue
    set master [[$other getInst] getMaster]
    if {[$master isBlock]} {
      return "leaf [$net getName] also clocks macro or block [[$other getInst] getName]"
    }
    # the tree builder's dummy loads have no output net
    if {[regexp {^(BUF|INV|HB)} [$master getName]] && [[[$other getInst] findITerm Y] getNet] ne "NULL"} {
      return "[$net getName] is no leaf, it drives [[$other getInst] getName]"
    }
  }
  set branch 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root} {
      if {!$branch} {
        return "leaf [[$iterm getNet] getName] is not on a register branch of the tree"
      }
      return ""
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "leaf [[$iterm getNet] getName] is not fed from the clk port"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return "leaf [[$iterm getNet] getName] passes [[$driver getInst] getName] ([$master getName])"
    }
    if {[string match clkroot_zone* [[$driver getInst] getName]]} {
      set branch 1
    }
    set input NULL
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal]} {
        set input $other
      }
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return "leaf [[$iterm getNet] getName] has an open buffer input"
    }
  }
  return "leaf [[$iterm getNet] getName] is more than 64 stages from the clk port"
}

set spare_problems {}
foreach inst $spares {
  set name [$inst getName]
  set flop [spare_is_flop $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
        lappend spare_problems "$name/$pin is not on its supply"
      }
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend spare_problems "$name/$pin is connected to [[$iterm getNet] getName]"
      }
    } elseif {$flop && $pin eq "CLK"} {
      set problem [clock_leaf_problem $iterm $clock_root]
      if {$problem ne ""} {
        lappend spare_problems "$name/CLK: $problem"
      }
    } elseif {$flop && $pin eq "SE"} {
      if {![spare_tied $iterm TIELO*]} {
        lappend spare_problems "$name/SE is not tied low"
      }
    } elseif {![spare_tied $iterm]} {
      lappend spare_problems "$name/$pin is not tied"
    }
  }
  if {!$flop && ![$inst isDoNotTouch]} {
    lappend spare_problems "$name is not dont_touch"
  }
}
set spare_lines [spare_report]
foreach line $spare_lines {
  puts "INFO $line"
  if {[regexp {^region (\S+): 0 spares} $line -> region] && $region ne "outside"} {
    set spare_problems [linsert $spare_problems 0 "region $region has no spares"]
  }
  if {[regexp {^region outside: ([1-9][0-9]*) spares} $line -> count]} {
    set spare_problems [linsert $spare_problems 0 "$count spares outside every region"]
  }
}
if {[llength $spares] == 0} {
  lappend spare_problems "no spare cells"
}
verdict "[llength $spares] spare cells in [llength [spare_regions]] regions, inputs tied, outputs open, flops on clk leaves" $spare_problems

# chains: from each scan input through buffers, flops and blocks to its scan output
proc next_links {net} {
  set found {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
      lappend found [list port $term]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_links [$output getNet]]
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $spare_names [$inst getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chain_problems {}
set chains 0
set expected [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set domain_total 0
foreach {clock count} $::env(SCAN_DOMAINS) {
  incr domain_total $count
}
if {$domain_total != $expected} {
  lappend chain_problems "SCAN_DOMAINS makes $domain_total chains for $expected scan inputs"
}
for {set chain 0} {$chain < $expected} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set net [$start getNet]
  set length 0
  set blocks_passed 0
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend chain_problems "chain $chain branches or stops after $length flops ([llength $links] continuations)"
      break
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends on [$object getName]"
      }
      set ended 1
      break
    } elseif {$kind eq "flop"} {
      set name [$object getName]
      if {![dict exists $flops $name]} {
        lappend chain_problems "chain $chain passes spare flop $name"
        break
      }
      if {[dict get $flops $name]} {
        lappend chain_problems "$name is on two chains"
      }
      dict set flops $name 1
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      set index [string range [[$object getMTerm] getName] 8 end-1]
      set net [[[$object getInst] findITerm "scan_out\[$index\]"] getNet]
      incr blocks_passed
    }
  }
  if {$ended} {
    incr chains
    puts "INFO chain $chain: $length flops, $blocks_passed blocks"
  }
}
set missing [llength [lsearch -all [dict values $flops] 0]]
if {$missing} {
  lappend chain_problems "$missing flops on no chain"
}
verdict "$chains of $expected scan chains, every flop on one" $chain_problems

if {$failures} {
  puts "FAIL $failures floorplan checks"
  exit 1
}
puts "PASS all floorplan checks"
