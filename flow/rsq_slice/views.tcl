# ============================================================================
# views.tcl: reorder slice abstract and timing views
# ============================================================================

source flow/common/session.tcl
source flow/common/views.tcl

write_level_views rsq_slice [stage_file rsq_slice 7_place] $::env(VIEW_CORNER)
