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
