# ============================================================================
# 9_hold.tcl: hold buffers where the flavour swaps fell short
# ============================================================================
#
# From the ECO round's database (stages/9_eco.odb) to the one that the final
# report takes (stages/9_hold.odb), with the level's settings
# (flow/LEVEL/hold.tcl). The parasitics are the extraction session's, which
# the swaps leave valid. A second pass (ECO_PASS 2) goes from
# stages/9_eco_2.odb to stages/9_hold_2.odb, on the parasitics extracted
# from the first pass's wires.
#
#   0. clock pins that the tree builder left without a net, each joined to
#      the nearest leaf of its tree;
#      nets on which the router left Rect Only markers (a non-default rule
#      of twice the width meets a via on a layer whose width table has no
#      such width): their rule takes the layer's own width there, and every
#      net of the rule is drawn again;
#   0. useful skew: a register that launches the worst setup path that the
#      flavour swaps left failing moves its clock pin to a nearby, earlier
#      leaf of its tree, when its own inputs have the room
#      (eco_useful_skew in eco_skew.tcl, with the level's settings), or,
#      where the level allows it, to an earlier branch of a free tree, or
#      the buffer of its own that clocks it or its clock gate moves there;
#   0. where the level sets clock delay rounds, a register or clock gate
#      that captures a setup path under the margin takes buffers in front of its
#      clock pin (eco_clock_delay in eco_skew.tcl);
#   0. nets that the level lists (hold_reroute_nets) lose their wires and
#      are routed again with the others;
#   1. the endpoints whose hold slack still lies under the margin;
#   2. buffers in front of each such load pin, beside it, while its setup
#      slack keeps the guard;
#   3. the new cells legalised with every other cell held in place;
#   4. the nets whose pins changed routed again, globally and in detail;
#   5. fillers put back, and a check that no other cell was added, moved or
#      given another outline, and that every net has its wires.
# With no endpoint under the margin the database passes unchanged.

source flow/common/session.tcl
source flow/common/eco.tcl
source flow/common/eco_hold.tcl
source flow/common/eco_skew.tcl

set level $::env(DESIGN_NAME)
source flow/$level/hold.tcl

eco_open [stage_file $level [eco_stage_name 9_eco]]
set block [ord::get_db_block]
set cells [eco_logic_snapshot]

# 0. Rect Only markers of the detailed route, whose nets the first pass
# draws again
set marked [dict create]
if {[eco_pass] == 1} {
  set marked [eco_marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt "Rect Only"]
}
puts "eco: [dict size $marked] nets with Rect Only markers of the detailed route"

# 0. Clock pins without a net
set lost [eco_lost_clock_pins]
puts "eco: [llength $lost] clock pins of registers and clock gates without a net"

# 0. Useful skew for late launching registers, whose clock pins then change
# nets: the router follows every net from here on (the session is never
# closed when nothing changes, as in the ECO round)
global_route -start_incremental
set skewed [eco_useful_skew $useful_skew_margin $useful_skew_reach $useful_skew_rounds $useful_skew_branches $useful_skew_spread]
puts "eco: [llength $skewed] clock nets changed for useful skew"
eco_slack "after useful skew (the moved pins' wires estimated)"

# 1. Endpoints
set short [eco_short_hold_pins $hold_buffer_margin]
puts "eco: [llength $short] endpoints under $hold_buffer_margin ps of hold after the flavour swaps"

# Setup paths under the clock delay margin, for the clock delay buffers
set failing [llength [find_timing_paths -path_delay max -slack_max $clock_delay_margin -group_path_count 1]]
set delaying [expr {$clock_delay_rounds > 0 && $failing > 0}]

if {[llength $short] || [dict size $marked] || [llength $lost] || [llength $skewed] \
    || $delaying || [llength $hold_reroute_nets]} {
  remove_fillers
  set rejoined {}
  if {[llength $lost]} {
    set rejoined [eco_join_lost_clock_pins $lost]
    foreach name $rejoined {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    # The registers behind the joined pins are timed from here on
    set short [eco_short_hold_pins $hold_buffer_margin]
    puts "eco: [llength $short] endpoints under $hold_buffer_margin ps of hold with every clock pin joined"
  }
  dict for {name layers} $marked {
    set redrawn [eco_narrow_rule $name $layers]
    puts "eco: the rule of $name takes the layer's own width on [lsort -unique $layers]; [llength $redrawn] nets of the rule drawn again"
  }

  # 0. Clock delay buffers, before the hold buffers, which then see the
  # delayed clocks
  set added {}
  if {$delaying} {
    set added [eco_clock_delay $clock_delay_cells $clock_delay_margin $clock_delay_rounds $clock_delay_most \
      $useful_skew_spread]
    puts "eco: [llength $added] clock delay buffers"
    eco_slack "after the clock delay buffers (their nets estimated)"
    set short [eco_short_hold_pins $hold_buffer_margin]
    puts "eco: [llength $short] endpoints under $hold_buffer_margin ps of hold with the delayed clocks"
  }

  # 2. Buffers
  set ::eco_hold_count 0
  foreach pin $short {
    if {[eco_db_pin $pin] eq "NULL"} {
      puts "eco: $pin is a port, left as it is"
      continue
    }
    lappend added {*}[eco_buffer_load_pin $pin $hold_buffer_cell $hold_buffer_margin \
      $hold_buffer_guard $hold_buffer_most]
  }

  # 3. Placement of the new cells
  eco_place_new_cells $added

  # 4. Routing of the nets whose pins changed
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach name $hold_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: listed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: net $name routed again (listed by the level)"
    }
  }
  if {[info exists ::env(HOLD_REROUTE_NETS)] && [file exists $::env(HOLD_REROUTE_NETS)]} {
    set channel [open $::env(HOLD_REROUTE_NETS) r]
    foreach name [split [string trim [read $channel]] "\n"] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: net $name routed again (listed by the session before)"
      }
    }
    close $channel
  }
  global_connect
  global_route -end_incremental
  # The router can stop on a pin without an access point (DRT-1231) of a
  # net that no new cell touches (the top's in run 025, the slice's in run
  # 030). A second route in the same session then starts from a broken
  # state (run 030: 6,781 markers in its first pass), so the stage writes
  # the pin's net to HOLD_REROUTE_NETS and stops, and the next session
  # (mk/slice.mk, mk/top.mk) routes the nets listed there again with the
  # buffers' nets.
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/[eco_stage_name 9_hold]_drc.rpt -verbose 1 \
      -droute_end_iter $hold_route_iterations
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
      set net [[eco_db_pin $pin_name] getNet]
      set channel [open $::env(HOLD_REROUTE_NETS) a]
      puts $channel [$net getName]
      close $channel
      puts "eco: the route stopped on $pin_name; net [$net getName] is routed again in the next session"
    }
    error $message
  }

  # 5. Fillers and checks
  filler_placement $::env(FILL_CELLS)
  global_connect
  eco_check_buffers_only $cells $added
  if {[eco_unwired_nets]} {
    error "eco: [eco_unwired_nets] nets have no wires"
  }
  eco_slack "after the hold buffers (wires of the new nets estimated)"
}
stage_save $level [eco_stage_name 9_hold]
