source $::env(FLOW_SCRIPTS)/load.tcl

# one corner a session, since several in one session give every view the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set folder $::env(LEVEL_DIR)

read_libraries [expr {$corner eq "LEF" ? "SS" : $corner}]
read_db $folder/final.odb

if {$corner eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
} else {
  # the views leave out the clock port's driver, which write_timing_model would add to every arc
  set ::abstract_views 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $folder/final.spef
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $folder/$::env(DESIGN_NAME)_$corner.lib
}
