# ============================================================================
# 1_scan.tcl: top level scan flop swap
# ============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl

# The synthesized block has no tracks yet, so the routing layer setting that ends stage_open stops with
# ODB-0139. All else is read by then, and 2_floorplan sets the layers once the tracks exist.
if {[catch {stage_open $::env(RESULTS_DIR)/1_synth.odb} message] && ![string match *ODB-0139* $message]} {
  error $message
}

set swapped [swap_scan_flops scan_en]
set left [llength [non_scan_flops]]

stage_save rsq_top 1_scan
stage_report rsq_top 1_scan [dict create swapped_flops $swapped non_scan_flops $left]
