# ============================================================================
# grt_pre.tcl: the top's global route stage hook
# ============================================================================

# The global route capacity of both levels (flow/common/grt_pre.tcl), then
# the top's repair with its higher buffer allowance (flow/common/repair.tcl),
# which the backend settings name as the stage's hook; the command line of
# the stage (mk/top.mk) gives this file in its place.
source $::env(RSQ_ROOT)/flow/common/grt_pre.tcl
source $::env(RSQ_ROOT)/flow/common/repair.tcl
