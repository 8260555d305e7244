source $::env(FLOW_SCRIPTS)/load.tcl

read_libraries
read_db $::env(LEVEL_DIR)/2_1_scan.odb

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set grid 0.432

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# outline, with rails kept inside the die
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN_Y)
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $margin $width [expr {$height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slices and aligner buffers by query
set slices {}
set aligners {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tsi_slice"} {
    lappend slices [$inst getName]
  } elseif {$master eq "fakeregfile_64x64"} {
    if {![regexp $::env(ALIGNER_MACRO_REGEXP) [$inst getName] -> port half]} {
      utl::error FLW 50 "aligner buffer [$inst getName] does not match ALIGNER_MACRO_REGEXP"
    }
    dict set aligners $port,$half $inst
  }
}
set slices [lmap name [lsort $slices] {$block findInst $name}]
if {[llength $slices] != 4 || [dict size $aligners] != 8} {
  utl::error FLW 51 "found [llength $slices] slices and [dict size $aligners] aligner buffers, expected 4 and 8"
}

# slices in one column against the east edge, slice 0 north
lassign [size_of [lindex $slices 0]] slice_width slice_height
set slice_x [snap_down [expr {$width - $::env(EAST_MARGIN) - $slice_width}] $grid]
set bands {}
for {set index 0} {$index < 4} {incr index} {
  set top_edge [expr {$height - $margin - $index * ($slice_height + $::env(SLICE_CHANNEL))}]
  set slice_y [snap_down [expr {$top_edge - $slice_height}] $grid]
  place_macro -macro_name [[lindex $slices $index] getName] -location [list $slice_x $slice_y] -orientation R0 -exact
  lappend bands [list $slice_y [expr {$slice_y + $slice_height}]]
}
utl::info FLW 52 [format "slices at x %.3f, west strip %.1f um, channels %.1f um" $slice_x $slice_x $::env(SLICE_CHANNEL)]

# each aligner's two buffers stacked at the west edge beside its slice band, pins facing the strip
lassign [size_of [dict get $aligners 0,low]] buffer_width buffer_height
for {set port 0} {$port < 4} {incr port} {
  lassign [lindex $bands $port] y0 y1
  set middle [snap_down [expr {($y0 + $y1) / 2}] $grid]
  # 28 um is off the M4 pin grid, so the lower buffer snaps down and leaves a small gap
  place_macro -macro_name [[dict get $aligners $port,low] getName] \
    -location [list $::env(ALIGNER_X) [snap_down [expr {$middle - $buffer_height}] $grid]] -orientation MY -exact
  place_macro -macro_name [[dict get $aligners $port,high] getName] \
    -location [list $::env(ALIGNER_X) $middle] -orientation MY -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows cut around the blocks, with taps
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 2.0

# pins: ingress west and egress east, each beside its slice band; the rest south
set south {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^ing([0-3])_} $name -> port]} {
    dict lappend west $port $name
  } elseif {[regexp {^egr([0-7])_} $name -> stream]} {
    dict lappend east [expr {$stream / 2}] $name
  } elseif {[$term getSigType] ni {POWER GROUND}} {
    lappend south $name
  }
}
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $bands $index] y0 y1
  set_io_pin_constraint -pin_names [dict get $west $index] -region [format "left:%.3f-%.3f" $y0 $y1]
  set_io_pin_constraint -pin_names [dict get $east $index] -region [format "right:%.3f-%.3f" $y0 $y1]
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# a tie cell for each load: one cell tying the stages' unused write-data bits ran to every slice, up to
# 400 um, with 600 ps of slew at the far pins
foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($setting) cell port
  repair_tie_fanout -separation 0 [get_lib_pins */$cell/$port]
}

save_stage 2_floorplan
