# ============================================================================
# backend.mk: top level settings from the clock tree on
# ============================================================================

# The flow reads this file; it takes the synthesis and placement settings
# from config.mk, whose stamp alone decides when synthesis runs again.
include $(dir $(DESIGN_CONFIG))config.mk

export RSQ_ROOT = $(TOP_ROOT)

# Port budgets follow the tree: the hook sources the SDC again once the tree
# is built, and repairs. SDC_FILE is unset by then.
export RSQ_SDC                = $(TOP_ROOT)/flow/rsq_top/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_ROOT)/flow/rsq_top/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_ROOT)/flow/rsq_top/cts_post.tcl
export RSQ_TREE_MACROS        = fakeram7_256x32 fakeregfile_64x64
export RSQ_TREE_MACRO_PIN     = clk rclk wclk
# The spine's tree is SLVT, as the partition's, so that it reaches the
# partitions' registers with fewer delay buffers
export RSQ_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Trunk and H repeaters, and their spacing (Specification, section 5.1)
export RSQ_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_SL
export RSQ_TRUNK_STEP_UM      = 140
export RSQ_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
export RSQ_GATE_MASTER        = ICGx5_ASAP7_75t_SL
# Clock gate groups of at most this many flops (a merge entry's group of
# 24 read 60.8 ps of clock slew at TT in run 027's sign-off, limit 60 ps)
export RSQ_GATE_SINKS         = 20
# and spread over no more than this half perimeter (um)
export RSQ_GATE_SPAN_UM       = 30
export RSQ_TRUNK_CHANNEL_Y    = 4.0
export SKIP_REPORT_METRICS    = 1
export RSQ_MAX_BUFFER_PERCENT = 40
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_ROOT)/flow/common/repair.tcl

export HOLD_SLACK_MARGIN     ?= 10

# Repair margins
# Detailed routing added a third to the estimated wire capacitance of long
# nets with few loads, which took 100 pins past the 320 ps slew limit and
# the slice's setup from 0.0 ps at global route to -56.6 ps (run 020, clock
# gate enables driven by one cell for all clones of a gate). Slew and
# capacitance repair therefore aim a quarter and a fifth below the limits,
# and setup repair 10 ps above zero, at every stage before routing.
export SLEW_MARGIN            = 25
export CAP_MARGIN             = 20
export SETUP_SLACK_MARGIN     = 10

# The partition's register insertion from its clock pin, RSQ_SLICE_INSERTION_PS,
# comes on the tree stage's command line from the slice's clock-tree views
# (mk/top.mk). The flow's constraints (flow/rsq_top/interface.sdc) read
# the insertion and register count of the slice views that the stage
# times with.
export RSQ_SLICE_INSERTION_FILE = $(SLICE_VIEWS)/rsq_slice_insertion_ps.txt

# The tree's upper nets (trunk, H and the spine's own upper levels) on M6
# and M7; leaf nets take the signal layers
export MIN_CLK_ROUTING_LAYER = M6
export RSQ_CLOCK_RC_LAYERS   = M6 M7

# The kit ships no layout of the fake memories; the slice's comes from its
# own final layout
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(TOP_ROOT)/build/rsq_slice/results/6_final.gds

# M8 and M9 carry the power mesh; the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/rsq_top/final_pre.tcl
