# ============================================================================
# views.tcl: reorder slice hand-off views
# ============================================================================

source flow/common/session.tcl
source flow/common/views.tcl

set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {[info exists ::env(VIEW_MODE)]} {
  write_level_sdc rsq_slice $::env(VIEW_DATABASE) $spef $::env(VIEW_MODE) $::env(VIEW_FOLDER)
} else {
  if {[info exists ::env(VIEW_CHECK_SLEWS)]} {
    write_level_views rsq_slice $::env(VIEW_DATABASE) $spef $::env(VIEW_CORNER) $::env(VIEW_FOLDER) \
      $::env(VIEW_CHECK_SLEWS)
  } else {
    write_level_views rsq_slice $::env(VIEW_DATABASE) $spef $::env(VIEW_CORNER) $::env(VIEW_FOLDER)
  }
}
