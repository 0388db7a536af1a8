# ============================================================================
# 6_global_place.tcl: top level global placement
# ============================================================================

source flow/common/session.tcl
source flow/common/place.tcl
source flow/common/power.tcl

stage_open [stage_file rsq_top 5_power]

# Port buffers
# Each port drives or loads one buffer beside its pin, so its budget sees a known cell
buffer_ports -inputs -outputs

set overflow [place_global $::env(PLACE_DENSITY)]
connect_supplies

stage_save rsq_top 6_global_place
stage_report rsq_top 6_global_place [dict create overflow $overflow]
