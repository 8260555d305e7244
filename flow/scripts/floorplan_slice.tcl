source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(LEVEL_DIR)/2_1_scan.odb

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set grid 0.432
set site_width 0.054

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# measured areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 10 [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# page macros by port, page and half
set pages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp $::env(PAGE_MACRO_REGEXP) [$inst getName] -> port page half]} {
    utl::error FLW 11 "page macro [$inst getName] does not match PAGE_MACRO_REGEXP"
  }
  set half [expr {$half in {low 0} ? 0 : 1}]
  if {[dict exists $pages $port,$page,$half]} {
    utl::error FLW 12 "two page macros for port $port page $page half $half"
  }
  dict set pages $port,$page,$half $inst
}
if {[dict size $pages] != 16} {
  utl::error FLW 13 "found [dict size $pages] page macros, expected 16"
}
set map_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend map_names [$inst getName]
  }
}
set maps [lmap name [lsort $map_names] {$block findInst $name}]
if {[llength $maps] != 2} {
  utl::error FLW 14 "found [llength $maps] map macros, expected 2"
}

# west to east: input strip, four groups, maps, read strip
set height $::env(CORE_HEIGHT)
set page_width [expr {[[[dict get $pages 0,0,0] getMaster] getWidth] / double($unit)}]
set page_height [expr {[[[dict get $pages 0,0,0] getMaster] getHeight] / double($unit)}]
set map_width [expr {[[[lindex $maps 0] getMaster] getWidth] / double($unit)}]
set group_pitch [snap [expr {2 * $page_width + $::env(CHANNEL_WIDTH)}] $grid]
set channel [expr {$group_pitch - 2 * $page_width}]
set input_strip [snap $::env(INPUT_STRIP_WIDTH) $grid]
set read_west [expr {$input_strip + 4 * $group_pitch + $map_width}]
# the die keeps a margin north and south so that the outer rails and their vias stay inside it;
# 2.16 um is on both the row grid and the macros' M4 pin grid
set margin $::env(CORE_MARGIN_Y)
set north [expr {$margin + $height - $page_height}]
set south $margin

# first outline without taps, so that the macros can go down
set width [snap [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) / $height}] $grid]
initialize_floorplan -die_area [list 0 0 $width [expr {$height + 2 * $margin}]] \
  -core_area [list 0 $margin $width [expr {$height + $margin}]] -site $::env(PLACE_SITE)

# low halves mirrored so that their pins face the channel, high halves upright facing it from the east
for {set port 0} {$port < 4} {incr port} {
  set group_x [expr {$input_strip + $port * $group_pitch}]
  foreach page {0 1} y [list $north $south] {
    set low [dict get $pages $port,$page,0]
    set high [dict get $pages $port,$page,1]
    place_macro -macro_name [$low getName] -location [list $group_x $y] -orientation MY -exact
    place_macro -macro_name [$high getName] -location [list [expr {$group_x + $page_width + $channel}] $y] -orientation R0 -exact
  }
}

# maps face the read strip
set map_x [expr {$input_strip + 4 * $group_pitch}]
place_macro -macro_name [[lindex $maps 0] getName] -location [list $map_x $north] -orientation MY -exact
place_macro -macro_name [[lindex $maps 1] getName] -location [list $map_x $south] -orientation MY -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# outline from the measured area: the read strip takes what the target utilization leaves
set halo $::env(MACRO_HALO)
set tap_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set needed [snap [expr {($cell_area + $macro_area + $tap_area) / ($::env(CORE_UTILIZATION) / 100.0) / $height}] $site_width]
  if {$pass > 0 && $needed == $width} break
  set width $needed
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  initialize_floorplan -die_area [list 0 0 $width [expr {$height + 2 * $margin}]] \
  -core_area [list 0 $margin $width [expr {$height + $margin}]] -site $::env(PLACE_SITE)
  tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 2.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
    }
  }
}
set read_strip [expr {$width - $read_west}]
if {$read_strip < $::env(READ_STRIP_MIN_WIDTH)} {
  utl::error FLW 15 [format "read strip of %.1f um is below %.1f um" $read_strip $::env(READ_STRIP_MIN_WIDTH)]
}
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($width * $height)}]
utl::info FLW 16 [format "outline %.3f x %.3f um, utilization %.2f%%, read strip %.1f um, taps %.1f um2" \
  $width $height $utilization $read_strip $tap_area]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins: inputs and the register-file returns west, egress east
set west {}
set east {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[string match egr* $name]} {
    lappend east $name
  } else {
    lappend west $name
  }
}
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$margin + $height / 2}]] -pin_size {0.084 0.024} -force_to_die_boundary
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
