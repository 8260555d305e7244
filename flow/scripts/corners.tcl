# setup at the slow corner and hold at the fast one in one session; macros and blocks have a view for each
proc read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} kind {SS FF} set {WC BC} {
    set views [string map [list _SS.lib _$kind.lib] $::env(ADDITIONAL_LIBS)]
    foreach lib [concat $::env(${set}_NLDM_LIB_FILES) $views] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kind}_nldm_220122.lib.gz
  }
}

proc load_corners {odb} {
  read_corners
  read_db $odb
  read_constraints
}
