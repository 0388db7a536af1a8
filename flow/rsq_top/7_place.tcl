# ============================================================================
# 7_place.tcl: top level repair and detailed placement
# ============================================================================

source flow/common/session.tcl
source flow/common/place.tcl
source flow/common/power.tcl

stage_open [stage_file rsq_top 6_global_place]

place_repair_and_legalize
connect_supplies

stage_save rsq_top 7_place
stage_report rsq_top 7_place
report_worst_paths rsq_top 7_place_paths slow 30
report_checks -path_delay max -corner slow -group_path_count 20 -format end \
  > [report_file rsq_top 7_place_setup]
report_checks -path_delay max -corner slow -fields {cap slew fanout} >> [report_file rsq_top 7_place_setup]
report_checks -path_delay min -corner fast -group_path_count 20 -format end \
  > [report_file rsq_top 7_place_hold]
