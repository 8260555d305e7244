# standard cells, macros and the port driver's library of one corner (SS, FF or TT)
proc read_libraries {{kind SS}} {
  set corner [dict get {SS WC FF BC TT TC} $kind]
  foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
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

proc save_stage {name} {
  write_db $::env(LEVEL_DIR)/$name.odb
}
