proc read_libraries {} {
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(DRIVER_LIB_FILE)] {
    read_liberty $lib
  }
}

proc read_layouts {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
}

# the flow times function mode at the slow corner
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db $::env(LEVEL_DIR)/$name.odb
}
