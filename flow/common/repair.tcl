# ============================================================================
# repair.tcl: timing repair with bounded setup moves
# ============================================================================

# The flow's helper in two calls, setup then hold. Setup repair ends after a
# fixed number of moves: in the slice's tree stage with the correlated wire
# RC (run 030) it reached its best state (-9.7 ps) by move 540, and from
# move 895 on it went back to that same state every 300 moves or so (895,
# 1,200, 1,500), trying the same moves on the next of its 3,699 failing
# endpoints. Hold repair is not bounded. A level that sets
# RSQ_MAX_BUFFER_PERCENT raises the buffer allowance: at the top, hold repair
# after the tree stopped at the default of 20% of the instances (RSZ-0060).
# The tree stages and the global route stages of both levels source this
# file before their repair.
set ::rsq_setup_moves 1000

proc ::repair_timing_helper {args} {
  set common {}
  if {[info exists ::env(RSQ_MAX_BUFFER_PERCENT)]} {
    lappend common -max_buffer_percent $::env(RSQ_MAX_BUFFER_PERCENT)
  }
  append_env_var common SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var common HOLD_SLACK_MARGIN -hold_margin 1
  set setup $common
  append_env_var setup TNS_END_PERCENT -repair_tns 1
  log_cmd repair_timing -setup {*}$setup -max_iterations $::rsq_setup_moves {*}$args -verbose
  log_cmd repair_timing -hold {*}$common {*}$args -verbose
}
