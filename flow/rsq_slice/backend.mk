# ============================================================================
# backend.mk: reorder slice settings from the clock tree on
# ============================================================================

# The flow reads this file; it takes the synthesis and placement settings
# from config.mk, whose stamp alone decides when synthesis runs again.
include $(dir $(DESIGN_CONFIG))config.mk

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing (the flow's own stages from the placed,
# stitched database)
# ----------------------------------------------------------------------------

export RSQ_ROOT = $(SLICE_ROOT)

# Port budgets follow the tree: the hook sources the SDC again once the tree
# is built, and repairs. SDC_FILE is unset by then.
export RSQ_SDC                = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_ROOT)/flow/common/cts_post.tcl
export RSQ_TREE_MACROS        = fakeram7_64x256
export RSQ_TREE_MACRO_PIN     = clk
export RSQ_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_REPORT_METRICS    = 1


# Clock gates: strong, and cloned so that none drives more registers than
# this
export RSQ_GATE_MASTER        = ICGx5_ASAP7_75t_L
export RSQ_GATE_SINKS         = 24
# and spread over no more than this half perimeter (um)
export RSQ_GATE_SPAN_UM       = 30

# The kit ships no layout of the fake memories
export GDS_ALLOW_EMPTY = fake.*
