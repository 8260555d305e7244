source $::env(FLOW_SCRIPTS)/load.tcl

read_libraries
read_db $::env(LEVEL_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
  upvar failures failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
  } else {
    incr failures
    puts "FAIL $name: [llength $problems] found"
    foreach problem [lrange $problems 0 19] {
      puts "  - $problem"
    }
  }
}

# every constraint matches an object
if {[catch {tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]} message]} {
  puts "FAIL constraints: $message"
  exit 1
}
set unmatched [regexp -all -inline -line {^.*(?:not found|matched no|no objects).*$} $sdc_log]
verdict "constraints match objects ($::env(SDC_FILE))" $unmatched

# every endpoint is constrained
with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks}
set unconstrained {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend unconstrained [string trim $line]
  }
}
verdict "constrained endpoints" $unconstrained

# macros: placed, inside the core, apart, in a legal orientation and with pins on the M4 tracks
set core [$block getCoreArea]
set track [[[ord::get_db_tech] findLayer M4] getPitch]
set track_offset 12
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend illegal "$name has orientation [$inst getOrient]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        set low [$shape yMin]
        set high [$shape yMax]
        if {[$inst getOrient] in {MX R180}} {
          set centre [expr {[$box yMin] + [$master getHeight] - ($low + $high) / 2}]
        } else {
          set centre [expr {[$box yMin] + ($low + $high) / 2}]
        }
        if {($centre - $track_offset) % $track != 0} {
          lappend illegal "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
        }
      }
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $macros {
  foreach second $macros {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend illegal "$a overlaps $b"
    }
  }
}
verdict "[llength $macros] macros legal" $illegal

# every supply pin on its net, and each supply net a connected grid
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
# before detailed placement the cells are off their rows, so only the grid itself is traced
set legal [expr {[lsearch -exact {2_1_scan 2_floorplan 3_pdn 4_1_global} $::env(CHECK_STAGE)] < 0}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$legal ? {} : {-floorplanning}}]} message]} {
    lappend unconnected "$net grid: $message"
  }
}
verdict "supplies connected" $unconnected

if {$failures} {
  puts "FAIL $failures flow checks"
  exit 1
}
puts "PASS all flow checks"
