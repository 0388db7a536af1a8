# ============================================================================
# 6_global_place.tcl: reorder slice global placement
# ============================================================================

source flow/common/session.tcl
source flow/common/place.tcl
source flow/common/power.tcl

stage_open [stage_file rsq_slice 5_power]

set overflow [place_global $::env(PLACE_DENSITY)]
connect_supplies

stage_save rsq_slice 6_global_place
stage_report rsq_slice 6_global_place [dict create overflow $overflow]
