# ============================================================================
# cts_pre.tcl: before the clock tree, for every level
# ============================================================================

source $::env(RSQ_ROOT)/flow/common/clock.tcl

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5
set_wire_rc -clock -layer M5

set detached [detach_macro_clocks $::env(RSQ_TREE_MACROS) $::env(RSQ_TREE_MACRO_PIN)]
puts "cts_pre: $detached macro clock pins leave the tree's build"

# Strong clock gates, each with a small group of registers and no tree of
# its own
set upsized [upsize_clock_gates $::env(RSQ_GATE_MASTER)]
set clones [split_clock_gates $::env(RSQ_GATE_SINKS) $::env(RSQ_GATE_SPAN_UM)]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets clk]
puts "cts_pre: $upsized clock gates as $::env(RSQ_GATE_MASTER), $clones clones"
