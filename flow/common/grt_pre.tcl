# ============================================================================
# grt_pre.tcl: global route capacity
# ============================================================================

# The stage scripts build their own floorplans, so the kit's global route
# settings, which the flow's own floorplan stage sources, never reached the
# database: global route saw every track of M2 to M6 as free (GRT-0053:
# derated resources equal to the original ones). Its guides then packed the
# slice's densest window, the release unit's comparison logic, to a demand
# that the detailed router could not meet (run 024: 66,742 markers after the
# first pass and 8,264 after the eighth, against 4,660 after the second pass
# on the placed database routed globally with the kit's derating). The kit's
# figure keeps a quarter of each layer's tracks for pin access and vias.
# The global route stage sources this file before its first route; the
# parasitics from which it repairs then follow the longer routes too.
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Clock layers. The kit's settings give the tree's upper nets their own
# layer range, from MIN_CLK_ROUTING_LAYER up, and the same floorplan gap
# left them out: run 025 routed the top's trunk, H and spine tree and the
# slice's upper tree on M1 to M4 (the trunk net clk_trunk_1_clk: 8 segments
# on M2, 5 on M3, 1 on M4), while the tree stage estimated and balanced them
# on the clock layers. The leaf nets keep the signal layers.
set_routing_layers -clock \
  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing repair of the stage, setup moves bounded (flow/common/repair.tcl)
source $::env(RSQ_ROOT)/flow/common/repair.tcl
