# ============================================================================
# 9_eco.tcl: the scripted ECO round on a routed level
# ============================================================================
#
# From the routed database (5_route.odb) to the one that the final report
# takes (stages/9_eco.odb), with the level's settings (flow/LEVEL/eco.tcl):
#
#   1. parasitics extracted from the wires, as the final report does;
#   2. the clock gates' registers split again into compact groups, a gate
#      each (eco.tcl), and the level's own edits, such as supply straps;
#      moved and new cells legalised, every other cell locked, changed nets
#      routed globally;
#   3. each regrouped gate's registers brought back to their mean clock
#      arrival before the change by delay buffers in front of the gate;
#      slew and capacitance repair, then setup and hold repair with the
#      level's margins, on the extraction for every net that kept its wires
#      and estimates from placement for the rest;
#   4. new and changed cells legalised, the wiring of every changed net
#      destroyed and routed again, fillers and supply connections back.

source flow/common/session.tcl
source flow/common/power.tcl
source flow/common/eco.tcl

set level $::env(DESIGN_NAME)
source flow/$level/eco.tcl

# 1. The routed level
eco_open $::env(RESULTS_DIR)/5_route.odb
eco_slack "routed, extracted"
puts "eco: before, [eco_gate_groups ICG*]"
set arrivals [eco_clock_arrivals]

# 2. Clock gate groups and the level's edits
eco_begin
eco_regroup_clock_gates ICG* $eco_gate_sinks $eco_gate_span_um
eco_level_edits
set changed [eco_reroute 9_eco_groups]
puts "eco: after, [eco_gate_groups ICG*]"

# 3. The regrouped registers back to their clock arrival, then repair
eco_parasitics $changed
eco_slack "after the clock gate groups"
set delays [eco_balance_gates $arrivals $eco_delay_buffer $eco_balance_ps]
eco_slack "after $delays delay buffers"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning \
  -max_buffer_percent $eco_buffer_percent -verbose
# Hold repair stalls on its last endpoints and goes on adding buffers
# elsewhere (run 014: 2,000 buffers with the total unchanged), so it has an
# iteration limit
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent \
  -max_iterations $eco_hold_iterations -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
eco_slack "repaired"

# 4. Rewire
eco_reroute 9_eco_repair
eco_end $level 9_eco
