# without boxes in um, the zones are the full-height strips between macro columns, west to east; a box
# given as "west_of INSTANCE WIDTH GAP" is a strip of that width along the instance's west edge, GAP um
# outside its halo, so that the wires to the instance's pins keep the edge itself free
proc zone_boxes {given} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  if {[llength $given]} {
    return [lmap box $given {
      if {[lindex $box 0] eq "west_of"} {
        set inst [$block findInst [lindex $box 1]]
        if {$inst eq "NULL"} {
          utl::error FLW 43 "no instance [lindex $box 1] for a zone"
        }
        set edge [expr {[[$inst getBBox] xMin] - round(($::env(MACRO_HALO) + [lindex $box 3]) * $unit)}]
        list [expr {$edge - round([lindex $box 2] * $unit)}] [[$inst getBBox] yMin] $edge [[$inst getBBox] yMax]
      } else {
        lmap value $box {expr {round($value * $unit)}}
      }
    }]
  }
  set core [$block getCoreArea]
  return [lmap span [zone_spans] {list [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]}]
}

proc zone_spans {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  set west [$core xMin]
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column x0 x1
    if {$x0 > $west} {
      lappend spans [list $west $x0]
    }
    set west [expr {max($west, $x1)}]
  }
  if {$west < [$core xMax]} {
    lappend spans [list $west [$core xMax]]
  }
  return $spans
}

proc held_master {name} {
  foreach pattern $::env(ZONE_MASTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# registers that the data flow ties to a zone are moved into it, legalized and held while the rest is placed around them
proc hold_in_zones {patterns given} {
  set block [ord::get_db_block]
  set boxes [zone_boxes $given]
  if {[llength $boxes] != [llength $patterns]} {
    utl::error FLW 40 "[llength $boxes] zones, but ZONE_CELLS names [llength $patterns]"
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set held_insts {}
  set index 0
  foreach box $boxes zone_patterns $patterns {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 + $margin}]
    set x1 [expr {$x1 - $margin}]
    set held 0
    set moved 0
    foreach inst [$block getInsts] {
      if {![held_master [[$inst getMaster] getName]]} continue
      set name [$inst getName]
      foreach pattern $zone_patterns {
        if {![string match $pattern $name]} continue
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set new_x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        set new_y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        if {$new_x != $x || $new_y != $y} {
          $inst setLocation $new_x $new_y
          incr moved
        }
        lappend held_insts $inst
        incr held
        break
      }
    }
    if {$held == 0} {
      utl::error FLW 41 "zone $index holds no register ($zone_patterns)"
    }
    utl::info FLW 42 "zone $index: $held registers held, $moved moved in"
    incr index
  }
  detailed_placement
  foreach inst $held_insts {
    $inst setPlacementStatus FIRM
  }
}

proc release_zones {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
