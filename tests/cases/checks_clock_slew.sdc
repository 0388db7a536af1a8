# ============================================================================
# checks_clock_slew.sdc: functional constraints with a clock slew limit
# ============================================================================

source flow/rsq_top/func.sdc

# Clock slew
# 20 ps lies below the output slew of every ASAP7 clock buffer at its
# lightest load, so every pin of the tree is over it
set_max_transition -clock_path 20 [get_clocks clk]
