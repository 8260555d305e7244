source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(LEVEL_DIR)/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the M5/M6 grid of the strip and channels, under an M8/M9 mesh over everything
# V6 and V8 cuts need a wider pitch than pdngen's default arrays to meet the deck's spacing
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps over each one reach its M6 supply pins; each slice draws about 60 mA through them,
# and at the core's M7 pitch the slices' pins were the worst nodes of both rails, VSS the worse
define_pdn_grid -name slice -macro -cells tsi_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_SLICE_PITCH) -offset 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# aligner buffers: their M4 supply pins are reached from M5
define_pdn_grid -name buffers -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen
keep_supply_pins $::env(SUPPLY_PIN_LAYER)

# a slice's M6 supply straps end at its edges, where its M4 signal pins are; the router reached such a
# pin through a via on M6 that touched a strap's end (DRT short on u_slice0/cal_position[0]), so M6 is
# kept clear beside each strap end
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clear [expr {round(0.2 * $dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tsi_slice"} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        set y0 [expr {[$box yMin] + [$shape yMin] - $clear}]
        set y1 [expr {[$box yMin] + [$shape yMax] + $clear}]
        foreach x [list [$box xMin] [$box xMax]] {
          odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] \
            [expr {$x - $clear}] $y0 [expr {$x + $clear}] $y1
        }
      }
    }
  }
}

save_stage 3_pdn
