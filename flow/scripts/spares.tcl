# spare cells: clusters of gates and a scan flop for metal-only changes, named spare_REGION_CLUSTER_INDEX,
# their inputs tied low through tie cells named spare_tie_REGION_CLUSTER_INDEX

proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# macros or blocks whose names match a pattern
proc spare_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 120 "spare region: no macro matches $pattern"
  }
  return $found
}

proc spare_extent {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# regions of the level, each {name x0 y0 x1 y1} in database units; a point belongs to the first region that
# holds it
proc spare_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set regions {}
  foreach entry $::env(SPARE_REGIONS) {
    lassign $entry name kind pattern margin
    switch $kind {
      west {
        lassign [spare_extent [spare_macros $pattern]] x0
        lappend regions [list $name [$core xMin] [$core yMin] $x0 [$core yMax]]
      }
      east {
        lassign [spare_extent [spare_macros $pattern]] - - x1
        lappend regions [list $name $x1 [$core yMin] [$core xMax] [$core yMax]]
      }
      over {
        lassign [spare_extent [spare_macros $pattern]] x0 - x1
        lappend regions [list $name $x0 [$core yMin] $x1 [$core yMax]]
      }
      beside {
        lassign [spare_extent [spare_macros $pattern]] x0 y0 x1 y1
        set margin [spare_um $margin]
        lappend regions [list $name [$core xMin] [expr {max([$core yMin], $y0 - $margin)}] $x0 \
          [expr {min([$core yMax], $y1 + $margin)}]]
      }
      box {
        lassign [lrange $entry 2 end] x0 y0 x1 y1
        lappend regions [list $name [spare_um $x0] [spare_um $y0] [spare_um $x1] [spare_um $y1]]
      }
      default {
        utl::error FLW 121 "spare region $name: unknown kind $kind"
      }
    }
  }
  return $regions
}

proc spare_region_of {regions x y} {
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# the query that every later step uses
proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# count and mix of the spares by region, as lines of text
proc spare_report {} {
  set regions [spare_regions]
  set counts {}
  foreach region $regions {
    dict set counts [lindex $region 0] {}
  }
  dict set counts outside {}
  foreach inst [spare_cells] {
    set box [$inst getBBox]
    set name [spare_region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$name eq ""} {
      set name outside
    }
    set master [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    set mix [dict get $counts $name]
    dict incr mix $master
    dict set counts $name $mix
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] && \
        ![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set total [llength [spare_cells]]
  set lines [list [format "spares %d of %d standard cells (%.2f%%)" $total $cells [expr {100.0 * $total / max(1, $cells)}]]]
  dict for {name mix} $counts {
    set sum 0
    dict for {master count} $mix {
      incr sum $count
    }
    set text [join [lmap {master count} [lsort -stride 2 $mix] {string cat $master " " $count}] ", "]
    lappend lines "region $name: $sum spares ($text)"
  }
  return $lines
}

# clusters over the regions: each region gets clusters in proportion to its standard cells, at least
# SPARE_REGION_MINIMUM, on a regular grid over the rows that are free of macros
proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set regions [spare_regions]
  set halo [spare_um [expr {$::env(MACRO_HALO) + 1.0}]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # standard cells and free row points of each region
  set cells {}
  foreach region $regions {
    dict set cells [lindex $region 0] 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set name [spare_region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$name ne ""} {
      dict incr cells $name
    }
  }
  set step [spare_um 1.08]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    for {set x [expr {[$box xMin] + $step}]} {$x < [$box xMax] - 4 * $step} {incr x $step} {
      set blocked 0
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x + 4 * $step > $x0 && $x < $x1 && $y + [$box dy] > $y0 && $y < $y1} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      set name [spare_region_of $regions $x $y]
      if {$name ne ""} {
        dict lappend points $name [list $x $y [$row getOrient]]
      }
    }
  }

  set total 0
  dict for {name count} $cells {
    incr total $count
  }
  set clusters $::env(SPARE_CLUSTERS)
  set minimum $::env(SPARE_REGION_MINIMUM)
  set flop_net [$block findNet clk]
  foreach region $regions {
    set name [lindex $region 0]
    if {![dict exists $points $name]} {
      utl::error FLW 122 "spare region $name has no free row"
    }
    set count [expr {max($minimum, round(double($clusters) * [dict get $cells $name] / max(1, $total)))}]
    set free [dict get $points $name]
    set xs [lmap point $free {lindex $point 0}]
    set ys [lmap point $free {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width [expr {max(1, $x1 - $x0)}]
    set height [expr {max(1, $y1 - $y0)}]
    set columns [expr {max(1, round(sqrt(double($count) * $width / $height)))}]
    set rows [expr {int(ceil(double($count) / $columns))}]

    # grid points, each snapped to the nearest free row point not taken yet
    set taken {}
    set index 0
    for {set row 0} {$row < $rows && $index < $count} {incr row} {
      for {set column 0} {$column < $columns && $index < $count} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
        set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
        set best ""
        set distance inf
        foreach point $free {
          lassign $point px py
          if {[dict exists $taken "$px $py"]} continue
          set d [expr {abs($px - $x) + abs($py - $y)}]
          if {$d < $distance} {
            set distance $d
            set best $point
          }
        }
        if {$best eq ""} break
        lassign $best px py orient
        for {set dx -[spare_um 6]} {$dx <= [spare_um 6]} {incr dx $step} {
          dict set taken "[expr {$px + $dx}] $py" 1
        }
        place_spare_cluster $name $index $px $py $orient $flop_net
        incr index
      }
    }
    utl::info FLW 123 "spare region $name: $index clusters for [dict get $cells $name] cells"
  }
}

# global_connect skips dont_touch cells, so the spares are joined to the supplies here
proc spare_supplies {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

# one cluster in a row from x, inputs tied low in groups of SPARE_TIE_FANOUT pins
proc place_spare_cluster {region cluster x y orient clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix ${region}_$cluster
  set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
  set ties 0
  set tied $::env(SPARE_TIE_FANOUT)
  set net NULL
  set kept {}
  set index 0
  foreach cell $::env(SPARE_CELL_MIX) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 124 "no spare master $cell"
    }
    set inst [odb::dbInst_create $block $master spare_${prefix}_$index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    spare_supplies $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        $iterm connect $clock
        continue
      }
      if {$tied == $::env(SPARE_TIE_FANOUT)} {
        set tie [odb::dbInst_create $block $tie_master spare_tie_${prefix}_$ties]
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr x [$tie_master getWidth]
        spare_supplies $tie
        set net [odb::dbNet_create $block spare_low_${prefix}_$ties]
        [$tie findITerm $::env(SPARE_TIE_PIN)] connect $net
        lappend kept $tie $net
        incr ties
        set tied 0
      }
      $iterm connect $net
      incr tied
    }
    if {![spare_is_flop $inst]} {
      lappend kept $inst
    }
    incr index
  }

  # dont_touch last, since odb refuses a connection to a dont_touch net or instance
  foreach object $kept {
    $object setDoNotTouch 1
  }
}
