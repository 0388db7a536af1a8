# ============================================================================
# 1_scan.tcl: reorder slice scan flop swap
# ============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl

stage_open $::env(RESULTS_DIR)/1_synth.odb

# Scan flops before the floorplan, so that utilization counts them
set swapped [swap_scan_flops scan_en]
set left [llength [non_scan_flops]]

stage_save rsq_slice 1_scan
stage_report rsq_slice 1_scan [dict create swapped_flops $swapped non_scan_flops $left]
