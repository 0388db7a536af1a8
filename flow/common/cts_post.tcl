# ============================================================================
# cts_post.tcl: after the clock tree, for every level
# ============================================================================

source $::env(RSQ_ROOT)/flow/common/clock.tcl

set attached [attach_macro_clocks $::env(RSQ_MACRO_CLOCK_BUFFER)]
puts "cts_post: $attached macro clock pins on the register tree"

# Port budgets follow the tree: the SDC measures the registers' mean arrival
# once the tree is built
set ::clock_tree_built 1
read_sdc $::env(RSQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
