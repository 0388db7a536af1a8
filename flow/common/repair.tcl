# ============================================================================
# repair.tcl: timing repair with a higher buffer allowance
# ============================================================================

# The flow's helper with -max_buffer_percent: at the top, hold repair after
# the tree stopped at the default of 20% of the instances (RSZ-0060). The
# global route stage sources this file before its repair.
proc ::repair_timing_helper {args} {
  set additional_args [list -max_buffer_percent $::env(RSQ_MAX_BUFFER_PERCENT)]
  append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var additional_args HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  lappend additional_args {*}$args -verbose
  log_cmd repair_timing {*}$additional_args
}
