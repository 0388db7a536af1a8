# ============================================================================
# views.tcl: top level hand-off views
# ============================================================================

source flow/common/session.tcl
source flow/common/views.tcl

if {[info exists ::env(VIEW_MODE)]} {
  write_level_sdc rsq_top $::env(VIEW_DATABASE) $::env(VIEW_SPEF) $::env(VIEW_MODE) $::env(VIEW_FOLDER)
} else {
  write_level_views rsq_top $::env(VIEW_DATABASE) $::env(VIEW_SPEF) $::env(VIEW_CORNER) $::env(VIEW_FOLDER)
}
