# ============================================================================
# 7_place.tcl: reorder slice repair and detailed placement
# ============================================================================

source flow/common/session.tcl
source flow/common/place.tcl
source flow/common/power.tcl

stage_open [stage_file rsq_slice 6_global_place]

place_repair_and_legalize
connect_supplies

stage_save rsq_slice 7_place
stage_report rsq_slice 7_place
report_worst_paths rsq_slice 7_place_paths slow 30
