# zones are the full-height strips between macro columns, west to east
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

# registers that the data flow ties to a zone are moved into it, legalized and held while the rest is placed around them
proc hold_in_zones {patterns} {
  set block [ord::get_db_block]
  set spans [zone_spans]
  if {[llength $spans] != [llength $patterns]} {
    utl::error FLW 40 "[llength $spans] zones between the macro columns, but ZONE_CELLS names [llength $patterns]"
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set held_insts {}
  set index 0
  foreach span $spans zone_patterns $patterns {
    lassign $span x0 x1
    set x0 [expr {$x0 + $margin}]
    set x1 [expr {$x1 - $margin}]
    set held 0
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set name [$inst getName]
      foreach pattern $zone_patterns {
        if {![string match $pattern $name]} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set clamped [expr {min(max($x, $x0), $x1 - $width)}]
        if {$clamped != $x} {
          $inst setLocation $clamped $y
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
