# ============================================================================
# 9_swap.tcl: the slice's third ECO pass, flavour swaps alone
# ============================================================================
#
# From the second pass's hold round (stages/9_hold_2.odb), on an extraction
# of its wires (stages/9_extract_3.spef) read for each corner, to
# stages/9_eco_3.odb, which the final report takes. The second pass's hold round estimated the wires of
# its hold and clock delay buffers; extracted, a few hold paths fall under
# the margin, and some of them run from a register through one data cell
# that has no slower flavour (run 038: a configuration write register
# through one RVT NOR2 to a setting register, -0.1 ps at the fast corner in
# sign-off). No cell moves and no outline changes, so the wires stay as
# routed and no route runs again.
#
#   1. the ECO round's steps 2 to 4 (9_eco.tcl) with the level's settings;
#   2. on hold paths still under the margin, the launching register to the
#      next slower flavour, where every path that it launches keeps the
#      hold round's setup guard, and the worst setup slack does not fall;
#   3. the check that no cell was added, moved or given another outline,
#      and that no net lost its wires.

source flow/common/session.tcl
source flow/common/eco.tcl

set level $::env(DESIGN_NAME)
source flow/$level/eco.tcl

# Hold repair at the launching registers: on the worst hold paths that
# start at a register, that register goes to the next slower flavour (a
# longer clock to output), where the setup slack at each of its outputs
# exceeds guard_ps; returns the number of swaps
proc eco_hold_launch_swaps {margin_ps guard_ps rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set starts {}
    foreach end $ends {
      set pin [get_property [lindex [get_property $end points] 0] pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ni $starts} {
        lappend starts $name
      }
    }
    set changed 0
    foreach name $starts {
      # By the timer's instance: the database's names of registers escape
      # their brackets
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      set master [eco_slower_master [[$inst getMaster] getName]]
      if {$master eq ""} {
        continue
      }
      set room 1
      foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[get_property $output slack_max] < $guard_ps} {
          set room 0
        }
      }
      if {!$room} {
        continue
      }
      set before [sta::worst_slack -max]
      set old [$inst getMaster]
      $inst swapMaster $master
      if {[sta::worst_slack -max] < min($before, 0.0)} {
        $inst swapMaster $old
        puts "eco: hold swap of register $name to [$master getName] taken back (setup)"
        continue
      }
      puts "eco: register $name [$old getName] to [$master getName] for hold"
      incr changed
    }
    incr swaps $changed
    puts "eco: register hold round [expr {$round + 1}], [llength $ends] paths below $margin_ps ps, $changed registers slower"
    if {!$changed} {
      break
    }
  }
  return $swaps
}

eco_open [eco_routed_database $level]
eco_slack "routed, extracted"
set cells [eco_cell_snapshot]
# As in 9_eco.tcl: the router follows every swap, and the session is never
# closed
global_route -start_incremental
set unwired [eco_unwired_nets]

# 1. Slew and capacitance, setup, hold by data cells
set swapped [eco_swap_electrical_drivers $eco_fast_flavour]
puts "eco: $swapped drivers of nets past the slew or capacitance limit swapped to $eco_fast_flavour"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/[eco_stage_name 9_eco]_electrical.rpt
eco_slack "after the electrical swaps"
set faster [eco_setup_swaps $eco_setup_margin $eco_setup_guard $eco_setup_rounds]
puts "eco: $faster cells on setup paths swapped to a faster flavour"
eco_slack "after setup repair"
set slower [eco_hold_swaps $eco_hold_margin $eco_hold_guard $eco_hold_rounds]
puts "eco: $slower cells on hold paths swapped to a slower flavour"
eco_slack "after hold repair"

# 2. Hold by launching registers
set registers [eco_hold_launch_swaps $eco_hold_margin $eco_hold_guard $eco_hold_rounds]
puts "eco: $registers launching registers on hold paths swapped to a slower flavour"
eco_slack "after the register hold repair"
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# 3. Same cells in the same places, and every net keeps its wires
eco_check_flavours_only $cells
if {[eco_unwired_nets] != $unwired} {
  error "eco: [expr {[eco_unwired_nets] - $unwired}] nets lost their wires"
}
stage_save $level [eco_stage_name 9_eco]
