# ============================================================================
# 9_eco.tcl: the scripted ECO round on a routed level
# ============================================================================
#
# From the routed database (5_route.odb) to the one that the hold round
# takes (stages/9_eco.odb), with the level's settings (flow/LEVEL/eco.tcl).
# A second pass (ECO_PASS 2) goes from the first pass's hold round
# (stages/9_hold.odb) to stages/9_eco_2.odb.
# The round changes threshold voltage flavours only. The kit draws the
# flavours of a cell alike but for their implant layers, so the wires stay
# as routed and no detailed route runs again. A round that added 45 buffers
# and resized 249 cells (687 nets to rewire) took the incremental detailed
# route to over a million violations in its first pass (run 022), as the
# rounds of run 014 did.
#
#   1. parasitics extracted from the wires, as the final report does, by a
#      session of its own (9_extract.tcl);
#   2. the driver of each net past the slew or capacitance limit to the
#      fastest flavour;
#   3. setup repair that speeds one data cell a path on the worst setup
#      paths (RVT to LVT, LVT to SLVT), where hold has room;
#   4. hold repair by slower flavours on the worst hold paths, where setup
#      has room;
#   5. a check that no cell was added, moved or given another outline, and
#      that no net lost its wires.

source flow/common/session.tcl
source flow/common/eco.tcl

set level $::env(DESIGN_NAME)
source flow/$level/eco.tcl

# 1. The routed level
eco_open [eco_routed_database $level]
eco_slack "routed, extracted"
set cells [eco_cell_snapshot]
# The router follows every swap; the session is never closed, since
# closing it routes the swapped cells' nets again globally and takes their
# detailed wires
global_route -start_incremental
set unwired [eco_unwired_nets]

# 2. Slew and capacitance
set swapped [eco_swap_electrical_drivers $eco_fast_flavour]
puts "eco: $swapped drivers of nets past the slew or capacitance limit swapped to $eco_fast_flavour"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/[eco_stage_name 9_eco]_electrical.rpt
eco_slack "after the electrical swaps"

# 3. Setup
set faster [eco_setup_swaps $eco_setup_margin $eco_setup_guard $eco_setup_rounds]
puts "eco: $faster cells on setup paths swapped to a faster flavour"
eco_slack "after setup repair"

# 4. Hold: data cells of the worst hold paths to slower flavours
set slower [eco_hold_swaps $eco_hold_margin $eco_hold_guard $eco_hold_rounds]
puts "eco: $slower cells on hold paths swapped to a slower flavour"
eco_slack "after hold repair"
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# 5. Same cells in the same places, and every net keeps its wires
eco_check_flavours_only $cells
if {[eco_unwired_nets] != $unwired} {
  error "eco: [expr {[eco_unwired_nets] - $unwired}] nets lost their wires"
}
stage_save $level [eco_stage_name 9_eco]
