# ============================================================================
# checks_flat_budget.sdc: functional constraints, one copy's receive pins tight
# ============================================================================

source flow/rsq_top/func.sdc

# Plane receive pins of u_slice1
# 100 ps is less than the clock-to-output of any flop, so every path through
# these pins misses, as if that copy sat far beyond the budget's top wire
set_max_delay 100 -through [get_pins {u_slice1/rx_* u_slice1/rx0_data* u_slice1/rx1_data* u_slice1/rx2_data* u_slice1/rx3_data*}]
