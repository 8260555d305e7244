# setup at the slow corner and hold at the fast one in one session; macros and blocks have a view for each
proc read_corners {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set kind [dict get {slow SS fast FF typical TT} $corner]
    set set [dict get {SS WC FF BC TT TC} $kind]
    set views [string map [list _SS.lib _$kind.lib] $::env(ADDITIONAL_LIBS)]
    foreach lib [concat $::env(${set}_NLDM_LIB_FILES) $views] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kind}_nldm_220122.lib.gz
  }
}

proc load_corners {odb {corners {slow fast}}} {
  read_corners $corners
  read_db $odb
  read_constraints
}
