# standard cells, macros, blocks' views and the port driver's library of one corner (SS, FF or TT)
proc read_libraries {{kind SS}} {
  set corner [dict get {SS WC FF BC TT TC} $kind]
  set views [string map [list _SS.lib _$kind.lib] $::env(ADDITIONAL_LIBS)]
  foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $views] {
    read_liberty $lib
  }
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kind}_nldm_220122.lib.gz
}

proc read_layouts {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# the flow times function mode at the slow corner
proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# M6 alone carries east-west wires over the slice's SRAMs, so its reduction stays small there
proc set_routing {} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $layers 0.25
  set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
}

# hold repair uses the kit's delay cells, which the platform's dont-use list takes out with the other weak
# cells; a plain buffer gives a third of their delay for most of their area
proc repair_hold {} {
  set cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use $cells
}

# the scan enable is constant in each mode, so buffering it needs the case analysis lifted for a while
proc with_scan_enable_free {script} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_case_analysis 0 [get_ports scan_en]
}

# pdngen also turns strap ends at the die edge into pins; the supplies come out on the named layer alone
proc keep_supply_pins {layer} {
  foreach net {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
      set kept 0
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          incr kept
        } else {
          odb::dbBox_destroy $box
        }
      }
      if {$kept == 0} {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# cells added by the stage get their supplies before the database is written
proc save_stage {name} {
  global_connect
  write_db $::env(LEVEL_DIR)/$name.odb
}
