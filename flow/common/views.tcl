# ============================================================================
# views.tcl: abstract and timing views of a hardened level
# ============================================================================

# One corner a session: with several corners loaded, write_timing_model gives
# the fast view the slow clock-to-output. The SDC is read without drivers
# (RSQ_TIMING_VIEW), since the model would count the clock port's driver
# into every arc.
proc write_level_views {level database corner} {
  set ::env(RSQ_TIMING_VIEW) 1
  stage_open $database [list $corner]
  estimate_parasitics -placement
  set folder [build_folder $level]/views
  file mkdir $folder
  write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
    $folder/${level}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  }
}
